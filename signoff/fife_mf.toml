include = "signoff/fife_mf.limits.toml"
design = "design.json"

[files]
synth = "build/fife_mf/synth/fife_mf.v"
def = "build/fife_mf/final/fife_mf.def"
gds = "build/fife_mf/final/fife_mf.gds"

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
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the chains by location after global placement; scan_out is tied low in the RTL"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous active-low reset pin, asserted at once and released through the two-stage synchroniser"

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
