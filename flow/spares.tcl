# Spare cell clusters
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# One gate set gives a stepping-B patch its logic, a mux (AO22 with an
# inverter) and buffers. A cluster holds one scan flop, which the stitch
# step puts on a chain, and one tie cell for every input.
set gate_set {
    NAND2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR4xp25_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
set strong_set {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set flop_master $scan_master
set tie_master TIELOx1_ASAP7_75t_R
proc master_area {name} {
    global db dbu
    set master [$db findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
}

# Rows as sample points
# A point every 2 um along every fourth row is enough to place clusters,
# which then cover within 17 um, leaving 3 um for the points in between.
# The coverage check samples every row at a finer step.
set sample_step 2.0
set cover_reach [expr {$spare_reach - 3.0}]
set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [$box dy]) % 4 != 0} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    for {set x $x1} {$x <= $x2} {set x [expr {$x + $sample_step}]} {
        lappend points [list $x $y]
    }
    lappend points [list $x2 $y]
}
puts "spares: [llength $points] sample points"

# Points near a position, by a coarse bucket grid
set bucket 20.0
set buckets [dict create]
set index 0
foreach point $points {
    lassign $point x y
    dict lappend buckets "[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]" $index
    incr index
}
proc points_near {x y reach} {
    global buckets bucket points
    set near {}
    set span [expr {int(ceil($reach / $bucket))}]
    set bx [expr {int($x / $bucket)}]
    set by [expr {int($y / $bucket)}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {![dict exists $buckets "$i,$j"]} {
                continue
            }
            foreach k [dict get $buckets "$i,$j"] {
                lassign [lindex $points $k] px py
                if {hypot($px - $x, $py - $y) <= $reach} {
                    lappend near $k
                }
            }
        }
    }
    return $near
}

set covered [dict create]
set centres {}
proc add_centre {x y} {
    global centres covered cover_reach
    lappend centres [list $x $y]
    foreach k [points_near $x $y $cover_reach] {
        dict set covered $k 1
    }
}

# Walker channels
# A column of clusters runs down the middle of each channel between a pair
# of chain strips, since the grid elsewhere cannot reach into them.
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
}
set strips [lsort -integer -index 0 $strips]
set column_step [expr {2 * sqrt($cover_reach ** 2 - ($chain_channel / 2.0) ** 2)}]
foreach {west east} $strips {
    if {[lindex $west 4] ni {MY R180} || [lindex $east 4] ni {R0 MX}} {
        error "chain strips are not in mirrored pairs"
    }
    set x [expr {([lindex $west 2] + [lindex $east 0]) / 2.0 / $dbu}]
    set y1 [expr {[lindex $west 1] / double($dbu)}]
    set y2 [expr {[lindex $west 3] / double($dbu)}]
    set count [expr {int(ceil(($y2 - $y1) / $column_step))}]
    for {set i 0} {$i < $count} {incr i} {
        add_centre $x [expr {$y1 + ($i + 0.5) * ($y2 - $y1) / $count}]
    }
}
puts "spares: [llength $centres] clusters in the walker channels"

# Age matrix
# Two clusters flank the age matrix's region, so that a change on the chain
# loop finds strong buffers at both the arbiters and the age matrix. These
# and the channel clusters hold the strong set besides the gate sets.
set age_region [$block findRegion age_matrix]
if {$age_region eq "NULL"} {
    error "no age matrix region"
}
set age_box [lindex [$age_region getBoundaries] 0]
set age_y [expr {([$age_box yMin] + [$age_box yMax]) / 2.0 / $dbu}]
add_centre [expr {[$age_box xMin] / double($dbu) - 3.0}] $age_y
add_centre [expr {[$age_box xMax] / double($dbu) + 3.0}] $age_y
set strong_clusters [llength $centres]

# Other regions
# Each further cluster goes where it covers most of the points still
# uncovered, which fills the legs and the short channels region by region.
proc cover_remaining {} {
    global points covered
    while {[dict size $covered] < [llength $points]} {
        set best_gain 0
        set best_point {}
        set index 0
        foreach point $points {
            if {![dict exists $covered $index]} {
                lassign $point x y
                set gain 0
                foreach k [points_near $x $y $::cover_reach] {
                    if {![dict exists $covered $k]} {
                        incr gain
                    }
                }
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best_point $point
                }
            }
            incr index
        }
        add_centre {*}$best_point
    }
}
cover_remaining
puts "spares: [llength $centres] clusters in all"

# Gate sets per cluster
# The share is taken of the cells before timing repair, with room for the
# buffers and sizing that repair adds afterwards.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    }
}
set set_area 0.0
foreach name $gate_set {
    set set_area [expr {$set_area + [master_area $name]}]
}
set fixed_area [expr {[master_area $flop_master] + [master_area $tie_master]}]
set target_area [expr {1.3 * $spare_share_min * $cell_area}]
set sets [expr {max(1, int(ceil(($target_area / [llength $centres] - $fixed_area) / $set_area)))}]
puts [format "spares: %d gate sets a cluster, %.1f um2 of %.1f um2 of cells" \
    $sets [expr {[llength $centres] * ($fixed_area + $sets * $set_area)}] $cell_area]

# Clusters
# Spare gates are dont_touch so that repair leaves them alone. The flop is
# left free, because the clock tree builder refuses dont_touch sinks. It sits
# on the core clock, the net that clocks most flops directly.
set clock_loads [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict incr clock_loads [$net getName]
        }
    }
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_loads] 0]]
puts "spares: flops clocked by [$clock_net getName]"
set scan_enable [$block findNet scan_en]
proc make_cluster {cluster x y} {
    global block db dbu tie_master gate_set strong_set strong_clusters sets flop_master clock_net scan_enable
    set prefix [format "spare_%03d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set cluster_sets [lrepeat $sets $gate_set]
    if {$cluster < $strong_clusters} {
        lappend cluster_sets $strong_set
    }
    set s 0
    foreach cluster_set $cluster_sets {
        set gate 0
        foreach name $cluster_set {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${s}_[incr gate]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
        incr s
    }
    set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    lappend members $flop

    # A cluster inside a placement region joins that region's group, since
    # legalisation keeps other cells out of it.
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                set group [lindex [$region getGroups] 0]
                foreach inst $members {
                    $group addInst $inst
                }
            }
        }
    }

    # Members side by side on the centre's row, legalised later
    set row_width 0
    foreach inst $members {
        set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
    }
    set position [expr {round($x * $dbu - $row_width / 2.0)}]
    foreach inst $members {
        $inst setLocation $position [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set position [expr {$position + [[$inst getMaster] getWidth]}]
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
    }
}
set cluster 0
foreach centre $centres {
    make_cluster $cluster {*}$centre
    incr cluster
}

# Legalise and lock
# The clusters are legalised with the rest and then locked, so that repair's
# placement cannot carry them out of reach. Where legalisation moved a
# cluster too far, the points it left are covered by further clusters.
proc legal_centres {} {
    global block dbu
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
            set box [$inst getBBox]
            dict lappend members $index [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set legal {}
    dict for {index points} $members {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend legal [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    return $legal
}
for {set round 0} {$round < 4} {incr round} {
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set covered [dict create]
    foreach centre [legal_centres] {
        foreach k [points_near {*}$centre [expr {$spare_reach - 1.5}]] {
            dict set covered $k 1
        }
    }
    set missing [expr {[llength $points] - [dict size $covered]}]
    puts "spares: round $round, $missing sample points out of reach"
    if {$missing == 0} {
        break
    }
    set first [llength $centres]
    cover_remaining
    foreach centre [lrange $centres $first end] {
        make_cluster $cluster {*}$centre
        incr cluster
    }
}
if {$missing > 0} {
    error "spare clusters leave rows beyond reach after legalisation"
}
puts "spares: $cluster clusters placed"

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
