# Stepping B: base vias on the pins of changed nets
source [file dirname [info script]]/../flow/landing_wires.tcl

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

# VIA12s on a net's own pins
# Each is {ITERM X Y PATCH}. PATCH is the net's M2 on the via's track that
# joins the via's enclosure, within two M3 pitches of it and 18 nm short of
# the enclosure of the net's next VIA12 on that track, as one box: it keeps
# the line ends that the base drew beside the via when the via is drawn
# again with a new wire. A run of the base's M2 that went on to another via
# of the net is kept up to that via too, since cutting it at this via's
# enclosure left a line end beside another net's wire end, which no route
# could mend. A spare's landing keeps its own patch alone.
proc pin_vias {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set vias {}
    set rects {}
    foreach path [wire_paths $wire] {
        foreach shape [path_shapes $path] {
            lassign $shape kind layers x1 y1 x2 y2
            if {$kind eq "via" && $layers eq {M1 M2}} {
                lappend vias [list $x1 $y1]
            }
            if {"M2" ni $layers} {
                continue
            }
            switch -- $kind {
                via {
                    lappend rects [list [expr {$x1 - 14}] [expr {$y1 - 9}] [expr {$x1 + 14}] [expr {$y1 + 9}]]
                }
                segment {
                    lappend rects [list [expr {$x1 - 9}] [expr {$y1 - 9}] [expr {$x2 + 9}] [expr {$y2 + 9}]]
                }
                patch {
                    lappend rects [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set found {}
    foreach via $vias {
        lassign $via x y
        set box [list [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
        set landing [list [expr {$x - 21}] [expr {$y - 9}] [expr {$x + 21}] [expr {$y + 9}]]
        set grown [expr {$landing ni $rects}]
        if {!$grown} {
            set box $landing
        }
        while {$grown} {
            set grown 0
            foreach rect $rects {
                lassign $rect rx1 ry1 rx2 ry2
                lassign $box bx1 by1 bx2 by2
                if {$ry1 != $by1 || $ry2 != $by2 || $rx1 > $bx2 || $rx2 < $bx1} {
                    continue
                }
                set west [expr {$x - 72}]
                set east [expr {$x + 72}]
                foreach point $vias {
                    lassign $point ox oy
                    if {$oy != $y || $ox == $x || $ox + 14 < $rx1 || $ox - 14 > $rx2} {
                        continue
                    }
                    if {$ox < $x} {
                        set west [expr {max($west, min($x - 14, $ox + 32))}]
                    } else {
                        set east [expr {min($east, max($x + 14, $ox - 32))}]
                    }
                }
                set nx1 [expr {max($west, min($bx1, $rx1))}]
                set nx2 [expr {min($east, max($bx2, $rx2))}]
                if {$nx1 < $bx1 || $nx2 > $bx2} {
                    set box [list $nx1 $by1 $nx2 $by2]
                    set grown 1
                }
            }
        }
        foreach iterm [$net getITerms] {
            foreach item [$iterm getGeometries] {
                lassign $item layer rect
                if {[$layer getName] eq "M1" && [$rect xMin] <= $x && $x <= [$rect xMax]
                    && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    lappend found [list $iterm $x $y $box]
                }
            }
        }
    }
    return [lsort -unique $found]
}
