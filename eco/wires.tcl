# Stepping B: routed wires kept through a change

# Paths of a wire
# Each path is a list of steps, {path LAYER TYPE}, {point X Y}, {point X Y EXT},
# {via VIA}, {rect DX1 DY1 DX2 DY2} and {iterm ITERM}. A path that starts from
# a junction, a short or a virtual wire, and a non-default rule, would tie the
# paths together, so such a wire is refused and routed again whole.
proc wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[$decoder getRule] ne "NULL"} {
                error "a path with a non-default rule"
            }
            if {[llength $path] > 0} {
                lappend paths $path
            }
            set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend path [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend path [list point {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend path [list via [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend path [list via [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend path [list rect {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lappend path [list iterm [$decoder getITerm]]
        } else {
            error "opcode $op"
        }
    }
    if {[llength $path] > 0} {
        lappend paths $path
    }
    return $paths
}

proc write_paths {net paths} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        foreach step $path {
            set args [lrange $step 1 end]
            switch -- [lindex $step 0] {
                path {
                    $encoder newPath {*}$args
                }
                point {
                    $encoder addPoint {*}$args
                }
                via {
                    if {[string match *dbTechVia [lindex $args 0]]} {
                        $encoder addTechVia {*}$args
                    } else {
                        $encoder addVia {*}$args
                    }
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    $encoder addITerm {*}$args
                }
            }
        }
    }
    $encoder end
}

# Shapes of a path
# A shape is {kind layers x1 y1 x2 y2}: a segment on its centre line, a via
# at its origin on both its metal layers, or a patch. A patch may lie beside
# the point that it hangs from, so its box is stretched to that point.
proc path_shapes {path} {
    set shapes {}
    set layer NULL
    set last {}
    foreach step $path {
        switch -- [lindex $step 0] {
            path {
                set layer [lindex $step 1]
                set last {}
            }
            point {
                lassign $step - x y
                if {[llength $last] > 0} {
                    lassign $last lx ly
                    lappend shapes [list segment [list [$layer getName]] \
                        [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
                }
                set last [list $x $y]
            }
            via {
                set via [lindex $step 1]
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                lassign $last x y
                lappend shapes [list via [list [$bottom getName] [$top getName]] $x $y $x $y]
                set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
            }
            rect {
                lassign $step - dx1 dy1 dx2 dy2
                lassign $last x y
                lappend shapes [list patch [list [$layer getName]] \
                    [expr {min($x, $x + $dx1)}] [expr {min($y, $y + $dy1)}] \
                    [expr {max($x, $x + $dx2)}] [expr {max($y, $y + $dy2)}]]
            }
        }
    }
    return $shapes
}

proc pin_shapes {iterm} {
    set shapes {}
    foreach item [$iterm getGeometries] {
        lassign $item layer rect
        lappend shapes [list pin [list [$layer getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $shapes
}

# Where two shapes touch, as a box, or empty
proc contact {a b} {
    lassign $a - a_layers ax1 ay1 ax2 ay2
    lassign $b - b_layers bx1 by1 bx2 by2
    set x1 [expr {max($ax1, $bx1)}]
    set x2 [expr {min($ax2, $bx2)}]
    set y1 [expr {max($ay1, $by1)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$x1 > $x2 || $y1 > $y2} {
        return {}
    }
    foreach layer $a_layers {
        if {$layer in $b_layers} {
            return [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return {}
}

# A shape that joins nothing
# A segment whose contacts all lie at one point, or a via that touches
# other shapes on one of its layers only, carries no current. Patches are
# left out of the count, since they only fill the minimum area.
proc dangling {shape others pins} {
    foreach pin $pins {
        if {[llength [contact $shape $pin]] > 0} {
            return 0
        }
    }
    set ends [dict create]
    foreach other $others {
        if {[lindex $other 0] eq "patch"} {
            continue
        }
        set touch [contact $shape $other]
        if {[llength $touch] == 0} {
            continue
        }
        lassign $touch layer x1 y1 x2 y2
        if {[lindex $shape 0] eq "via"} {
            dict set ends $layer 1
        } else {
            dict set ends "$x1 $y1" 1
            dict set ends "$x2 $y2" 1
        }
    }
    return [expr {[dict size $ends] <= 1}]
}

proc root {array i} {
    upvar $array parent
    while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
    }
    return $i
}

proc touches {shape others} {
    foreach other $others {
        if {[llength [contact $shape $other]] > 0} {
            return 1
        }
    }
    return 0
}

# Separate groups of connected shapes and pins
proc groups {shapes pins} {
    set items [concat $shapes $pins]
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    set joined $count
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $items $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[llength [contact $a [lindex $items $j]]] == 0} {
                continue
            }
            set ri [root parent $i]
            set rj [root parent $j]
            if {$ri != $rj} {
                set parent($ri) $rj
                incr joined -1
            }
        }
    }
    return $joined
}

# Branches to pins that left a net
# The via on each pin that left is taken out, and then every shape that the
# cut leaves dangling, back to where the branch met the rest of the wire.
# Everything else stays where the base router put it. The result holds the
# kept paths and, for each pin that left, the removed paths that touch
# nothing kept, which can go over to the pin's new net. The cut fails rather
# than disconnect the net.
proc cut_branches {net paths left} {
    set shapes {}
    set owner {}
    set count [llength $paths]
    for {set i 0} {$i < $count} {incr i} {
        foreach shape [path_shapes [lindex $paths $i]] {
            lappend shapes $shape
            lappend owner $i
        }
    }
    set total [llength $shapes]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins {*}[pin_shapes $iterm]
    }

    # Vias on the pins that left
    set removed [dict create]
    set queue {}
    foreach iterm $left {
        foreach pin [pin_shapes $iterm] {
            for {set i 0} {$i < $total} {incr i} {
                set shape [lindex $shapes $i]
                if {[dict exists $removed $i] || [lindex $shape 0] eq "patch"
                    || [llength [contact $shape $pin]] == 0} {
                    continue
                }
                set on_kept_pin 0
                foreach other $pins {
                    if {[llength [contact $shape $other]] > 0} {
                        set on_kept_pin 1
                    }
                }
                if {!$on_kept_pin} {
                    dict set removed $i $iterm
                    lappend queue $i
                }
            }
        }
    }

    # Shapes left dangling
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set kept {}
        for {set i 0} {$i < $total} {incr i} {
            if {![dict exists $removed $i]} {
                lappend kept $i
            }
        }
        foreach i $kept {
            set shape [lindex $shapes $i]
            if {[lindex $shape 0] eq "patch"
                || [llength [contact $shape [lindex $shapes $current]]] == 0} {
                continue
            }
            set others {}
            foreach j $kept {
                if {$j != $i} {
                    lappend others [lindex $shapes $j]
                }
            }
            if {[dangling $shape $others $pins]} {
                dict set removed $i [dict get $removed $current]
                lappend queue $i
            }
        }
    }

    # Patches that touch nothing kept
    set kept_shapes {}
    for {set i 0} {$i < $total} {incr i} {
        if {![dict exists $removed $i] && [lindex $shapes $i 0] ne "patch"} {
            lappend kept_shapes [lindex $shapes $i]
        }
    }
    for {set i 0} {$i < $total} {incr i} {
        set shape [lindex $shapes $i]
        if {[lindex $shape 0] ne "patch" || [dict exists $removed $i]} {
            continue
        }
        set touches 0
        foreach other $kept_shapes {
            if {[llength [contact $shape $other]] > 0} {
                set touches 1
                break
            }
        }
        if {$touches} {
            continue
        }
        set from {}
        dict for {j iterm} $removed {
            if {[llength [contact $shape [lindex $shapes $j]]] > 0} {
                set from $iterm
            }
        }
        dict set removed $i $from
    }

    # Whole paths only
    set dropped [dict create]
    dict for {i iterm} $removed {
        dict set dropped [lindex $owner $i] 1
    }
    for {set i 0} {$i < $total} {incr i} {
        if {[dict exists $dropped [lindex $owner $i]] && ![dict exists $removed $i]} {
            error "a path holds kept and removed shapes"
        }
    }
    set kept_paths {}
    set kept_shapes {}
    for {set i 0} {$i < $count} {incr i} {
        if {![dict exists $dropped $i]} {
            lappend kept_paths [lindex $paths $i]
        }
    }
    for {set i 0} {$i < $total} {incr i} {
        if {![dict exists $removed $i]} {
            lappend kept_shapes [lindex $shapes $i]
        }
    }
    set before [groups $shapes $pins]
    set after [groups $kept_shapes $pins]
    if {$after > $before} {
        error "the cut leaves $after separate groups, against $before"
    }

    # Pieces free of the kept wire
    # The via on each pin that left goes over to the pin's new net when it
    # touches nothing kept. The piece then grows along the removed shapes of
    # its own branch, as long as they touch nothing kept and nothing removed
    # for another pin, so that no piece can short to this net or to another
    # piece. The rest of what was removed is dropped.
    set taken [dict create]
    dict for {i from} $removed {
        set shape [lindex $shapes $i]
        if {[lindex $shape 0] ne "via" || [touches $shape $kept_shapes]} {
            continue
        }
        foreach pin [pin_shapes $from] {
            if {[llength [contact $shape $pin]] > 0} {
                dict set taken $i $from
            }
        }
    }
    set pieces [dict create]
    foreach iterm $left {
        set piece {}
        dict for {i from} $taken {
            if {$from eq $iterm} {
                lappend piece $i
            }
        }
        set queue $piece
        while {[llength $queue] > 0} {
            set queue [lassign $queue current]
            dict for {i from} $removed {
                if {$from ne $iterm || $i in $piece
                    || [llength [contact [lindex $shapes $current] [lindex $shapes $i]]] == 0} {
                    continue
                }
                set shape [lindex $shapes $i]
                set others {}
                dict for {j other} $removed {
                    if {$other ne $iterm} {
                        lappend others [lindex $shapes $j]
                    }
                }
                if {![touches $shape $kept_shapes] && ![touches $shape $others]} {
                    lappend piece $i
                    lappend queue $i
                }
            }
        }
        set moved {}
        foreach path [lsort -integer -unique [lmap i $piece {lindex $owner $i}]] {
            set whole 1
            for {set i 0} {$i < $total} {incr i} {
                if {[lindex $owner $i] == $path && $i ni $piece} {
                    set whole 0
                }
            }
            if {$whole} {
                lappend moved [lindex $paths $path]
            }
        }
        dict set pieces $iterm $moved
    }
    return [list $kept_paths $pieces [expr {$count - [llength $kept_paths]}]]
}
