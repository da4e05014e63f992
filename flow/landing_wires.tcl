# Landings drawn into routed nets

# Paths of a wire
# Each path is a list of steps, {path LAYER TYPE}, {point X Y}, {point X Y EXT},
# {via VIA}, {rect DX1 DY1 DX2 DY2} and {iterm ITERM}. A wire with a
# non-default rule is refused.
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

# Bare ends pulled onto the via
# A wire that ends on a port but beside the via, with no via or other path at
# that end, would leave a stub once the port is gone, so the end moves along
# its track onto the via.
proc m2_vertices {paths} {
    set vertices {}
    foreach path $paths {
        set layer ""
        set last {}
        foreach step $path {
            switch -- [lindex $step 0] {
                path {
                    set layer [[lindex $step 1] getName]
                }
                point {
                    set last [lrange $step 1 2]
                    if {$layer eq "M2"} {
                        lappend vertices $last
                    }
                }
                via {
                    set via [lindex $step 1]
                    set bottom [[$via getBottomLayer] getName]
                    set top [[$via getTopLayer] getName]
                    if {"M2" in [list $bottom $top]} {
                        lappend vertices $last
                    }
                    set layer [expr {$layer eq $bottom ? $top : $bottom}]
                }
            }
        }
    }
    return $vertices
}

proc pull_ends {paths landings} {
    set count [dict create]
    foreach vertex [m2_vertices $paths] {
        dict incr count $vertex
    }
    set pulled {}
    foreach path $paths {
        set layer [[lindex $path 0 1] getName]
        set points {}
        for {set i 0} {$i < [llength $path]} {incr i} {
            if {[lindex $path $i 0] eq "point"} {
                lappend points $i
            }
        }
        if {$layer eq "M2" && [llength $points] >= 2} {
            foreach {end next} [list [lindex $points 0] [lindex $points 1] [lindex $points end] [lindex $points end-1]] {
                lassign [lindex $path $end] - ex ey
                lassign [lindex $path $next] - nx ny
                set before [lindex $path [expr {$end - 1}] 0]
                set after [lindex $path [expr {$end + 1}] 0]
                if {$before eq "via" || $after eq "via" || $after eq "rect" || [dict get $count [list $ex $ey]] > 1 || $ny != $ey} {
                    continue
                }
                foreach landing $landings {
                    lassign $landing x y patch box
                    lassign $box x1 y1 x2 y2
                    if {$y == $ey && $ex != $x && $ex >= $x1 && $ex <= $x2} {
                        lset path $end [expr {$x == $nx ? "drop" : [list point $x $y]}]
                        break
                    }
                }
            }
            set path [lsearch -all -inline -exact -not $path drop]
            if {[llength [lsearch -all -index 0 $path point]] < 2 && [lsearch -index 0 $path via] < 0} {
                continue
            }
        }
        lappend pulled $path
    }
    return $pulled
}

# Landings joined to the router's wire
# Each landing is {X Y PATCH BOX}: its via goes on the pin, with the M2 patch
# if one is given, as a path of the given wire type. The router may end its wire anywhere on the port (BOX)
# that stood in for the pin, and the router's own wire check joins shapes
# only at path points. So an M2 segment that runs across the via is split
# there, and where none does, a short M2 wire runs from the nearest path
# point on the port to the via.
proc join_landings {net landings {type ROUTED}} {
    set paths [pull_ends [wire_paths [$net getWire]] $landings]
    set split {}
    foreach path $paths {
        set layer ""
        set last {}
        set steps {}
        foreach step $path {
            switch -- [lindex $step 0] {
                path {
                    set layer [[lindex $step 1] getName]
                    set last {}
                }
                via {
                    set via [lindex $step 1]
                    set bottom [[$via getBottomLayer] getName]
                    set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                }
                point {
                    lassign $step - px py
                    if {$layer eq "M2" && [llength $last] == 2 && [lindex $last 1] == $py} {
                        set inside {}
                        foreach landing $landings {
                            lassign $landing x y
                            if {$y == $py && $x > min($px, [lindex $last 0]) && $x < max($px, [lindex $last 0])} {
                                lappend inside $x
                            }
                        }
                        set inside [lsort -integer -unique $inside]
                        if {$px < [lindex $last 0]} {
                            set inside [lreverse $inside]
                        }
                        foreach x $inside {
                            lappend steps [list point $x $py]
                        }
                    }
                    set last [list $px $py]
                }
            }
            lappend steps $step
        }
        lappend split $steps
    }

    # Ports of one net may overlap, and the router then reaches one through
    # the other, so the other landings count as points to join to as well.
    set vertices [m2_vertices $split]
    set tech [ord::get_db_tech]
    foreach landing $landings {
        lassign $landing x y patch box
        set via_path [list [list path [$tech findLayer M1] $type] [list point $x $y] [list via [$tech findVia VIA12]]]
        if {[llength $patch] == 4} {
            lassign $patch px1 py1 px2 py2
            lappend via_path [list rect [expr {$px1 - $x}] [expr {$py1 - $y}] [expr {$px2 - $x}] [expr {$py2 - $y}]]
        }
        lappend split $via_path
        if {[list $x $y] in $vertices} {
            continue
        }
        set candidates $vertices
        foreach other $landings {
            if {[lrange $other 0 1] ne [list $x $y]} {
                lappend candidates [lrange $other 0 1]
            }
        }
        lassign $box x1 y1 x2 y2
        set nearest {}
        foreach vertex $candidates {
            lassign $vertex vx vy
            if {$vy == $y && $vx >= $x1 && $vx <= $x2
                && ([llength $nearest] == 0 || abs($vx - $x) < abs($nearest - $x))} {
                set nearest $vx
            }
        }
        if {[llength $nearest] == 0} {
            set near {}
            foreach vertex $candidates {
                if {abs([lindex $vertex 0] - $x) < 400 && abs([lindex $vertex 1] - $y) < 400} {
                    lappend near $vertex
                }
            }
            error "no wire of [$net getName] reaches the landing at $x $y (port $box, points near: $near)"
        }
        lappend split [list [list path [$tech findLayer M2] $type] [list point $nearest $y] [list point $x $y]]
    }
    odb::dbWire_destroy [$net getWire]
    write_paths $net $split
}
