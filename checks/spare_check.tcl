# Spare coverage, spare share and SLVT share of the placed design (OpenROAD, placed DEF)
source [file dirname [info script]]/../flow/settings.tcl

# Targets
set reach 20.0
set spare_share_limit 2.0
set slvt_share_limit 35.0
set sample_step 0.5

set failures 0
proc verdict {item passed figure} {
    global failures
    puts [format "%-4s %-50s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]
    if {!$passed} {
        incr failures
    }
}

if {[catch {
    read_kit_lefs
    read_def $::env(PLACED_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Clusters
    # A cluster is every cell named spare_N_*, and its centre is the mean of
    # their centres.
    set cell_area 0.0
    set spare_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            set spare_area [expr {$spare_area + $area}]
            lassign [$inst getLocation] x y
            dict lappend members $cluster [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
                [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
        }
    }
    set centres {}
    if {[info exists members]} {
        dict for {cluster points} $members {
            set sx 0.0
            set sy 0.0
            foreach point $points {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }

    # Coverage
    # Every row is walked along its centre line in steps of 0.5 um, and each
    # point needs a centre within reach. Rows are 0.27 um tall, so the line
    # stands for the whole row to within 0.14 um, which the limit absorbs.
    set bucket 20.0
    set grid [dict create]
    foreach centre $centres {
        lassign $centre x y
        dict lappend grid "[expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]" $centre
    }
    set span [expr {int(ceil($reach / $bucket))}]
    set points 0
    set uncovered 0
    set worst 0.0
    set worst_point {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        set steps [expr {int(ceil(($x2 - $x1) / $sample_step))}]
        for {set i 0} {$i <= $steps} {incr i} {
            set x [expr {min($x1 + $i * $sample_step, $x2)}]
            set nearest 1e9
            set bx [expr {int(floor($x / $bucket))}]
            set by [expr {int(floor($y / $bucket))}]
            for {set gx [expr {$bx - $span}]} {$gx <= $bx + $span} {incr gx} {
                for {set gy [expr {$by - $span}]} {$gy <= $by + $span} {incr gy} {
                    if {[dict exists $grid "$gx,$gy"]} {
                        foreach centre [dict get $grid "$gx,$gy"] {
                            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                        }
                    }
                }
            }
            if {$nearest > $reach} {
                foreach centre $centres {
                    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
                }
            }
            incr points
            if {$nearest > $reach} {
                incr uncovered
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [format "%.1f %.1f" $x $y]
            }
        }
    }
    verdict "spare clusters" [expr {[llength $centres] > 0}] "[llength $centres] clusters"
    verdict "every row point within 20 um of a cluster" [expr {$uncovered == 0 && $points > 0}] \
        [format "%d of %d points beyond, farthest %.1f um at (%s)" $uncovered $points $worst $worst_point]

    # Shares
    set spare_share [expr {100.0 * $spare_area / $cell_area}]
    verdict "spare area of the standard cells" [expr {$spare_share >= $spare_share_limit}] \
        [format "%.2f%% (%.1f of %.1f um2, at least %.0f%%)" $spare_share $spare_area $cell_area $spare_share_limit]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    verdict "SLVT cells" [expr {$slvt_share <= $slvt_share_limit}] \
        [format "%.1f%% (%d of %d, at most %.0f%%)" $slvt_share $slvt $cells $slvt_share_limit]
} message]} {
    puts "check could not run: $message"
    puts "FAIL"
    exit 2
}

puts [expr {$failures == 0 ? "spare check: PASS" : "spare check: $failures FAIL"}]
exit [expr {$failures == 0 ? 0 : 1}]
