# Placed design against the floorplan and scan targets (OpenROAD, placed DEF)
source [file dirname [info script]]/../flow/settings.tcl

# Targets
set lower_region_limit 46.0
set whole_limit 35.0
set legal_orients {R0 MX MY R180}
set top_signal_layer 7
set chain_count 8
set synchroniser_count 2

set failures 0
proc verdict {item passed figure} {
    global failures
    puts [format "%-4s %-50s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
    if {!$passed} {
        incr failures
    }
}

if {[catch {
    set def_file $::env(PLACED_DEF)
    read_kit_lefs
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    proc um {value} {
        global dbu
        return [expr {$value / double($dbu)}]
    }

    # Die outline from the DEF itself
    set handle [open $def_file]
    set text [read $handle]
    close $handle
    if {![regexp {DIEAREA([^;]*);} $text -> outline]} {
        error "no DIEAREA in $def_file"
    }
    set die_points [regexp -all -inline {\-?\d+} $outline]
    set die_xs {}
    set die_ys {}
    foreach {x y} $die_points {
        lappend die_xs $x
        lappend die_ys $y
    }
    set die_left [tcl::mathfunc::min {*}$die_xs]
    set die_right [tcl::mathfunc::max {*}$die_xs]
    set die_bottom [tcl::mathfunc::min {*}$die_ys]
    set die_top [tcl::mathfunc::max {*}$die_ys]
    verdict "die is the six-vertex L" [expr {[llength $die_points] == 12}] "[expr {[llength $die_points] / 2}] vertices"
    set notch_x $die_right
    set notch_y $die_top
    foreach {x y} $die_points {
        if {$x != $die_left && $x != $die_right} {
            set notch_x $x
        }
        if {$y != $die_bottom && $y != $die_top} {
            set notch_y $y
        }
    }

    # Cells and macros
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } elseif {![string match FILL* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    verdict "SRAM macros" [expr {[llength $macros] == 14}] "[llength $macros] of 14"

    # Utilization
    # Placeable area is the rows' area, which the floorplan has cut around
    # the macros and their keep-outs. The region below the chain strips holds
    # the lanes, the crossbar, insert and the output.
    set strip_bottom 1e12
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
            set strip_bottom [expr {min($strip_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set row_area(lower) 0.0
    set row_area(whole) 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {[um [$box dx]] * [um [$box dy]]}]
        set row_area(whole) [expr {$row_area(whole) + $area}]
        if {[$box yMax] <= $strip_bottom} {
            set row_area(lower) [expr {$row_area(lower) + $area}]
        }
    }
    set cell_area(lower) 0.0
    set cell_area(whole) 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area(whole) [expr {$cell_area(whole) + $area}]
        if {[[$inst getBBox] yMax] <= $strip_bottom} {
            set cell_area(lower) [expr {$cell_area(lower) + $area}]
        }
    }
    foreach region {lower whole} limit [list $lower_region_limit $whole_limit] \
            label {"utilization below the chain strips" "utilization of the whole L"} {
        set percent [expr {100.0 * $cell_area($region) / $row_area($region)}]
        verdict $label [expr {$percent <= $limit}] \
            [format "%.1f%% (%.0f of %.0f um2, limit %.0f%%)" $percent $cell_area($region) $row_area($region) $limit]
    }

    # Keep-outs
    # Each macro needs a hard placement blockage over itself and its halo, and
    # no row or cell may reach into that halo.
    set halo [expr {round($macro_halo * $dbu)}]
    set missing 0
    foreach inst $macros {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        set found 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 \
                    && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
                set found 1
            }
        }
        if {!$found} {
            incr missing
        }
        set keepout($inst) [list $x1 $y1 $x2 $y2]
    }
    verdict "keep-out blockage around every macro" [expr {$missing == 0}] "$missing missing"
    set intruders 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach inst $macros {
            lassign $keepout($inst) x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr intruders
            }
        }
    }
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            lassign $keepout($macro) x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr intruders
            }
        }
    }
    verdict "no row or cell in a keep-out" [expr {$intruders == 0}] "$intruders intruding"

    # Macro orientation and grid
    set core_x 1e12
    set core_y 1e12
    foreach row [$block getRows] {
        set core_x [expr {min($core_x, [[$row getBBox] xMin])}]
        set core_y [expr {min($core_y, [[$row getBBox] yMin])}]
    }
    set site [[lindex [$block getRows] 0] getSite]

    # A macro may stand above its row by less than one M4 pitch. The macro
    # stage lifts it there so that its pins lie on the M4 tracks, which the
    # router needs to reach them.
    set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
    set bad_orient {}
    set off_grid {}
    set outside {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ni $legal_orients} {
            lappend bad_orient "[$inst getName] [$inst getOrient]"
        }
        if {([$box xMin] - $core_x) % [$site getWidth] != 0 || ([$box yMin] - $core_y) % [$site getHeight] >= $m4_pitch} {
            lappend off_grid "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
        }
        if {[$box xMin] < $die_left || [$box yMin] < $die_bottom || [$box xMax] > $die_right || [$box yMax] > $die_top
                || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
            lappend outside [$inst getName]
        }
    }
    verdict "macro orientations R0, MX, MY or R180" [expr {[llength $bad_orient] == 0}] \
        [expr {[llength $bad_orient] == 0 ? "14 legal" : [join $bad_orient ", "]}]
    verdict "macros on the site grid, rows up to one M4 pitch" [expr {[llength $off_grid] == 0}] \
        [expr {[llength $off_grid] == 0 ? "14 on the grid" : [join $off_grid ", "]}]
    verdict "macros inside the L" [expr {[llength $outside] == 0}] "[llength $outside] outside"

    # Pin sides
    # Notch pins end the flow's setback short of the notch's edge.
    set notch_setback [expr {round($notch_pin_setback * $dbu)}]
    proc expected_side {name} {
        if {[string match s_axis_* $name]} {
            return west
        }
        if {[string match m_* $name]} {
            return notch
        }
        return south
    }
    set misplaced {}
    set high_pins 0
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} {
            continue
        }
        incr signal_ports
        set name [$bterm getName]
        set side none
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == $die_left} {
                    set side west
                } elseif {[$box yMin] == $die_bottom} {
                    set side south
                } elseif {[$box yMax] == $notch_y - $notch_setback && [$box xMin] >= $notch_x} {
                    set side notch
                }
                if {[regexp {^M(\d+)$} [[$box getTechLayer] getName] -> level] && $level > $top_signal_layer} {
                    incr high_pins
                }
            }
        }
        if {$side ne [expected_side $name]} {
            lappend misplaced "$name ($side)"
        }
    }
    verdict "pins on their edges" [expr {[llength $misplaced] == 0}] \
        [expr {[llength $misplaced] == 0 ? "$signal_ports ports" : [join [lrange $misplaced 0 4] ", "]}]

    # Routing layers
    set layer_ranges {}
    foreach range [list $signal_layers $clock_layers] {
        if {![regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
            error "routing layer range $range not understood"
        }
        lappend layer_ranges [expr {$low >= 1 && $high <= $top_signal_layer}]
    }
    verdict "signal and clock layers within M1 to M7" [expr {[lsearch $layer_ranges 0] < 0 && $high_pins == 0}] \
        "signal $signal_layers, clock $clock_layers, $high_pins pins above M7"

    # Scan chains
    # A chain is followed from scan_in[k] along SI pins. Between a QN and the
    # next SI there may be buffers and inverters from repair, clock-class
    # inverters (CKINVDC) among them.
    set flops {}
    set synchronisers 0
    set plain {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $inst
        } elseif {$master eq $synchroniser_master} {
            incr synchronisers
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend plain [$inst getName]
        }
    }
    verdict "plain flops other than the synchroniser" [expr {[llength $plain] == 0}] "[llength $plain]"
    verdict "synchroniser flops off the chains" [expr {$synchronisers == $synchroniser_count}] "$synchronisers of $synchroniser_count"
    proc net_loads {net} {
        set next_flops {}
        set ports {}
        set pending [list $net]
        set seen [dict create]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next_flops $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend pending [$out getNet]
                        }
                    }
                }
            }
        }
        return [list $next_flops $ports]
    }
    set on_chain [dict create]
    set lengths {}
    set broken {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend broken "chain $chain has no scan_in"
            lappend lengths 0
            continue
        }
        set net [$port getNet]
        set length 0
        while {1} {
            lassign [net_loads $net] next_flops ports
            if {[llength $next_flops] == 0} {
                if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]"} {
                    lappend broken "chain $chain ends at [join $ports] after $length flops"
                }
                break
            }
            if {[llength $next_flops] > 1 || [llength $ports] > 0} {
                lappend broken "chain $chain forks after $length flops"
                break
            }
            set flop [lindex $next_flops 0]
            if {[dict exists $on_chain [$flop getName]]} {
                lappend broken "chain $chain meets [$flop getName] twice"
                break
            }
            dict set on_chain [$flop getName] $chain
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "chain $chain stops at [$flop getName]"
                break
            }
        }
        lappend lengths $length
    }
    verdict "eight chains from scan_in to scan_out" [expr {[llength $broken] == 0}] \
        [expr {[llength $broken] == 0 ? "lengths [join $lengths /]" : [join $broken ", "]}]
    set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
    verdict "every scan flop on exactly one chain" [expr {$off_chain == 0 && [dict size $on_chain] > 0}] \
        "[dict size $on_chain] of [llength $flops] on chains"
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict "chains balanced" [expr {$spread <= 1}] "lengths differ by $spread"

    # Supply pins
    set unconnected {}
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} {
                continue
            }
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    verdict "every supply pin on its supply net" [expr {[llength $unconnected] == 0 && $supply_pins > 0}] \
        [expr {[llength $unconnected] == 0 ? "$supply_pins pins" : "[llength $unconnected] unconnected: [join [lrange $unconnected 0 4] {, }]"}]
} message]} {
    puts "check could not run: $message"
    puts "FAIL"
    exit 2
}

puts [expr {$failures == 0 ? "floorplan check: PASS" : "floorplan check: $failures FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
