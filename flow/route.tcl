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
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $late_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_cells
repair_design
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

# Register leaves at the ends of the spread
# Global routes take a few gated branches round the notch, well past what the
# tree builder planned for, and routed register skew came out 6 to 12 ps
# above its limit. In a few rounds, the leaf buffer of the latest or the
# earliest register, or one of the two tree buffers above that leaf, takes
# the size among the tree's own that narrows the slow-corner spread most,
# while the fast-corner spread stays under leaf_fast_spread or grows no
# wider. A resize moves every register below the net that feeds the resized
# buffer, and their arrivals are read again. This is done on global routes,
# since the nets of a buffer resized after detailed routing were routed anew
# and came out longer.
set block [ord::get_db_block]
global_route -start_incremental
set arrival [dict create]
set register_driver [dict create]
set register_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set driver [[$iterm getNet] getFirstOutput]
    dict set register_driver $name [expr {$driver eq "NULL" ? {} : [[$driver getInst] getName]}]
    dict set register_pin $name $pin
    foreach corner {slow fast} {
        dict set arrival $name $corner [rise_arrival $pin $corner]
    }
}
proc arrival_range {corner} {
    set low 1e9
    set high -1e9
    set low_pin {}
    set high_pin {}
    dict for {name value} $::arrival {
        set at [dict get $value $corner]
        if {$at < $low} {
            set low $at
            set low_pin $name
        }
        if {$at > $high} {
            set high $at
            set high_pin $name
        }
    }
    return [list [expr {$high - $low}] $low_pin $high_pin]
}
proc tree_buffer {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
        return {}
    }
    return $inst
}
proc registers_below {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::arrival $pin_name]} {
            lappend names $pin_name
        } elseif {[tree_buffer [$inst getName]] ne {}} {
            set names [concat $names [registers_below [[$inst findITerm Y] getNet]]]
        }
    }
    return $names
}
proc read_below {inst} {
    foreach name [registers_below [[$inst findITerm A] getNet]] {
        foreach corner {slow fast} {
            dict set ::arrival $name $corner [rise_arrival [dict get $::register_pin $name] $corner]
        }
    }
}
set leaf_sizes [dict create]
lassign [arrival_range slow] spread_slow
lassign [arrival_range fast] spread_fast
puts [format "leaf clocks: register spread %.1f ps at the slow corner, %.1f ps at the fast" $spread_slow $spread_fast]
for {set round 0} {$round < $leaf_rounds} {incr round} {
    lassign [arrival_range slow] spread_slow low_pin high_pin
    lassign [arrival_range fast] spread_fast
    set candidates {}
    foreach pin [list $high_pin $low_pin] {
        set leaf [tree_buffer [dict get $register_driver $pin]]
        if {$leaf eq {}} {
            continue
        }
        set inst $leaf
        for {set level 0} {$level < 3 && $inst ne {}} {incr level} {
            lappend candidates $inst
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            set inst [expr {$driver eq "NULL" ? {} : [tree_buffer [[$driver getInst] getName]]}]
        }
    }
    set best {}
    set best_spread $spread_slow
    foreach inst $candidates {
        set name [$inst getName]
        set original [[$inst getMaster] getName]
        set saved $arrival
        foreach master $clock_buffers {
            if {$master eq $original} {
                continue
            }
            replace_cell $name $master
            read_below $inst
            set trial_slow [lindex [arrival_range slow] 0]
            set trial_fast [lindex [arrival_range fast] 0]
            if {$trial_slow < $best_spread - 0.2 && $trial_fast <= max($spread_fast + 0.2, $leaf_fast_spread)} {
                set best [list $inst $master]
                set best_spread $trial_slow
            }
            replace_cell $name $original
            set arrival $saved
        }
    }
    if {$best eq {}} {
        break
    }
    lassign $best inst master
    replace_cell [$inst getName] $master
    read_below $inst
    dict set leaf_sizes [$inst getName] $master
    puts [format "leaf clocks: %s to %s, spread %.1f ps at the slow corner" [$inst getName] $master $best_spread]
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
foreach name [dict keys $arrival] {
    foreach corner {slow fast} {
        dict set arrival $name $corner [rise_arrival [dict get $register_pin $name] $corner]
    }
}
lassign [arrival_range slow] spread_slow
lassign [arrival_range fast] spread_fast
puts [format "leaf clocks: register spread now %.1f ps at the slow corner, %.1f ps at the fast" $spread_slow $spread_fast]

write_db $out/global_route.odb

# Antennas
# The kit's LEF has no antenna rules, so the check is expected to find
# nothing. It runs anyway, to catch a LEF that gains them.
check_antennas -report_file $out/antenna_global.rpt

# Detailed route, with the spares' landings drawn first and joined after
source [file dirname [info script]]/landings.tcl
detailed_route -output_drc $out/drc.rpt -verbose 1
landings_join
detailed_route -check_only -output_drc $out/drc_landings.rpt
set report [open $out/drc_landings.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
    error "landings: $markers router violations once the landings are joined"
}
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
with_output_to_variable violations {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $violations

# SRAM clocks on the routed tree
# The clock tree stage balances the SRAMs on placement estimates. An SRAM
# that still lies outside the routed registers' spread, or a chain SRAM that
# widens the chain spread past four fifths of its limit, is written to
# route_eco.txt with the free tree net whose load nearest its clock pin
# arrives closest to where the pin should be, and the next stage moves the
# pin onto that net. The guess leaves out the pin's own load on that net, so
# it serves only as a last resort: one such move put a bank 22 ps later.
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

set macros {}
set chain_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend macros $inst
        if {$master eq "fakeram7_2048x39"} {
            lappend chain_macros $inst
        }
    }
}
foreach inst $macros {
    foreach corner {slow fast} {
        set at([$inst getName],$corner) [rise_arrival [get_pins [$inst getName]/clk] $corner]
    }
}

# Drivers of late or early SRAMs
# An SRAM clocked outside the clock check's window (a tenth of the register
# spread inside either end) whose pin is the only load of its tree buffer
# gets that buffer's size, among the tree's own, that brings it nearest the
# middle of the spread. Each size is tried on the extracted wires, since a
# larger buffer also loads the net above it. An SRAM still outside then gets
# a size for the buffer above, where that keeps the registers below it inside
# the registers' spread: in r11 window bank 4's own buffer was already the
# largest. The sizes go to route_eco.txt.
set window_share 0.1
proc outside_window {name} {
    foreach corner {slow fast} {
        set edge [expr {$::window_share * $::spread($corner) + $::macro_window_guard}]
        if {$::at($name,$corner) < $::low($corner) + $edge || $::at($name,$corner) > $::high($corner) - $edge} {
            return 1
        }
    }
    return 0
}
proc miss {name} {
    set worst 0.0
    foreach corner {slow fast} {
        set worst [expr {max($worst, abs($::at($name,$corner) - $::middle($corner)) / $::spread($corner))}]
    }
    return $worst
}
set sizes [dict create]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach inst $macros {
        set name [$inst getName]
        if {![outside_window $name]} {
            continue
        }
        set net [[$inst findITerm clk] getNet]
        set driver [$net getFirstOutput]
        if {[llength [$net getITerms]] != 2 || $driver eq "NULL"
            || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
            continue
        }
        set cells [list [$driver getInst]]
        set parent [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {$parent ne "NULL" && [tree_buffer [[$parent getInst] getName]] ne {}} {
            lappend cells [$parent getInst]
        }
        foreach cell $cells {
            set buffer [$cell getName]
            set original [[$cell getMaster] getName]
            set below [expr {$cell eq [$driver getInst] ? {} : [registers_below [[$cell findITerm Y] getNet]]}]
            set best $original
            set best_miss [miss $name]
            foreach master $clock_buffers {
                replace_cell $buffer $master
                foreach corner {slow fast} {
                    set at($name,$corner) [rise_arrival [get_pins $name/clk] $corner]
                }
                set inside 1
                foreach register $below {
                    foreach corner {slow fast} {
                        set arrival_now [rise_arrival [dict get $register_pin $register] $corner]
                        if {$arrival_now < $low($corner) || $arrival_now > $high($corner)} {
                            set inside 0
                        }
                    }
                }
                if {$inside && [miss $name] < $best_miss} {
                    set best $master
                    set best_miss [miss $name]
                }
            }
            replace_cell $buffer $best
            foreach other $macros {
                foreach corner {slow fast} {
                    set at([$other getName],$corner) [rise_arrival [get_pins [$other getName]/clk] $corner]
                }
            }
            puts [format "macro clocks: %s driver %s from %s to %s, now %.1f and %.1f ps" \
                $name $buffer $original $best $at($name,slow) $at($name,fast)]
            if {$best ne $original} {
                dict set sizes $buffer $best
                set changed 1
            }
            if {![outside_window $name]} {
                break
            }
        }
    }
    if {!$changed} {
        break
    }
}
foreach inst $macros {
    set name [$inst getName]
    puts [format "macro clocks: %s at %.1f and %.1f ps%s" $name $at($name,slow) $at($name,fast) \
        [expr {[outside_window $name] ? ", outside the window" : ""}]]
}

# Threshold of tree buffers at the ends of the spread
# After detailed routing the latest registers hang on a few gated branches
# whose trunks global routing takes round the notch corner, and no size
# tried on global routes brought the spread under 41 ps once extracted.
# A buffer's LVT, RVT and SLVT flavours share one footprint and one set of
# pin shapes, so a flavour swap on the routed database leaves every wire
# where it is and its effect is read exactly on the extracted wires. In up
# to vt_rounds rounds, the leaf buffer of the latest or the earliest
# register, or one of the three clock buffers above it (past a clock gate),
# takes the flavour that narrows the slow-corner spread most, while the
# fast-corner spread grows no wider than it started, the chain SRAMs keep
# their spread, and every SRAM stays at least macro_window_guard inside the
# clock check's window (or no nearer its edge than before). Where a swap
# would take an SRAM nearer the edge than that, its own buffer or the one
# above may take another flavour with it. The swaps go to route_eco.txt,
# after the sizes above, and hold is read below with them in place.
proc vt_buffer {inst} {
    if {$inst eq "NULL" || $inst eq {}} {
        return {}
    }
    set master [[$inst getMaster] getName]
    foreach buffer [concat $::clock_buffers [list $::clock_root_buffer]] {
        regexp {^(.*)_ASAP7_75t_\w+$} $buffer -> base
        if {[string match ${base}_ASAP7_75t_* $master]} {
            return $inst
        }
    }
    return {}
}
proc vt_flavours {master} {
    regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour
    return [lmap vt $::vt_flavours {expr {"${base}_ASAP7_75t_$vt"}}]
}
# The clock buffer that drives a sink, or the one above a buffer, through a clock gate
proc vt_above {inst pin} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
        return [vt_above $above CLK]
    }
    return [vt_buffer $above]
}
# Clock sinks below a net, through buffers and clock gates
proc vt_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::vt_at $name]} {
            lappend sinks $name
        } elseif {[vt_buffer $inst] ne {}} {
            set sinks [concat $sinks [vt_sinks [[$inst findITerm Y] getNet]]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [vt_sinks [[$inst findITerm GCLK] getNet]]]
        }
    }
    return $sinks
}
proc vt_read {inst} {
    foreach name [vt_sinks [[$inst findITerm Y] getNet]] {
        foreach corner {slow fast} {
            dict set ::vt_at $name $corner [rise_arrival [dict get $::vt_pin $name] $corner]
        }
    }
}
# Slow and fast register spread, the SRAMs' least distance inside the
# window, the chain SRAMs' wider spread, the worst SRAM and the registers at
# either end of the slow spread
proc vt_state {} {
    foreach corner {slow fast} {
        set low($corner) 1e9
        set high($corner) -1e9
    }
    dict for {name value} $::vt_at {
        if {[dict exists $::vt_macro $name]} {
            continue
        }
        foreach corner {slow fast} {
            set at [dict get $value $corner]
            if {$at < $low($corner)} {
                set low($corner) $at
                set low_pin($corner) $name
            }
            if {$at > $high($corner)} {
                set high($corner) $at
                set high_pin($corner) $name
            }
        }
    }
    set inside 1e9
    set worst {}
    foreach corner {slow fast} {
        set edge [expr {$::window_share * ($high($corner) - $low($corner))}]
        set chain {}
        dict for {name chained} $::vt_macro {
            set at [dict get $::vt_at $name $corner]
            set distance [expr {min($at - $low($corner) - $edge, $high($corner) - $edge - $at)}]
            if {$distance < $inside} {
                set inside $distance
                set worst $name
            }
            if {$chained} {
                lappend chain $at
            }
        }
        set chain [lsort -real $chain]
        set chain_spread($corner) [expr {[lindex $chain end] - [lindex $chain 0]}]
    }
    return [list [expr {$high(slow) - $low(slow)}] [expr {$high(fast) - $low(fast)}] $inside \
        [expr {max($chain_spread(slow), $chain_spread(fast))}] $worst $low_pin(slow) $high_pin(slow)]
}
# Whether a state keeps the bounds: fast spread, SRAM window, chain spread
proc vt_keeps {state} {
    lassign $state slow fast inside chain
    return [expr {$fast <= $::vt_fast_bound + 0.05 && $inside >= $::vt_inside_bound - 0.05
                  && $chain <= $::vt_chain_bound + 0.05}]
}
proc vt_swap {inst master} {
    replace_cell [$inst getName] $master
    vt_read $inst
}
# Another flavour for the worst SRAM's own buffer or the one above, where
# that brings it back inside its bound without widening the slow spread
proc vt_mend {slow_bound} {
    set mended {}
    for {set step 0} {$step < 3} {incr step} {
        set state [vt_state]
        if {[vt_keeps $state]} {
            return $mended
        }
        set name [lindex $state 4]
        set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set candidates {}
        set buffer [vt_above $inst clk]
        for {set level 0} {$level < 2 && $buffer ne {}} {incr level} {
            lappend candidates $buffer
            set buffer [vt_above $buffer A]
        }
        set best {}
        set best_inside [lindex $state 2]
        foreach buffer $candidates {
            set original [[$buffer getMaster] getName]
            set saved $::vt_at
            foreach master [vt_flavours $original] {
                if {$master eq $original} {
                    continue
                }
                vt_swap $buffer $master
                set trial [vt_state]
                if {[lindex $trial 2] > $best_inside + 0.1 && [lindex $trial 0] <= $slow_bound
                    && [lindex $trial 1] <= $::vt_fast_bound + 0.05 && [lindex $trial 3] <= $::vt_chain_bound + 0.05} {
                    set best [list $buffer $master $original]
                    set best_inside [lindex $trial 2]
                }
                replace_cell [$buffer getName] $original
                set ::vt_at $saved
            }
        }
        if {$best eq {}} {
            break
        }
        vt_swap [lindex $best 0] [lindex $best 1]
        lappend mended $best
    }
    if {![vt_keeps [vt_state]]} {
        foreach swap [lreverse $mended] {
            vt_swap [lindex $swap 0] [lindex $swap 2]
        }
        return {}
    }
    return $mended
}

set vt_at [dict create]
set vt_pin [dict create]
set vt_macro [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set vt_pin $name $pin
    if {[string match fakeram* $cell]} {
        dict set vt_macro $name [expr {$cell eq "fakeram7_2048x39"}]
    }
    foreach corner {slow fast} {
        dict set vt_at $name $corner [rise_arrival $pin $corner]
    }
}
set state [vt_state]
lassign $state slow fast inside chain
set vt_fast_bound $fast
set vt_inside_bound [expr {min($inside, $macro_window_guard)}]
set vt_chain_bound [expr {max($chain, 0.8 * $chain_spread_limit)}]
puts [format "clock flavours: register spread %.1f ps at the slow corner, %.1f ps at the fast, SRAMs %.1f ps inside the window" \
    $slow $fast $inside]
set vt_swaps [dict create]
for {set round 0} {$round < $vt_rounds} {incr round} {
    set state [vt_state]
    lassign $state slow fast inside chain worst low_pin high_pin
    set candidates {}
    foreach name [list $high_pin $low_pin] {
        set buffer [vt_above [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]] CLK]
        for {set level 0} {$level < 4 && $buffer ne {}} {incr level} {
            if {[lsearch -exact $candidates $buffer] < 0} {
                lappend candidates $buffer
            }
            set buffer [vt_above $buffer A]
        }
    }
    set best {}
    set best_slow [expr {$slow - 0.2}]
    foreach buffer $candidates {
        set original [[$buffer getMaster] getName]
        set saved $vt_at
        foreach master [vt_flavours $original] {
            if {$master eq $original} {
                continue
            }
            vt_swap $buffer $master
            set trial [vt_state]
            set mended {}
            if {[lindex $trial 0] < $best_slow && ![vt_keeps $trial]} {
                set mended [vt_mend [lindex $trial 0]]
                set trial [vt_state]
            }
            if {[lindex $trial 0] < $best_slow && [vt_keeps $trial]} {
                set best [concat [list [list $buffer $master $original]] $mended]
                set best_slow [lindex $trial 0]
            }
            foreach swap [lreverse $mended] {
                replace_cell [[lindex $swap 0] getName] [lindex $swap 2]
            }
            replace_cell [$buffer getName] $original
            set vt_at $saved
        }
    }
    if {$best eq {}} {
        break
    }
    foreach swap $best {
        lassign $swap buffer master original
        vt_swap $buffer $master
        dict set vt_swaps [$buffer getName] $master
    }
    lassign [vt_state] slow fast inside
    puts [format "clock flavours: %s, spread %.1f ps at the slow corner, %.1f ps at the fast, SRAMs %.1f ps inside" \
        [join [lmap swap $best {format "%s to %s" [[lindex $swap 0] getName] [lindex $swap 1]}] ", "] $slow $fast $inside]
}

# The SRAM figures again, with the flavours in place
foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $register_pins {rise_arrival $pin $corner}]]
    set low($corner) [lindex $arrivals 0]
    set high($corner) [lindex $arrivals end]
    set spread($corner) [expr {$high($corner) - $low($corner)}]
    set middle($corner) [expr {($low($corner) + $high($corner)) / 2.0}]
    set margin($corner) [expr {0.1 * $spread($corner)}]
    puts [format "clock flavours: registers %.1f to %.1f ps at the %s corner" $low($corner) $high($corner) $corner]
}
foreach inst $macros {
    foreach corner {slow fast} {
        set at([$inst getName],$corner) [rise_arrival [get_pins [$inst getName]/clk] $corner]
    }
}

# Aims: the middle of the spread for an SRAM outside the window, and for a
# chain SRAM that widens the chain spread past four fifths of its limit, the
# median of the chain SRAMs
set aims [dict create]
foreach inst $macros {
    set name [$inst getName]
    foreach corner {slow fast} {
        if {$at($name,$corner) < $low($corner) || $at($name,$corner) > $high($corner)} {
            dict set aims $name [list $middle(slow) $middle(fast)]
        }
    }
}
foreach corner {slow fast} {
    set chain_at [lsort -real -index 1 [lmap inst $chain_macros {list [$inst getName] $at([$inst getName],$corner)}]]
    set chain_spread [expr {[lindex $chain_at end 1] - [lindex $chain_at 0 1]}]
    puts [format "macro clocks: chain spread %.1f ps at the %s corner" $chain_spread $corner]
    if {$chain_spread > 0.8 * $chain_spread_limit} {
        set median [expr {([lindex $chain_at 1 1] + [lindex $chain_at 2 1]) / 2.0}]
        set outer [expr {$median - [lindex $chain_at 0 1] > [lindex $chain_at end 1] - $median ? 0 : "end"}]
        set name [lindex $chain_at $outer 0]
        if {![dict exists $aims $name]} {
            set other [expr {$corner eq "slow" ? "fast" : "slow"}]
            set chain_other [lmap inst $chain_macros {set at([$inst getName],$other)}]
            set mean_other [expr {[tcl::mathop::+ {*}$chain_other] / 4.0}]
            dict set aims $name [expr {$corner eq "slow" ? [list $median $mean_other] : [list $mean_other $median]}]
        }
    }
}

set moves [open $out/route_eco.txt w]
dict for {buffer master} $sizes {
    puts $moves [list size $buffer $master]
}
dict for {buffer master} $vt_swaps {
    puts $moves [list vt $buffer $master]
}
dict for {name target} $aims {
    lassign $target aim(slow) aim(fast)
    set pin [[$block findInst $name] findITerm clk]
    set root [[$pin getNet] getName]
    while {[set driver [[$block findNet $root] getFirstOutput]] ne "NULL"
           && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set root [[[[$driver getInst] findITerm A] getNet] getName]
    }
    lassign [$pin getAvgXY] found px py

    # Candidates: free tree nets with a load within 60 um of the pin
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
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest eq {} || $nearest_distance > 60 * [$block getDbUnitsPerMicron]} {
            continue
        }
        set load [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
        set miss 0.0
        foreach corner {slow fast} {
            set miss [expr {max($miss, abs([rise_arrival $load $corner] - $aim($corner)) / $spread($corner))}]
        }
        if {$miss < $best_miss} {
            set best [$net getName]
            set best_miss $miss
        }
    }
    if {$best eq {} || $best eq [[$pin getNet] getName]} {
        puts "macro clocks: $name stays, no better tree net within 60 um"
        continue
    }
    puts [format "macro clocks: %s at %.1f and %.1f ps moves to %s (%.0f%% of the spread off its aim)" \
        $name $at($name,slow) $at($name,fast) $best [expr {100 * $best_miss}]]
    puts $moves [list move $name clk $best]
}

# Slew on extracted wires
# Repair at global route works on estimates, and a few long nets can still
# miss the slew limit once extracted. Their drivers are written for the next
# stage, which gives each the size two steps up in its family.
set resized 0
foreach line [split $violations \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] isInputSignal]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind drive flavour]} {
        puts "route eco: $name ($master) misses the slew limit and is not a buffer or inverter"
        continue
    }
    set sizes [dict get {BUF {2 3 4 5 6f 8 10 12 16f 24} INV {1 2 3 4 5 6 8 11 13}} $kind]
    set index [lsearch -regexp $sizes "^${drive}\[a-z\]*\$"]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        puts "route eco: $name ($master) misses the slew limit and has no larger size"
        continue
    }
    set bigger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]
    puts $moves [list size $name ${kind}x${bigger}_$flavour]
    puts "route eco: $name from $master to ${kind}x${bigger}_$flavour for its slew"
    incr resized
}

# Hold on extracted wires
# Repair on global routes aims at its margin, yet extraction reads some SRAM
# inputs up to 10 ps shorter, and sign-off reads up to 4.3 ps less than this
# extraction. An end still under eco_hold_slack at the fast corner gets a
# delay cell in front of its pin in the next stage, the smallest that covers
# the shortfall, where its slow-corner setup slack can carry that cell.
set padded 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_slack \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set shortfall [expr {$eco_hold_slack - [get_property $path slack]}]
    set cell {}
    foreach {master delay} $eco_hold_cells {
        if {$delay >= $shortfall} {
            set cell $master
            break
        }
    }
    if {$cell eq {}} {
        puts [format "route eco: %s short of hold by %.1f ps, more than one delay cell gives" $name $shortfall]
        continue
    }
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin]
    if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $eco_hold_setup_room} {
        puts [format "route eco: %s short of hold by %.1f ps, left for lack of setup slack" $name $shortfall]
        continue
    }
    puts $moves [list hold $name $cell]
    puts [format "route eco: %s short of hold by %.1f ps, gets %s" $name $shortfall $cell]
    incr padded
}
close $moves
puts "route eco: $resized drivers to resize, $padded ends to pad for hold"
