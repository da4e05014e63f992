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

# SRAM clocks on the routed tree
# The clock tree stage hangs each SRAM on a tree net by placement estimates,
# which put some SRAMs 20 ps or more off their routed arrival. Every SRAM is
# held here to the middle of the routed registers' spread. Where one lies
# outside the spread, less a tenth of it at either end, the free tree net
# whose nearest load arrives closest to where its buffer's input should be is
# written to macro_clock.txt, and the next stage moves the buffer onto it.
set block [ord::get_db_block]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
        lappend register_pins $pin
    }
}
foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $register_pins {rise_arrival $pin $corner}]]
    set low($corner) [lindex $arrivals 0]
    set high($corner) [lindex $arrivals end]
    set spread($corner) [expr {$high($corner) - $low($corner)}]
    set middle($corner) [expr {($low($corner) + $high($corner)) / 2.0}]
    set margin($corner) [expr {0.1 * $spread($corner)}]
    puts [format "macro clocks: registers %.1f to %.1f ps at the %s corner" $low($corner) $high($corner) $corner]
}

set moves [open $out/macro_clock.txt w]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set macro_pin [get_pins $name/clk]
    set inside 1
    foreach corner {slow fast} {
        set at($corner) [rise_arrival $macro_pin $corner]
        if {$at($corner) < $low($corner) + $margin($corner) || $at($corner) > $high($corner) - $margin($corner)} {
            set inside 0
        }
    }
    puts [format "macro clocks: %s at %.1f and %.1f ps" $name $at(slow) $at(fast)]
    if {$inside} {
        continue
    }

    # The buffer's input should move by the SRAM's miss from the middle
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} {
        error "no clock buffer for $name"
    }
    set input [$buffer findITerm A]
    set input_pin [get_pins ${name}_clock_buffer/A]
    foreach corner {slow fast} {
        set wanted($corner) [expr {[rise_arrival $input_pin $corner] + $middle($corner) - $at($corner)}]
    }
    set root [[$input getNet] getName]
    while {[set driver [[$block findNet $root] getFirstOutput]] ne "NULL"
           && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set root [[[[$driver getInst] findITerm A] getNet] getName]
    }
    lassign [$input getAvgXY] found bx by

    # Candidates: the free tree's loads within 60 um of the buffer
    set best {}
    set best_miss 1e9
    foreach net [$block getNets] {
        if {![string match clknet*_$root [$net getName]] || ![on_free_tree $net $root]} {
            continue
        }
        set nearest {}
        set nearest_distance 1e12
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest eq {} || $nearest_distance > 60 * [$block getDbUnitsPerMicron]} {
            continue
        }
        set pin [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
        set miss 0.0
        foreach corner {slow fast} {
            set miss [expr {max($miss, abs([rise_arrival $pin $corner] - $wanted($corner)) / $spread($corner))}]
        }
        if {$miss < $best_miss} {
            set best [$net getName]
            set best_miss $miss
        }
    }
    if {$best eq {}} {
        error "no tree net near the clock buffer of $name"
    }
    puts [format "macro clocks: %s outside the spread, its buffer moves to %s (%.0f%% of the spread off)" \
        $name $best [expr {100 * $best_miss}]]
    puts $moves [list ${name}_clock_buffer $best]
}
close $moves
