# Clock tree, then setup and hold repair at both corners
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
read_corner_libraries
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set out $::env(STAGE_OUT)
set block [ord::get_db_block]

# Spare cells stay where the spare stage locked them
set spare_places [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spare_places [$inst getName] [$inst getLocation]
    }
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# repair had folded some ports straight into gates.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Tree
# Only the root level gets a non-default rule. Wider rules further down cost
# M4 and M5 tracks in the crossbar, where routing is already tight. The
# SRAMs' clock pins stay on the tree, which balances them with the
# registers. Taken off and hung on buffers of their own, picked on placement
# estimates, two SRAMs came out 25 ps off after routing, and their taps
# slowed the leaves that fed them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr root_only
report_cts -out_file $out/cts.rpt

# Clock mux select
# The tree builder moves the clock mux gate to the middle of the tree, 150 um
# from the test_mode inverter that drives its select, whose output edge then
# missed the slew limit. test_mode is held by case analysis, so repair never
# sees that edge. The inverter follows the gate and is locked there.
set mux_gate [get_cells -filter "ref_name =~ AO22*" u_clock_mux*]
set mux_inverter [get_cells -filter "ref_name =~ INV*" u_clock_mux*]
if {[llength $mux_gate] != 1 || [llength $mux_inverter] != 1} {
    error "clock mux cells not found"
}
set gate_inst [$block findInst [get_full_name $mux_gate]]
set inverter_inst [$block findInst [get_full_name $mux_inverter]]
$inverter_inst setLocation {*}[$gate_inst getLocation]
detailed_placement
$inverter_inst setPlacementStatus LOCKED
puts "clock tree: clock mux inverter at [$inverter_inst getLocation], gate at [$gate_inst getLocation]"

# Gated branches
# A clock gate with a few registers behind it can be left driving them
# directly, with no tree cell below it. Each such branch gets one buffer, so
# that every register clock pin hangs on a built tree.
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isClocked] && ![$master isBlock]} {
            incr direct
        }
    }
    if {$direct > 0} {
        insert_buffer -net [$net getName] -buffer_cell [lindex $clock_buffers 0] \
            -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
        incr gated
    }
}
puts "clock tree: $gated gated branches given a buffer"

# Age matrix registers
# Stepping B's grant change reads the order registers' QN through a spare
# buffer beside them, and with the smallest scan flop its trial fell short of
# its margin. They take the strongest scan flop and are held from repair,
# now that the tree, which refuses held sinks, is built.
set age_registers 0
foreach inst [$block getInsts] {
    if {[regexp {^u_age_matrix[./]order} [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $age_register_master]
        $inst setDoNotTouch 1
        incr age_registers
    }
}
if {$age_registers != 6} {
    error "expected 6 age matrix order registers, found $age_registers"
}
detailed_placement

# Constraints again, with port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains drawn again on the tree
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair
repair_design
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $late_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
set_dont_use $hold_cells
repair_design
detailed_placement
check_placement -verbose
global_connect

# Spare cells must not have moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spare_places $name] && [$inst getLocation] ne [dict get $spare_places $name]} {
        error "spare cell $name moved"
    }
}

# Timing at both corners
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts "corner $corner: worst setup and hold"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out/worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/$design.odb
write_def $out/$design.def
