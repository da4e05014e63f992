# fife_mf limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                  # the specification's planned size, about 50,000 cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]                        # macro power at 1 GHz, estimates
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_2048x39 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# input stream, source buffer across the engine
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# match output to the adjacent parser
[[timing.port]]
name = "m_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# conflict-free rate at depth 32 with four lanes, less block turnover
[[goal]]
figure = "bench_throughput_mbps"
min = 120

# outline fixed at RTL freeze: 329.994 x 299.970 um box, notch a third of it
[[goal]]
figure = "die_area_um2"
max = 99000
