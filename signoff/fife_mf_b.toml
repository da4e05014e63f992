include = "signoff/fife_mf.limits.toml"
design = "build/fife_mf_b/design.json"

# Stepping B
# The patched RTL synthesized, and the layout with both changes made on the
# routed base. make eco-frozen names each change's own layout as well.
[vars]
layout = "both"

[files]
synth = "build/fife_mf_b/synth/fife_mf.v"
def = "build/fife_mf_b/$layout/fife_mf.def"
gds = "build/fife_mf_b/$layout/fife_mf.gds"

# Metal-only change
# Logic and netlist are left out, since both changes rewire spare cells.
[frozen]
start = "build/fife_mf/final/fife_mf.def"
keep = ["placement", "base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M1", "V0"]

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

# Faults in the own checks of stepping B
# As in the base configuration, each damages one built file in the copy and
# runs the check's make target there, at a release only, with the databases
# behind its inputs held as old so that no layout is made in the copy.

# skip_first renamed in the final base netlist, as a repair buffer would leave it
[[fault]]
name = "renamed_net"
build = "python3 tests/faults/damage.py renamed_net"
command = "make eco-check-nets THREADS=8 -o build/fife_mf/final/fife_mf.odb"
says = "u_backend.u_match_output.skip_first: no net of this name"
release = true
needs = ["build/fife_mf/synth/fife_mf.v", "build/fife_mf/final/fife_mf.v"]

# An M1 square over window bank 4's SRAM in the oldest grant's GDS, which the
# check compares first
[[fault]]
name = "m1_shape"
build = "python3 tests/faults/damage.py m1_shape"
command = """make eco-layout-check THREADS=8 -o build/fife_mf/final/fife_mf.odb \
    -o build/fife_mf_b/oldest_grant/fife_mf.odb -o build/fife_mf_b/far_candidate/fife_mf.odb \
    -o build/fife_mf_b/both/fife_mf.odb"""
says = "base_xor: FAIL, 0 placements and"
release = true
needs = ["build/fife_mf/place/fife_mf.def", "build/fife_mf/final/fife_mf.def", "build/fife_mf/final/fife_mf.gds",
    "build/fife_mf_b/*/fife_mf.def", "build/fife_mf_b/*/fife_mf.gds"]
