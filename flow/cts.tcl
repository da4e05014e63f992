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

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. They are taken off the clock net here and hung on
# the register tree once it is built, so that they are balanced with the
# registers and get no deliberate offset.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clock_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins taken off the clock net"

# Tree
# Only the root level gets a non-default rule. Wider rules further down cost
# M4 and M5 tracks in the crossbar, where routing is already tight.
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

# SRAM clock pins back onto the register tree
# Hung straight on a leaf, a macro's 25 fF pin slowed that leaf and landed
# up to 90 ps after the registers. Each macro gets a buffer of its own beside
# its clock pin instead. Its size and the tree net that feeds it are picked so
# that the pin lands nearest the middle of the registers' spread, judged by
# the larger miss of the two corners, each as a share of that corner's
# spread, because the fast corner's spread is the narrower. The middle of the
# spread, rather than the mean, leaves the most room on either side.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
        lappend register_pins $pin
    }
}
set register_middle [dict create]
set register_spread [dict create]
foreach corner {slow fast} {
    set arrivals [lsort -real [lmap pin $register_pins {rise_arrival $pin $corner}]]
    dict set register_middle $corner [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
    dict set register_spread $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}
puts [format "clock tree: register spread %.1f ps slow, %.1f ps fast, middle at %.1f and %.1f ps" \
    [dict get $register_spread slow] [dict get $register_spread fast] \
    [dict get $register_middle slow] [dict get $register_middle fast]]

# Only nets of the free tree can feed a macro, so that no macro lands
# behind a gate (on_free_tree in the settings).
set clock_root [lindex $macro_clock_pins 0 1]
set tree_nets {}
foreach net [$block getNets] {
    if {[string match clknet*_$clock_root [$net getName]] && [on_free_tree $net $clock_root]} {
        lappend tree_nets $net
    }
}
puts "clock tree: [llength $tree_nets] nets of the free tree under $clock_root"
if {[llength $tree_nets] == 0} {
    error "no nets of the free clock tree found"
}
proc macro_miss {pin} {
    global register_middle register_spread
    set miss 0.0
    foreach corner {slow fast} {
        set share [expr {abs([rise_arrival $pin $corner] - [dict get $register_middle $corner]) \
            / [dict get $register_spread $corner]}]
        set miss [expr {max($miss, $share)}]
    }
    return $miss
}
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
foreach entry $macro_clock_pins {
    set pin [lindex $entry 0]
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found px py
    set box [$macro getBBox]
    set side [expr {$px - [$box xMin] < [$box xMax] - $px ? -1 : 1}]
    set bx [expr {$side < 0 ? [$box xMin] - round(3 * $dbu) : [$box xMax] + round(3 * $dbu)}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_macro_buffers 0]] \
        [$macro getName]_clock_buffer]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block [$macro getName]_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    global_connect

    set candidates {}
    foreach net $tree_nets {
        set nearest 1e12
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
        }
        lappend candidates [list $nearest $net]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_macro_candidates - 1}]]
    lappend macro_buffers [list $macro $buffer [lmap candidate $candidates {lindex $candidate 1}]]
}

# Two passes, because an SRAM picked early is slowed by the SRAMs that
# join its net later. In the second pass every other buffer is in place.
# A buffer's input and wire also slow the net it taps, and with it every
# register below that net, so a tap that delays the net's own loads counts
# as a miss too. Without that, three SRAMs on one leaf put 40 registers
# 25 ps behind the rest.
proc load_delay {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [list [rise_arrival $pin slow] [rise_arrival $pin fast] $pin]
        }
    }
    return {}
}
proc pick_feed {macro buffer candidates} {
    global clock_macro_buffers register_spread
    set best {}
    set best_miss 1e9
    set macro_pin [get_pins [$macro getName]/clk]
    estimate_parasitics -placement
    set before [dict create]
    foreach net $candidates {
        dict set before [$net getName] [load_delay $net]
    }
    foreach master $clock_macro_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        foreach net $candidates {
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set miss [macro_miss $macro_pin]
            set probe [dict get $before [$net getName]]
            if {[llength $probe] == 3} {
                lassign $probe slow fast pin
                set miss [expr {max($miss, 2.0 * ([rise_arrival $pin slow] - $slow) / [dict get $register_spread slow], \
                    2.0 * ([rise_arrival $pin fast] - $fast) / [dict get $register_spread fast])}]
            }
            if {$miss < $best_miss} {
                set best [list $master $net]
                set best_miss $miss
            }
            [$buffer findITerm A] disconnect
        }
    }
    lassign $best master net
    $buffer swapMaster [[ord::get_db] findMaster $master]
    [$buffer findITerm A] connect $net
    return [list $master [$net getName] $best_miss]
}
foreach pass {1 2} {
    foreach entry $macro_buffers {
        lassign $entry macro buffer candidates
        if {$pass == 2} {
            [$buffer findITerm A] disconnect
        }
        lassign [pick_feed $macro $buffer $candidates] master net miss
        puts [format "clock tree: pass %d, %s/clk fed by %s from %s, %.0f%% of the spread from its middle" \
            $pass [$macro getName] $master $net [expr {100 * $miss}]]
    }
}
estimate_parasitics -placement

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

# Constraints again, with port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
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
