# Scan chains stitched by location
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops and their places
# Every SDF cell goes on a chain, the spare flops included. The two
# synchroniser flops are no scan flops and stay off the chains, so no chain
# can end on the synchroniser's first stage.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set total [llength $flops]
if {$total < $scan_chains} {
    error "only $total scan flops"
}

# Chains by x, then up and down
# The flops are split by x into eight groups of equal size. Each chain
# climbs the western half of its group and comes back down the eastern
# half, so that both of its ends lie near the south edge, where its scan
# pins are. Within a half it zigzags across bands 5 um tall.
set band 5.0
proc band_order {members direction} {
    global band
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set level [expr {int($y / $band)}]
        set sweep [expr {$level % 2 == 0 ? $x : -$x}]
        lappend keyed [list $member $level $sweep]
    }
    set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer $order -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}
set flops [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set west [lrange $group 0 [expr {$half - 1}]]
    set east [lrange $group $half end]
    lappend chains [concat [band_order $west up] [band_order $east down]]
}

# Stitch
# SDFH cells have only QN, so each link inverts, which shifting tolerates.
set tie_nets {}
proc output_net {inst} {
    global block
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $term connect $net
    }
    return $net
}
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            lappend drivers [$iterm getInst]
        }
        set next "NULL"
        foreach inst $drivers {
            if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
                return
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $chain"
    }
    set previous [$scan_in getNet]
    foreach member [lindex $chains $chain] {
        set inst [lindex $member 0]
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL"} {
            dict set tie_nets [$old getName] $old
        }
        $si connect $previous
        set previous [output_net $inst]
    }

    # The RTL drives scan_out low. The port leaves that net for the last QN,
    # and the constant's buffer and tie cell go once they drive nothing.
    set old [$scan_out getNet]
    $scan_out connect $previous
    remove_dead_drivers $old
    lappend lengths [llength [lindex $chains $chain]]
}

# The swap step's shared tie for SI is now unused
set tie [$block findInst scan_tie_low]
if {$tie ne "NULL"} {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan chains: $lengths flops, [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}] apart"

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
