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
