# fife_mf scan shift mode for a parent's flat timing, read after fife_mf_shift.sdc (ps)

# Shift enable
# Held at 1 by case analysis, scan_en keeps the timer from timing any path
# launched or captured by a register behind a clock gate. Here it is free and
# budgeted like the other ports, so that the parent times every scan link,
# and the capture paths on scan_clk as well.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
