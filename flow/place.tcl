# Detailed placement with repair at the slow corner
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
read_slow_libraries
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set out $::env(STAGE_OUT)

# Age matrix output buffers held from repair, which would otherwise remove
# them and load the order registers' QN again. The QN nets stay free, since
# the scan link on each needs its hold repair.
# skip_first's buffer is held at its size for the same reason: repair had
# taken it down to BUFx2 and put three inverter levels behind it.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {[string match age_order_buffer* [$inst getName]] || [string match skip_first_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
if {$held != 7} {
    error "expected 6 age matrix output buffers and the skip buffer, found $held"
}

# Legalise, then repair
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Chain loop
# From a chain bank's clock, through rd_out and the arbiters, to the
# address of a bank.
set chain_banks [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39" *]
set loop_outputs [get_pins -of_objects $chain_banks -filter "direction == output"]
set loop_addresses [get_pins -of_objects $chain_banks -filter "name =~ addr_in*"]
report_checks -path_delay max -through $loop_outputs -to $loop_addresses \
    -group_path_count 3 -digits 1 > $out/chain_loop.rpt

# Route of the worst loop path
# The route adds up the distances from pin to pin along the path as placed,
# and the span is the straight distance from its rd_out pin to its addr_in pin.
set loop_path [lindex [find_timing_paths -path_delay max -through $loop_outputs -to $loop_addresses] 0]
set loop_length 0
set previous {}
foreach point [get_property $loop_path points] {
    lassign [[sta::sta_to_db_pin [get_property $point pin]] getAvgXY] found x y
    if {[llength $previous] == 2} {
        set loop_length [expr {$loop_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    } else {
        set first [list $x $y]
    }
    set previous [list $x $y]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set loop_span [expr {(abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])) / double($dbu)}]
set loop_length [expr {$loop_length / double($dbu)}]
puts [format "chain loop: slack %.1f ps, route %.0f um, span %.0f um, from %s to %s" \
    [get_property $loop_path slack] $loop_length $loop_span \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]

# Slack by unit
# A unit is the instance name's leading scope, with generate indices
# folded, and the match back end split one level further. Endpoints under
# 200 ps of slack are counted, so that the RTL owners see their tight units
# before the clock tree and routing take their share.
proc unit_of {name} {
    set parts [split [regsub -all {\\} $name {}] {./}]
    set unit [lindex $parts 0]
    if {$unit eq "u_backend" && [llength $parts] > 2} {
        set unit "$unit.[lindex $parts 1]"
    }
    return [regsub -all {\[\d+\]} $unit {[*]}]
}
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set unit [unit_of $endpoint]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0 1e9 $endpoint]
    }
    lassign [dict get $units $unit] count failing worst worst_endpoint
    if {$slack < $worst} {
        set worst $slack
        set worst_endpoint $endpoint
    }
    dict set units $unit [list [incr count] [expr {$failing + ($slack < 0)}] $worst $worst_endpoint]
}
set report [open $out/slack_by_unit.rpt w]
puts $report [format "%-40s %12s %8s %10s  %s" unit "under 200ps" failing "wns (ps)" "worst endpoint"]
foreach {unit figures} [lsort -real -stride 2 -index {1 2} $units] {
    lassign $figures count failing worst worst_endpoint
    puts $report [format "%-40s %12d %8d %10.1f  %s" $unit $count $failing $worst $worst_endpoint]
}
close $report

write_db $out/$design.odb
write_def $out/$design.def
# The equivalence netlist leaves out the taps, which have no logic.
write_verilog -remove_cells [list $tap_master] $out/$design.v
