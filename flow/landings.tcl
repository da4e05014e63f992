# Spare landings
# Every free pin of a spare gets its VIA12 and a short M2 landing, so that a
# metal-only change can take the landing over and leave M1 and the vias
# below it as they are. Inputs land on their cluster's tie net and each
# output on a net of its own. Sourced by the route stage ahead of detailed
# routing, which then calls landings_join.
source [file dirname [info script]]/landing_wires.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]

# The landing is the via's M2 enclosure stretched to the layer's minimum area
set landing_half_length 21
set landing_half_width [expr {[$m2 getWidth] / 2}]
set enclosure_half_x 9
set enclosure_half_y 11

# Two landings nearer than this in x stand two M2 tracks apart, which keeps
# every pair clear of M2's end-of-line rule whatever nets they end up on.
set stagger_reach 100
set stagger_tracks 2

set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set m2_pitch [expr {[lindex $m2_tracks 2] - [lindex $m2_tracks 1]}]

proc tracks_between {y1 y2} {
    set found {}
    foreach y $::m2_tracks {
        if {$y > $y2} {
            break
        }
        if {$y >= $y1} {
            lappend found $y
        }
    }
    return $found
}

# Via sites on a pin: M2 tracks across an M1 bar that holds the via's M1
# enclosure
proc pin_sites {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set sites {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $::m1} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            if {[$rect dx] < 2 * $::enclosure_half_x} {
                continue
            }
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            foreach y [tracks_between [expr {[$rect yMin] + $::enclosure_half_y}] \
                           [expr {[$rect yMax] - $::enclosure_half_y}]] {
                if {[site_clear $x $y]} {
                    lappend sites [list $x $y]
                }
            }
        }
    }
    return $sites
}

# M2 of other cells
# Some cells bring pins up to M2 (the scan flops). A site whose patch would
# come within the end-to-end space of such a shape along its track is not
# taken. Shapes are kept in 2 um buckets.
set keep_out_x [expr {$landing_half_length + 31}]
set keep_out_y [expr {$landing_half_width + 12}]
set m2_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set rects {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m2} {
                        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m2} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $rects] > 0} {
            dict set m2_masters [$master getName] $rects
        }
    }
}
set m2_shapes [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $m2_masters $name]} {
        continue
    }
    set transform [$inst getTransform]
    foreach box [dict get $m2_masters $name] {
        set rect [odb::Rect]
        $rect init {*}$box
        $transform apply $rect
        set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        for {set bx [expr {[$rect xMin] / 2000}]} {$bx <= [$rect xMax] / 2000} {incr bx} {
            for {set by [expr {[$rect yMin] / 2000}]} {$by <= [$rect yMax] / 2000} {incr by} {
                dict lappend m2_shapes "$bx,$by" $shape
            }
        }
    }
}
proc site_clear {x y} {
    set x1 [expr {$x - $::keep_out_x}]
    set x2 [expr {$x + $::keep_out_x}]
    set y1 [expr {$y - $::keep_out_y}]
    set y2 [expr {$y + $::keep_out_y}]
    set keys {}
    foreach bx [lsort -unique [list [expr {$x1 / 2000}] [expr {$x2 / 2000}]]] {
        foreach by [lsort -unique [list [expr {$y1 / 2000}] [expr {$y2 / 2000}]]] {
            lappend keys "$bx,$by"
        }
    }
    foreach key $keys {
        if {![dict exists $::m2_shapes $key]} {
            continue
        }
        foreach shape [dict get $::m2_shapes $key] {
            lassign $shape sx1 sy1 sx2 sy2
            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                return 0
            }
        }
    }
    return 1
}

# Pins to land
# A spare's input on its tie net, and an output that drives nothing. Scan
# pins and the flop's output, which the chains use, are routed as usual, and
# so is a pin that the cell brings up to M2 itself (the flop's D).
set requests [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster] || [string match *_tie [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match ${cluster}_tie* [$net getName]] || $pin eq "SI"} {
                continue
            }
        } elseif {$net ne "NULL"} {
            continue
        }
        set on_m2 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m2} {
                    set on_m2 1
                }
            }
        }
        if {$on_m2} {
            continue
        }
        set sites [pin_sites $iterm]
        if {[llength $sites] == 0} {
            error "landings: no via site on [$inst getName]/$pin"
        }
        dict lappend requests $cluster [list $iterm $sites]
    }
}

# Stagger
# Pins are taken west to east in each cluster, and each takes a site that
# keeps its distance from the landings before it, going back to an earlier
# pin's next site where none is left. A cluster that the search cannot
# settle within its budget takes, pin by pin, the site farthest from the
# landings before it, and every pin left too close is counted.
proc clearance {site placed} {
    lassign $site x y
    set tracks 1000000
    foreach other $placed {
        lassign $other ox oy
        if {abs($x - $ox) < $::stagger_reach} {
            set tracks [expr {min($tracks, abs($y - $oy) / $::m2_pitch)}]
        }
    }
    return $tracks
}

proc stagger {list index placed} {
    if {$index == [llength $list]} {
        return $placed
    }
    if {[incr ::stagger_steps] > 200000} {
        return -code error "budget"
    }
    foreach site [lindex $list $index 1] {
        if {[clearance $site $placed] >= $::stagger_tracks} {
            set found [stagger $list [expr {$index + 1}] [concat $placed [list $site]]]
            if {[llength $found] > 0} {
                return $found
            }
        }
    }
    return {}
}

set landings {}
set crowded 0
dict for {cluster list} $requests {
    set list [lsort -integer -index {1 0 0} $list]
    set stagger_steps 0
    if {[catch {stagger $list 0 {}} placed] || [llength $placed] == 0} {
        set placed {}
        foreach request $list {
            set best {}
            set best_clearance -1
            foreach site [lindex $request 1] {
                set tracks [clearance $site $placed]
                if {$tracks > $best_clearance} {
                    set best $site
                    set best_clearance $tracks
                }
            }
            lappend placed $best
        }
    }
    foreach request $list site $placed {
        set iterm [lindex $request 0]
        set tracks [clearance $site [lsearch -all -inline -exact -not $placed $site]]
        if {$tracks < $stagger_tracks} {
            incr crowded
            puts "landings: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] only $tracks tracks from a neighbour"
        }
        lappend landings [list $iterm {*}$site]
    }
}

proc draw_landing {encoder x y} {
    $encoder newPath $::m1 FIXED
    $encoder addPoint $x $y
    $encoder addTechVia $::via12
    $encoder addRect -$::landing_half_length -$::landing_half_width $::landing_half_length $::landing_half_width
}

# Outputs
# Each output gets a net of its own, named after the pin, and its landing as
# the wire. Landings are fixed wire, since the router takes a routed wire of
# a net with one pin away where it is in the way.
set outputs 0
set inputs {}
foreach landing $landings {
    lassign $landing iterm x y
    if {[$iterm getNet] ne "NULL"} {
        lappend inputs $landing
        continue
    }
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
    $net setSigType SIGNAL
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    $net setDoNotTouch 1
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    draw_landing $encoder $x $y
    $encoder end
    incr outputs
}

# Inputs
# For detailed routing each tied input leaves its tie net, and a port of the
# tie net on the landing's M2 patch stands in for it, so the router reaches
# the landing from M2 up and cannot land elsewhere on the pin. landings_join
# puts the inputs back and draws their vias.
global_route -start_incremental
set landing_ports {}
set index 0
foreach landing $inputs {
    lassign $landing iterm x y
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
    set port [odb::dbBTerm_create $net "landing_[incr index]"]
    $port setIoType OUTPUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m2 [expr {$x - $landing_half_length}] [expr {$y - $landing_half_width}] \
        [expr {$x + $landing_half_length}] [expr {$y + $landing_half_width}]
    $pin setPlacementStatus FIRM
    lappend landing_ports [list $port $iterm $net $x $y]
}
global_route -end_incremental
foreach entry $landing_ports {
    [lindex $entry 2] setDoNotTouch 1
}
puts "landings: [llength $landings] pins of [dict size $requests] clusters, $outputs outputs, $crowded crowded"

proc landings_join {} {
    set nets [dict create]
    set landings [dict create]
    foreach entry $::landing_ports {
        lassign $entry port iterm net x y
        $net setDoNotTouch 0
        odb::dbBTerm_destroy $port
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
        set patch [list [expr {$x - $::landing_half_length}] [expr {$y - $::landing_half_width}] \
            [expr {$x + $::landing_half_length}] [expr {$y + $::landing_half_width}]]
        dict set nets [$net getName] $net
        dict lappend landings [$net getName] [list $x $y $patch $patch]
    }
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL"} {
            error "landings: $name was not routed"
        }
        join_landings $net [dict get $landings $name] FIXED
        $net setDoNotTouch 1
    }
    puts "landings: [llength $::landing_ports] inputs back on [dict size $nets] tie nets"
}
