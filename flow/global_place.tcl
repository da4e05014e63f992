# Global placement, timing-driven
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
read_slow_libraries
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Chain arbiters
# Each bank's arbiter registers are held in its walker channel, within
# 40 um of the strips' south end where addr_in lies. Left free, the
# placer put bank 0's address mux under channel B, 68 um from its pins, and
# the chain loop had 78 ps of slack; held here, it had 121 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set strips [lsort -integer -index 0 $strips]
set channel 0
foreach {west east} $strips {
    set region [odb::dbRegion_create $block chain_arbiters_$channel]
    odb::dbBox_create $region [expr {[lindex $west 2] + $halo}] [lindex $west 1] \
        [expr {[lindex $east 0] - $halo}] [expr {[lindex $west 1] + round(40 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group($channel) [odb::dbGroup_create $region chain_arbiters_$channel]
    incr channel
}
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^gen_chain\\?\[(\d+)\\?\][./]u_chain_arbiter[./]} [$inst getName] -> bank]} {
        $group([expr {$bank / 2}]) addInst $inst
        incr held
    }
}
puts "chain arbiters: $held registers held beside their banks"
if {$held == 0} {
    error "no chain arbiter registers found by name"
}

# Respin nets
# Stepping B reconnects these kept nets in metal. Repair must neither buffer
# nor rename them, so they are marked before the first repair.
set respin_pattern {(u_chain_arbiter[./]grant_priority|u_match_output[./](first_length|first_distance|first_listed|skip_first))}
set respin_nets 0
foreach net [$block getNets] {
    if {[regexp $respin_pattern [$net getName]]} {
        $net setDoNotTouch 1
        incr respin_nets
    }
}
puts "respin nets: $respin_nets held from repair"
if {$respin_nets != 46} {
    error "expected 46 respin nets (24 grant priorities, 22 in the match output), found $respin_nets"
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
