# Scan chains ordered on the built clock tree, sourced by the clock tree stage
#
# The chains that the scan stitch stage draws by location hop between
# neighbours on different leaves and gates, and hold repair then pads most of
# those links. Here every chain is drawn again: each takes whole leaves where
# it can, runs through a leaf before it leaves it, and crosses to the next
# leaf where the hop's skew favours hold. Chains keep their ports and their
# share of the flops by x, within one flop of each other.

set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]

# Scan flops with their leaves and fast-corner clock arrivals
set order_flops [dict create]
set order_leaves [dict create]
foreach inst [$order_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "scan order: $name has no clock"
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set arrival [rise_arrival [get_pins $name/CLK] fast]
    dict set order_flops $name [list $inst [expr {$x / double($order_dbu)}] [expr {$y / double($order_dbu)}] $arrival [$leaf getName]]
    dict lappend order_leaves [$leaf getName] $name
}
set order_total [dict size $order_flops]
puts "scan order: $order_total scan flops on [dict size $order_leaves] leaves"

proc flop_field {name field} {
    return [lindex [dict get $::order_flops $name] [dict get {inst 0 x 1 y 2 arrival 3 leaf 4} $field]]
}

# Leaves by the x of their middle
proc leaf_middle {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $members {
        set sum_x [expr {$sum_x + [flop_field $name x]}]
        set sum_y [expr {$sum_y + [flop_field $name y]}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set leaf_list {}
dict for {leaf members} $order_leaves {
    lassign [leaf_middle $members] x y
    lappend leaf_list [list $leaf $x $y]
}
set leaf_list [lsort -real -index 1 $leaf_list]

# Shares
# Flops are dealt to the chains in the x order of their leaves, each leaf's
# own flops by x, so that only a leaf on the edge between two shares is
# split.
set dealt {}
foreach item $leaf_list {
    set members [dict get $order_leaves [lindex $item 0]]
    set keyed [lmap name $members {list $name [flop_field $name x]}]
    foreach pair [lsort -real -index 1 $keyed] {
        lappend dealt [lindex $pair 0]
    }
}
set shares {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$order_total / $scan_chains + ($chain < $order_total % $scan_chains ? 1 : 0)}]
    lappend shares [lrange $dealt $start [expr {$start + $size - 1}]]
    incr start $size
}

# Cost of a hop
# One picosecond of skew against hold is counted like a micron of scan wire.
# A capture flop that is clocked later than its launch flop costs hold
# repair, one clocked earlier costs nothing.
set hop_skew_weight 1.0
proc hop_cost {from to} {
    set distance [expr {abs([flop_field $from x] - [flop_field $to x]) + abs([flop_field $from y] - [flop_field $to y])}]
    set skew [expr {[flop_field $to arrival] - [flop_field $from arrival]}]
    return [expr {$distance + $::hop_skew_weight * max(0.0, $skew)}]
}

# Path through one leaf's flops, nearest first from where the chain enters
proc leaf_path {members entry} {
    set path {}
    set left $members
    set here $entry
    while {[llength $left] > 0} {
        set best 0
        set best_cost 1e12
        set index 0
        foreach name $left {
            if {$here eq {}} {
                set cost [flop_field $name y]
            } else {
                set cost [hop_cost $here $name]
            }
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set here [lindex $left $best]
        lappend path $here
        set left [lreplace $left $best $best]
    }
    return $path
}

# Leaves of a share in the order the chain visits them
# The chain climbs the western half of its share and comes back down the
# eastern half, so that both ends lie near the south edge. Swaps of
# neighbouring leaves are then taken where they lower the cost of the hops.
proc visit_order {groups} {
    set keyed {}
    foreach {leaf members} $groups {
        lassign [leaf_middle $members] x y
        lappend keyed [list $leaf $x $y]
    }
    set xs [lsort -real [lmap item $keyed {lindex $item 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $keyed {
        if {[lindex $item 1] < $middle_x} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    set order [concat [lsort -real -increasing -index 2 $west] [lsort -real -decreasing -index 2 $east]]
    return [lmap item $order {lindex $item 0}]
}
proc leaf_summary {members} {
    lassign [leaf_middle $members] x y
    set sum 0.0
    foreach name $members {
        set sum [expr {$sum + [flop_field $name arrival]}]
    }
    return [list $x $y [expr {$sum / [llength $members]}]]
}
proc order_cost {order summaries} {
    set cost 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        lassign [dict get $summaries [lindex $order [expr {$index - 1}]]] x0 y0 arrival0
        lassign [dict get $summaries [lindex $order $index]] x1 y1 arrival1
        set cost [expr {$cost + abs($x1 - $x0) + abs($y1 - $y0) + $::hop_skew_weight * max(0.0, $arrival1 - $arrival0)}]
    }
    return $cost
}
proc improve_order {order groups} {
    set summaries [dict create]
    dict for {leaf members} $groups {
        dict set summaries $leaf [leaf_summary $members]
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set changed 0
        for {set index 0} {$index + 1 < [llength $order]} {incr index} {
            set low [expr {max(0, $index - 1)}]
            set high [expr {min([llength $order] - 1, $index + 2)}]
            set window [lrange $order $low $high]
            set swapped [lreplace $order $index [expr {$index + 1}] [lindex $order [expr {$index + 1}]] [lindex $order $index]]
            if {[order_cost [lrange $swapped $low $high] $summaries] + 1e-6 < [order_cost $window $summaries]} {
                set order $swapped
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    return $order
}

set chains {}
foreach share $shares {
    set groups [dict create]
    foreach name $share {
        dict lappend groups [flop_field $name leaf] $name
    }
    set order [improve_order [visit_order $groups] $groups]
    set chain {}
    set here {}
    foreach leaf $order {
        set path [leaf_path [dict get $groups $leaf] $here]
        set chain [concat $chain $path]
        set here [lindex $path end]
    }
    lappend chains $chain
}

# Chain ends at the ports
# A port's buffers stay, and the chain is joined behind them.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc port_buffer {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}
proc chain_head {port} {
    set net [$port getNet]
    while {1} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1 || ![port_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}
proc chain_tail {port} {
    set sink $port
    set net [$port getNet]
    while {1} {
        set driver [$net getFirstOutput]
        set fanout [expr {[llength [signal_loads $net]] + [llength [$net getBTerms]]}]
        if {$driver eq "NULL" || $fanout != 1 || ![port_buffer [$driver getInst]]} {
            return $sink
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [chain_head [$order_block findBTerm "scan_in\[$chain\]"]]
    lappend tails [chain_tail [$order_block findBTerm "scan_out\[$chain\]"]]
}

# Stitch
# Every SI is taken off its old link first. The old links, and the buffers
# on them, that drive nothing afterwards are removed. The age matrix's held
# registers are let go for the stitch and held again after it.
set held_flops {}
dict for {name item} $order_flops {
    set inst [lindex $item 0]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_flops $inst
    }
}
set old_links {}
dict for {name item} $order_flops {
    set si [[lindex $item 0] findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend old_links [$si getNet]
    }
    $si disconnect
}
proc link_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::order_block "scan_link_[$inst getName]"]
        $term connect $net
    }
    return $net
}
set lengths {}
set hop_skews {}
set hop_same {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [lindex $heads $chain]
    set last {}
    foreach name [lindex $chains $chain] {
        set inst [flop_field $name inst]
        [$inst findITerm SI] connect $previous
        if {$last ne {}} {
            lappend hop_skews [expr {[flop_field $name arrival] - [flop_field $last arrival]}]
            lappend hop_same [expr {[flop_field $name leaf] eq [flop_field $last leaf]}]
        }
        set previous [link_net $inst]
        set last $name
    }
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne "NULL"} {
        lappend old_links [$tail getNet]
    }
    $tail disconnect
    $tail connect $previous
    lappend lengths [llength [lindex $chains $chain]]
}

foreach inst $held_flops {
    $inst setDoNotTouch 1
}

proc dead_net {net} {
    return [expr {[llength [$net getBTerms]] == 0 && [llength [signal_loads $net]] == 0}]
}
set removed_buffers 0
set removed_links 0
set worklist [lsort -unique $old_links]
while {[llength $worklist] > 0} {
    set net [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {![dead_net $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL" && [lsearch -exact $worklist $input] < 0} {
            lappend worklist $input
        }
        incr removed_buffers
    } elseif {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
        $driver disconnect
        odb::dbNet_destroy $net
        incr removed_links
    }
}

set same_leaf 0
set favourable 0
foreach skew $hop_skews same $hop_same {
    if {$same} {
        incr same_leaf
    } elseif {$skew < 0} {
        incr favourable
    }
}
set against [expr {[llength $hop_skews] - $same_leaf - $favourable}]
set worst 0.0
foreach skew $hop_skews same $hop_same {
    if {!$same} {
        set worst [expr {max($worst, $skew)}]
    }
}
puts [format "scan order: chains of %s flops, %d apart" $lengths \
    [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]]
puts [format "scan order: %d hops, %d within a leaf, %d with the capture earlier, %d later (worst across leaves %.1f ps at the fast corner)" \
    [llength $hop_skews] $same_leaf $favourable $against $worst]
puts "scan order: $removed_buffers buffers and $removed_links links that drove nothing removed"
