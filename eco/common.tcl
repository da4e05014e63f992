# Stepping B: database, spare and routing procedures shared by the changes
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/wires.tcl

# A trial takes the placed base with its clock tree, makes the change and
# times it on placement estimates. A real change takes the routed base and
# routes the changed nets.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) ne "0"}]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# Routing from M2 up only, since every layer through M1 must stay as in the base
if {!$trial} {
    set_routing_layers -signal M2-M7 -clock $clock_layers
    set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
    set_global_routing_layer_adjustment M6-M7 $upper_layer_adjustment
    global_route -start_incremental
}

# Names without escapes, with . as the separator
proc plain {name} {
    return [string map [list "\\" "" / .] $name]
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}
proc register {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    foreach key [dict keys $::insts "$pattern\$*"] {
        return [dict get $::insts $key]
    }
    return NULL
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares
# A spare gate is free while every input sits on its cluster's tie net and
# its output is open. A spare flop stays on its scan chain, so for it only D
# must be tied.
proc take_spare {master x y} {
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]
            || [dict exists $::used [$inst getName]]} {
            continue
        }
        set free 1
        if {[string match SDF* $master]} {
            set net [[$inst findITerm D] getNet]
            if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
                set free 0
            }
            set checked {}
        } else {
            set checked [$inst getITerms]
        }
        foreach iterm $checked {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free $master spare"
    }
    dict set ::used [$best getName] $master
    puts [format "eco: %s for %s, %.1f um from its loads" [$best getName] $master [expr {$best_distance / double($::dbu)}]]
    return $best
}
set used [dict create]
set touched [dict create]
set left [dict create]
set joined [dict create]

# Base wires
# The wire of every net that an edit touches is read before the edit, since
# the incremental global route takes parts of it off.
proc keep_wire {net} {
    set name [$net getName]
    if {[dict exists $::base_wires $name]} {
        return
    }
    if {[$net getWire] eq "NULL"} {
        dict set ::base_wires $name {none {}}
    } elseif {[catch {wire_paths [$net getWire]} paths]} {
        dict set ::base_wires $name [list refused $paths]
    } else {
        dict set ::base_wires $name [list paths $paths]
    }
}
set base_wires [dict create]

# Pin onto another net
# dont_touch on the spare and on the nets is lifted for the edit alone.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    foreach side [list $old $net] {
        if {$side ne "NULL"} {
            keep_wire $side
        }
    }
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        dict lappend ::left [$old getName] $iterm
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::touched [$net getName] $net
    dict lappend ::joined [$net getName] $iterm
}

# Spare count, then routing or the trial's timing
proc finish_change {} {
    global used touched block out design trial platform_dir clock_estimate_layer tap_master fill_cells
    set counts [dict create]
    set clusters [dict create]
    dict for {name master} $used {
        dict incr counts $master
        dict incr clusters [lindex [split $name _] 1]
    }
    puts "eco: [dict size $used] spare cells used"
    dict for {master count} $counts {
        puts "eco: $count $master"
    }
    puts "eco: clusters [lsort [dict keys $clusters]]"
    puts "eco: [dict size $touched] nets rewired"

    if {$trial} {
        read_corner_libraries
        set ::clock_tree_built 1
        read_sdc $::env(ECO_SDC)
        set_propagated_clock [all_clocks]
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer $clock_estimate_layer
        estimate_parasitics -placement

        # Worst setup at the slow corner through each changed net
        set worst {}
        foreach net [lsort [dict keys $touched]] {
            set paths [find_timing_paths -path_delay max -scenes slow -through [get_nets $net]]
            if {[llength $paths] == 0} {
                puts "eco trial: $net times no path"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts [format "eco trial: %-60s %8.1f ps" $net $slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $net]
            }
        }
        if {$worst eq ""} {
            error "no timed path through the change"
        }
        report_checks -path_delay max -scenes slow -through [get_nets [lindex $worst 1]] \
            -fields {slew cap fanout} -digits 1 > $out/worst_path.rpt

        # Hold at the fast corner, which the routed change must meet with spares alone
        set worst_hold {}
        foreach net [dict keys $touched] {
            set paths [find_timing_paths -path_delay min -scenes fast -through [get_nets $net]]
            if {[llength $paths] > 0} {
                set slack [get_property [lindex $paths 0] slack]
                if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
                    set worst_hold [list $slack $net]
                }
            }
        }
        if {$worst_hold ne ""} {
            puts [format "eco trial: hold %.1f ps at the fast corner, through %s" {*}$worst_hold]
        }
        puts [format "eco trial: worst %.1f ps of setup slack at the slow corner, through %s" {*}$worst]
        write_def $out/$design.def
        return
    }

    global_route -end_incremental

    # Base wires back, less the branches to pins that left
    # A net that only gains pins keeps its whole wire. Where a pin changes
    # nets, the via on it goes over to the new net if it touches nothing that
    # the old net keeps, so that the new net lands where the base did.
    set wires [dict create]
    set pieces [dict create]
    dict for {name net} $touched {
        lassign [dict get $::base_wires $name] kind paths
        if {$kind eq "none"} {
            puts "eco: route $name"
            continue
        }
        if {$kind eq "refused"} {
            puts "eco: route $name anew, since its wire cannot be read: $paths"
            continue
        }
        if {![dict exists $::left $name]} {
            puts "eco: keep the wire of $name, which gains [llength [dict get $::joined $name]] pins"
            dict set wires $name $paths
            continue
        }
        if {[catch {cut_branches $net $paths [dict get $::left $name]} result]} {
            puts "eco: route $name anew, since its wire cannot be cut: $result"
            continue
        }
        lassign $result kept moved count
        puts "eco: cut $count paths from $name, which loses [llength [dict get $::left $name]] pins"
        dict set wires $name $kept
        dict for {iterm piece} $moved {
            set new [$iterm getNet]
            if {$new ne "NULL" && [llength $piece] > 0} {
                puts "eco: [llength $piece] paths of $name go over to [$new getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                dict lappend pieces [$new getName] {*}$piece
            }
        }
    }
    dict for {name net} $touched {
        if {![dict exists $wires $name] && ![dict exists $pieces $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            continue
        }
        set paths {}
        if {[dict exists $wires $name]} {
            set paths [dict get $wires $name]
        }
        if {[dict exists $pieces $name]} {
            lappend paths {*}[dict get $pieces $name]
        }
        write_paths $net $paths
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1

    write_db $out/$design.odb
    write_def $out/$design.def
    write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v
}
