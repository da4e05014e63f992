# fife_mf synthesis at the slow corner

set threads $::env(THREADS)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set report_dir $::env(SYNTH_REPORTS)
set_thread_count $threads

# Slow-corner Liberty: standard cells in three thresholds, then the macros
# The order matters because the first library sets the units (ps, fF); the
# macros' own Liberty is in ns and pF.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells barred from mapping
# Every register must map to DFFHQNx1, so that the scan step can swap each one
# for SDFHx1, which also has only QN. DFFHQx4 has Q and no scan twin, the
# larger QN flops would need a larger scan flop, and latches are not wanted.
# Scan flops, clock gates and the synchroniser cell appear only where the RTL
# or the scan step places them. The fractional-drive cells follow the
# platform's own bar, for pin access.
set_dont_use [list \
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN* \
    *x1p*_ASAP7* *xp*_ASAP7*]

# Registers
# Every register of the RTL keeps its name and polarity, constant and equal
# ones too, so that the equivalence job pairs them and the stepping-B patches
# find the reserved configuration bit. A register that nothing reads is still
# removed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
read_rtl -top fife_mf -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)
link_design fife_mf

# Constraints of the layout flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $stages

report_results > $report_dir/results.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_cell_usage -flat > $report_dir/cells.txt
report_checks -path_count 20000 -format end > $report_dir/endpoints.txt
report_checks -path_count 5 > $report_dir/paths.txt
report_self_check > $report_dir/self_check.txt
write_register_record $report_dir/registers.tsv

write_netlist $netlist
