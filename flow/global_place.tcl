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

# Age matrix
# Its order registers feed the window crossbar in the base and all four
# arbiters in stepping B, so they are held midway between the two walker
# channels, just south of the strips. Beside channel B, as the placer left
# them, banks 0 and 1 lay 75 um away and stepping B's grant missed setup.
set channel_centres {}
foreach {west east} $strips {
    lappend channel_centres [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
}
set age_x [expr {([lindex $channel_centres 0] + [lindex $channel_centres end]) / 2}]
set age_top [expr {[lindex [lindex $strips 0] 1] - $halo}]
set age_region [odb::dbRegion_create $block age_matrix]
odb::dbBox_create $age_region [expr {$age_x - round(6 * $dbu)}] [expr {$age_top - round(10 * $dbu)}] \
    [expr {$age_x + round(6 * $dbu)}] $age_top
$age_region setRegionType INCLUSIVE
set age_group [odb::dbGroup_create $age_region age_matrix]
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^u_age_matrix[./]} [$inst getName]]} {
        $age_group addInst $inst
        incr held
    }
}
puts [format "age matrix: %d registers held at x %.1f um, below y %.1f um" $held \
    [expr {$age_x / double($dbu)}] [expr {$age_top / double($dbu)}]]
if {$held == 0} {
    error "no age matrix registers found by name"
}

# Skip decision
# skip_first only selects between the output's two beat cuts, about 85 loads.
# Stepping B ORs its far term into it with a spare AO22, so a buffer takes
# those loads here and the kept net itself has one load, which the AO22 can
# drive. Repair sizes and buffers the buffer's side as it likes.
set skip_nets [lsearch -all -inline -regexp [lmap net [$block getNets] {$net getName}] {u_match_output[./]skip_first$}]
if {[llength $skip_nets] != 1} {
    error "expected one skip_first net, found [llength $skip_nets]"
}
set skip_loads {}
foreach iterm [[$block findNet [lindex $skip_nets 0]] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend skip_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
insert_buffer -load_pins $skip_loads -buffer_cell $skip_buffer \
    -buffer_name skip_first_buffer -net_name skip_first_loads
puts "skip decision: [llength $skip_loads] loads moved behind a buffer"
if {[llength [[$block findNet [lindex $skip_nets 0]] getITerms]] != 2} {
    error "skip_first should keep its driver and the buffer alone"
}

# Respin nets
# Stepping B reconnects these kept nets in metal. Repair must neither buffer
# nor rename them, so they are marked before the first repair.
set respin_pattern {(u_chain_arbiter[./]grant_priority|u_match_output[./](first_length|first_distance|first_listed|skip_first)|^cfg_load$)}
set respin_nets 0
foreach net [$block getNets] {
    if {[regexp $respin_pattern [$net getName]]} {
        $net setDoNotTouch 1
        incr respin_nets
    }
}
puts "respin nets: $respin_nets held from repair"
if {$respin_nets != 47} {
    error "expected 47 respin nets (24 grant priorities, 22 in the match output, cfg_load), found $respin_nets"
}

global_placement -timing_driven -routability_driven -density $place_density

# Age matrix outputs
# Each order register's QN drives the crossbar's ranking logic, 15 fF of
# wire to the south, which left QN with a 120 ps edge. A buffer beside the
# register takes those loads, so that the register's own output stays fast for
# any later load. The place stage holds the short net from repair, once the
# scan stitch has joined it.
set age_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^u_age_matrix[./]order} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    lassign [$output getAvgXY] found x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $age_order_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name age_order_buffer -net_name age_order]
    incr age_buffers
}
puts "age matrix: $age_buffers order outputs buffered"
if {$age_buffers != 6} {
    error "expected 6 age matrix order registers, buffered $age_buffers"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
