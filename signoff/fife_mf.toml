include = "signoff/fife_mf.limits.toml"
design = "design.json"

[files]
synth = "build/fife_mf/synth/fife_mf.v"
def = "build/fife_mf/final/fife_mf.def"
gds = "build/fife_mf/final/fife_mf.gds"

# Supply feed points
# The engine's grid lands on every second M9 strap of each net, where it
# crosses the M8 strap of the same net, at a 43.2 um pitch inside the L.
[power]
sources.VDD = [
    ["M9", 17.56, 17.56], ["M9", 17.56, 60.76], ["M9", 17.56, 103.96], ["M9", 17.56, 147.16],
    ["M9", 17.56, 190.36], ["M9", 17.56, 233.56], ["M9", 17.56, 276.76], ["M9", 60.76, 17.56],
    ["M9", 60.76, 60.76], ["M9", 60.76, 103.96], ["M9", 60.76, 147.16], ["M9", 60.76, 190.36],
    ["M9", 60.76, 233.56], ["M9", 60.76, 276.76], ["M9", 103.96, 17.56], ["M9", 103.96, 60.76],
    ["M9", 103.96, 103.96], ["M9", 103.96, 147.16], ["M9", 103.96, 190.36], ["M9", 103.96, 233.56],
    ["M9", 103.96, 276.76], ["M9", 147.16, 17.56], ["M9", 147.16, 60.76], ["M9", 147.16, 103.96],
    ["M9", 147.16, 147.16], ["M9", 147.16, 190.36], ["M9", 147.16, 233.56], ["M9", 147.16, 276.76],
    ["M9", 190.36, 17.56], ["M9", 190.36, 60.76], ["M9", 233.56, 17.56], ["M9", 233.56, 60.76],
    ["M9", 276.76, 17.56], ["M9", 276.76, 60.76], ["M9", 319.96, 17.56], ["M9", 319.96, 60.76],
]
sources.VSS = [
    ["M9", 6.76, 6.76], ["M9", 6.76, 49.96], ["M9", 6.76, 93.16], ["M9", 6.76, 136.36],
    ["M9", 6.76, 179.56], ["M9", 6.76, 222.76], ["M9", 6.76, 265.96], ["M9", 49.96, 6.76],
    ["M9", 49.96, 49.96], ["M9", 49.96, 93.16], ["M9", 49.96, 136.36], ["M9", 49.96, 179.56],
    ["M9", 49.96, 222.76], ["M9", 49.96, 265.96], ["M9", 93.16, 6.76], ["M9", 93.16, 49.96],
    ["M9", 93.16, 93.16], ["M9", 93.16, 136.36], ["M9", 93.16, 179.56], ["M9", 93.16, 222.76],
    ["M9", 93.16, 265.96], ["M9", 136.36, 6.76], ["M9", 136.36, 49.96], ["M9", 136.36, 93.16],
    ["M9", 136.36, 136.36], ["M9", 136.36, 179.56], ["M9", 136.36, 222.76], ["M9", 136.36, 265.96],
    ["M9", 179.56, 6.76], ["M9", 179.56, 49.96], ["M9", 179.56, 93.16], ["M9", 222.76, 6.76],
    ["M9", 222.76, 49.96], ["M9", 222.76, 93.16], ["M9", 265.96, 6.76], ["M9", 265.96, 49.96],
    ["M9", 265.96, 93.16], ["M9", 309.16, 6.76], ["M9", 309.16, 49.96], ["M9", 309.16, 93.16],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fife_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fife_mf_shift.sdc"]

# SRAM macros, with our own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_watch.sv", "tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/macro_watch.sv", "tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/macro_watch.sv", "tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains by location after global placement and draws them again on the built clock tree; scan_out is tied low in the RTL"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous active-low reset pin, retimed on both edges by the two-stage synchroniser on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode set the synchroniser is bypassed and rst_n drives the internal reset directly, timed against scan_clk like every other port in shift"

# Functional-mode drivers of the ports that no budget covers
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in functional mode, at shift mode's share of the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

# Faults in the own checks
# Each damages one input of a check that the sign-off command does not run,
# and runs that check's make target in the copy. A fault that reads the
# layout is planted at a release only. Its command holds the stage database
# behind that input as old (make -o), so that make takes the layout as built
# and never starts a layout stage in a copy, even where the sources have
# moved on since the layout was made.

# Window bank 4's SRAM turned R90
[[fault]]
name = "turned_macro"
build = "python3 tests/faults/damage.py turned_macro"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL macro orientations R0, MX, MY or R180"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# m_valid moved off the notch to the south edge
[[fault]]
name = "moved_pin"
build = "python3 tests/faults/damage.py moved_pin"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL pins on their edges"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# Half of the rows gone, so the same cells fill twice the share of the L
[[fault]]
name = "lost_rows"
build = "python3 tests/faults/damage.py lost_rows"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL utilization of the whole L"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# A cell placed inside the halo of window bank 4's SRAM
[[fault]]
name = "cell_in_halo"
build = "python3 tests/faults/damage.py cell_in_halo"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL no row or cell in a keep-out"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# No spare cluster left in the west column of the west leg
[[fault]]
name = "spare_gap"
build = "python3 tests/faults/damage.py spare_gap"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL every row point within 20 um of a cluster"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# Every R-threshold gate swapped for its SLVT twin
[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/damage.py slvt_swap"
command = "make layout-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "FAIL SLVT cells"
release = true
needs = ["build/fife_mf/place/fife_mf.def"]

# An M1 wire on m_valid, where stepping B could not reach it
[[fault]]
name = "m1_wire"
build = "python3 tests/faults/damage.py m1_wire"
command = "make route-check THREADS=8 -o build/fife_mf/final/fife_mf.odb"
says = "pin_layer: m_valid: wire on M1"
release = true
needs = ["build/fife_mf/final/fife_mf.def"]

# The output buffer's valid flag without reset, in the RTL and after synthesis
[[fault]]
name = "unreset_valid_rtl"
patch = "tests/faults/unreset_valid.patch"
command = "make reset-check-rtl THREADS=8"
says = "m_valid is unknown after reset"

[[fault]]
name = "unreset_valid_netlist"
patch = "tests/faults/unreset_valid.patch"
command = "make reset-check-netlist THREADS=8"
says = "m_valid is unknown after reset"

# The buffer that clocks chain 0's SRAM swapped for the smallest hold buffer
[[fault]]
name = "slow_clock_buffer"
build = "python3 tests/faults/damage.py slow_clock_buffer"
command = "make clock-check THREADS=8 -o build/fife_mf/final/fife_mf.odb"
says = "FAIL chain macro spread"
release = true
needs = ["build/fife_mf/final/fife_mf.def"]

# One scan flop's enable tied low, so its chain shifts unknown data
[[fault]]
name = "scan_enable_low"
build = "python3 tests/faults/damage.py scan_enable_low"
command = "make scan-check THREADS=8 -o build/fife_mf/place/fife_mf.odb"
says = "scan shift: FAIL"
release = true
needs = ["build/fife_mf/place/fife_mf.v"]

# scan_en held at 1 again in the handed-off shift SDC, which leaves the
# registers behind the clock gates unchecked in the parent's timer
[[fault]]
name = "held_scan_en"
build = "python3 tests/faults/damage.py held_scan_en"
command = "make handoff-check-timing THREADS=8 -o build/fife_mf/handoff/fife_mf_shift.sdc -o build/fife_mf/handoff/fife_mf_func.sdc -o build/fife_mf/handoff/fife_mf.v -o build/fife_mf/handoff/fife_mf.slow.spef -o build/fife_mf/handoff/fife_mf.fast.spef"
says = "handoff timing: FAIL"
release = true
needs = ["build/fife_mf/handoff/fife_mf_shift.sdc", "build/fife_mf/handoff/fife_mf_func.sdc", "build/fife_mf/handoff/fife_mf.v", "build/fife_mf/handoff/fife_mf.slow.spef", "build/fife_mf/handoff/fife_mf.fast.spef"]
