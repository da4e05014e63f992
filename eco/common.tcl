# Stepping B: database, spare and routing procedures shared by the changes
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/wires.tcl

# A trial takes the placed base with its clock tree, makes the change and
# times it on placement estimates. A real change takes the routed base and
# routes the changed nets.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) ne "0"}]

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set eco_mend_routes 1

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
# its output drives nothing but its own landing. A spare flop stays on its scan chain, so for it only D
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
            if {[$iterm isOutputSignal] && $net ne "NULL"
                && ([$net getName] ne "[$inst getName]_[[$iterm getMTerm] getName]" || [llength [$net getITerms]] != 1)} {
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

# Base vias
# The VIA12s on every pin of a net that an edit touches are read before the
# edit, since a pin that changes nets takes its via along.
proc keep_vias {net} {
    set name [$net getName]
    if {[dict exists $::read_nets $name]} {
        return
    }
    dict set ::read_nets $name 1
    if {[catch {pin_vias $net} vias]} {
        puts "eco: the vias of $name cannot be read: $vias"
        return
    }
    foreach via $vias {
        dict lappend ::pin_vias [lindex $via 0] [lrange $via 1 end]
    }
}
set read_nets [dict create]
set pin_vias [dict create]

# Pin onto another net
# dont_touch on the spare and on the nets is lifted for the edit alone.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    foreach side [list $old $net] {
        if {$side ne "NULL"} {
            keep_vias $side
        }
    }
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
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
}

# Spare count, then routing or the trial's timing
proc finish_change {} {
    global used touched block out design trial platform_dir clock_estimate_layer tap_master fill_cells eco_mend_routes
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

    # Landing ports
    # A changed net is routed anew from M2 up. Each of its pins that holds a
    # base VIA12 leaves the net for the route, and a port on the via's M2
    # stands in for it, so that the router never lands on M1. Afterwards the
    # pins go back and the vias are drawn where they were. A spare's own
    # output net that lost its pin goes.
    set ports {}
    set index 0
    dict for {name net} $touched {
        if {[llength [$net getITerms]] == 0} {
            puts "eco: remove $name, which has no pins left"
            dict unset touched $name
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![dict exists $::pin_vias $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            set inst_held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $inst_held
            foreach via [dict get $::pin_vias $iterm] {
                lassign $via x y patch
                set box $patch
                set port [odb::dbBTerm_create $net "eco_landing_[incr index]"]
                $port setIoType INPUT
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$::tech findLayer M2] {*}$box
                $pin setPlacementStatus FIRM
                lappend ports [list $port $iterm $net $x $y $patch $box]
            }
        }
        $net setDoNotTouch $held
    }
    puts "eco: [llength $ports] landing ports on [dict size $touched] nets"
    global_route -end_incremental

    # Only the changed nets are routed
    # The router may move a routed wire to make way even on a dont_touch net,
    # but not a fixed one, so every other net's wire is fixed for the route
    # and set back to routed after it.
    set held_nets {}
    set fixed 0
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL" && ![catch {wire_paths [$net getWire]} paths]} {
                set paths [lmap path $paths {lset path 0 2 FIXED}]
                odb::dbWire_destroy [$net getWire]
                write_paths $net $paths
                incr fixed
            }
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend held_nets $net
            }
        }
    }
    puts "eco: $fixed wires fixed"

    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1
    foreach net $held_nets {
        $net setDoNotTouch 0
    }


    # Pins and vias back
    set landings [dict create]
    foreach entry $ports {
        lassign $entry port iterm net x y patch box
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbBTerm_destroy $port
        if {[$iterm getNet] eq "NULL"} {
            set inst [$iterm getInst]
            set inst_held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $inst_held
        }
        $net setDoNotTouch $held
        dict lappend landings [$net getName] [list $x $y $patch $box]
    }
    dict for {name list} $landings {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "eco: $name was not routed"
        }
        join_landings $net $list FIXED
    }

    # The vias back can leave a line end that the router did not see, where
    # its wire reached a port from another side than the base's. Further
    # routes mend the changed nets around the fixed vias. Each goes on from
    # the wires that the last one left, and one was not always enough.
    detailed_route -check_only -output_drc $out/drc_landings.rpt
    set report [open $out/drc_landings.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $markers router violations with the vias back"
    for {set round 1} {$markers > 0 && $round <= $eco_mend_routes} {incr round} {
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc_mended.rpt -verbose 1
        detailed_route -check_only -output_drc $out/drc_landings.rpt
        set report [open $out/drc_landings.rpt]
        set markers [regexp -all -line {^violation type} [read $report]]
        close $report
        puts "eco: $markers router violations after mending route $round"
    }

    # Nets still at a marker
    # Where markers stay between two changed nets, their wires were laid in
    # the same route, and each kept clear of the other's port but not of the
    # other's new vias. One changed net of each marker, the first named and
    # then the last, is routed once more alone, from ports on its landings,
    # with every other wire fixed. Last, every net at a marker is routed
    # again, base nets too, each from ports on its own VIA12s, since a spare's
    # landing can stand boxed in by base wires on three sides.
    for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
        set report [open $out/drc_landings.rpt]
        set text [read $report]
        close $report
        set again [dict create]
        foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
            set changed {}
            set others {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
                set net [$block findNet $name]
                if {[dict exists $touched $name]} {
                    lappend changed $name
                } elseif {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    lappend others $name
                }
            }
            if {[llength $changed] > 0 && $round < 3} {
                set name [lindex $changed [expr {$round == 1 ? 0 : "end"}]]
                dict set again $name [dict get $touched $name]
            }
            if {$round == 3} {
                foreach name [concat $changed $others] {
                    dict set again $name [$block findNet $name]
                }
            }
        }
        dict for {name net} $again {
            keep_vias $net
        }
        if {[dict size $again] == 0} {
            break
        }
        foreach net [$block getNets] {
            if {![dict exists $again [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"
                && ![catch {wire_paths [$net getWire]} paths]} {
                set paths [lmap path $paths {lset path 0 2 FIXED}]
                odb::dbWire_destroy [$net getWire]
                write_paths $net $paths
            }
        }
        set ports {}
        dict for {name net} $again {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                if {![dict exists $::pin_vias $iterm]} {
                    continue
                }
                set inst [$iterm getInst]
                set inst_held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $inst setDoNotTouch $inst_held
                foreach via [dict get $::pin_vias $iterm] {
                    lassign $via x y patch
                    set port [odb::dbBTerm_create $net "eco_landing_[incr index]"]
                    $port setIoType INPUT
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin [$::tech findLayer M2] {*}$patch
                    $pin setPlacementStatus FIRM
                    lappend ports [list $port $iterm $net $x $y $patch]
                }
            }
            $net setDoNotTouch $held
        }
        puts "eco: [join [dict keys $again] {, }] routed again alone"
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc_alone.rpt -verbose 1
        set landings [dict create]
        foreach entry $ports {
            lassign $entry port iterm net x y patch
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            odb::dbBTerm_destroy $port
            if {[$iterm getNet] eq "NULL"} {
                set inst [$iterm getInst]
                set inst_held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm connect $net
                $inst setDoNotTouch $inst_held
            }
            $net setDoNotTouch $held
            dict lappend landings [$net getName] [list $x $y $patch $patch]
        }
        dict for {name list} $landings {
            join_landings [$block findNet $name] $list FIXED
        }
        detailed_route -check_only -output_drc $out/drc_landings.rpt
        set report [open $out/drc_landings.rpt]
        set markers [regexp -all -line {^violation type} [read $report]]
        close $report
        puts "eco: $markers router violations after routing those nets alone"
    }

    # Every wire back to routed
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![catch {wire_paths [$net getWire]} paths]} {
            set paths [lmap path $paths {lset path 0 2 ROUTED}]
            odb::dbWire_destroy [$net getWire]
            write_paths $net $paths
        }
    }
    if {$markers > 0} {
        write_def $out/failed.def
        error "eco: the change leaves $markers router violations, see failed.def"
    }

    write_db $out/$design.odb
    write_def $out/$design.def
    write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v
}
