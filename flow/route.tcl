# Global route with repair, then detailed route
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set out $::env(STAGE_OUT)

# Global route
# A route that ends with overflow stops the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
set_global_routing_layer_adjustment M6-M7 $upper_layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "corner $corner after global route: worst setup and hold"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_design_area

write_db $out/global_route.odb

# Antennas
# The kit's LEF has no antenna rules, so the check is expected to find
# nothing. It runs anyway, to catch a LEF that gains them.
check_antennas -report_file $out/antenna_global.rpt

# Detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
write_def $out/$design.def

# Timing on extracted wires, after the database is saved, because
# extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
    puts "corner $corner after detailed route: worst setup and hold"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
