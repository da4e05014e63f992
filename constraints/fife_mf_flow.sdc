# fife_mf layout flow: functional clock and budgets, scan enable free (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan clock
# test_mode holds the clock mux on clk, so scan_clk reaches no register here.
# It is declared so that its wire from the pin to the mux is built as a clock
# net rather than repaired as data. Shift mode times its ports against the
# registers' scan_clk arrival, and the derate on that common path is never
# credited back, so a slow path to the mux costs hold on every input port.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -asynchronous -group clk -group scan_clk

# Test mode
# The layout is built for the functional clock through the mux. scan_en is
# left free, so that the scan paths and the clock gates' test enables are
# timed against clk and get their hold repair with the functional paths.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_load 20 [get_ports s_axis_tready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports m_ready]
set_load 8 [get_ports {m_data* m_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_clk rst_n test_mode scan_en scan_in*}]
set_load 10 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, its source buffer across the engine
set_input_delay {*}$outside -max 450 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Match output to the adjacent parser
set_input_delay {*}$outside -max 350 [get_ports m_ready]
set_input_delay {*}$outside -min 0 [get_ports m_ready]
set_output_delay {*}$outside -max 350 [get_ports {m_data* m_valid}]
set_output_delay {*}$outside -min 0 [get_ports {m_data* m_valid}]

# Scan ports
# Shift mode gives them 2.0 ns of its 10 ns period. Against clk they get the
# same share (200 ps), which keeps the scan_en tree and the chain ends short
# and, with a minimum of 0, gives the chain heads their hold repair.
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and, with test_mode at 0, enters only the first
# synchroniser flop, which retimes both its edges. It gets a bound of one
# period to that flop in place of a clocked budget. Shift mode times it as
# an input against scan_clk with a minimum of 0 at the registers' mean
# arrival, so it gets the same minimum here: without it hold repair never saw
# the synchroniser, whose clock arrives late, and shift missed hold by 19 ps.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their access and setup take a
# wider derate. Hold checks keep the library value, because an early derate
# on a check would shorten it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
