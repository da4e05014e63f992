# Stepping B: far candidate rule on the routed database
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)

# Routing from M2 up only, since every layer through M1 must stay as in the base
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
set_global_routing_layer_adjustment M6-M7 $upper_layer_adjustment
global_route -start_incremental

# Names without escapes, with . as the separator
proc plain {name} {
    return [string map [list "\\" "" / .] $name]
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}
proc register {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    foreach key [dict keys $::insts "$pattern\$*"] {
        return [dict get $::insts $key]
    }
    return NULL
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares
# A spare gate is free while every input sits on its cluster's tie net and
# its output is open. A spare flop stays on its scan chain, so for it only D
# must be tied.
proc take_spare {master x y} {
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]
            || [dict exists $::used [$inst getName]]} {
            continue
        }
        set free 1
        if {[string match SDF* $master]} {
            set net [[$inst findITerm D] getNet]
            if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
                set free 0
            }
            set checked {}
        } else {
            set checked [$inst getITerms]
        }
        foreach iterm $checked {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free $master spare"
    }
    dict set ::used [$best getName] $master
    puts [format "eco: %s for %s, %.1f um from its loads" [$best getName] $master [expr {$best_distance / double($::dbu)}]]
    return $best
}
set used [dict create]
set touched [dict create]
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::touched [$net getName] $net
}

# Tapped nets
proc tap {name} {
    if {![dict exists $::nets $name]} {
        error "no net $name in the base"
    }
    return [dict get $::nets $name]
}
proc output_net {name} {
    set inst [register $name]
    if {$inst eq "NULL"} {
        error "no register $name in the base"
    }
    return [[$inst findITerm QN] getNet]
}
set prefix u_backend.u_match_output
for {set i 0} {$i < 14} {incr i} {
    set d($i) [tap "$prefix.first_distance\[$i\]"]
}
for {set i 0} {$i < 6} {incr i} {
    set l($i) [tap "$prefix.first_length\[$i\]"]
}
set first_listed [tap $prefix.first_listed]
set skip_first [tap $prefix.skip_first]
set cfg_load [tap cfg_load]
set rst [tap rst]
set intake_qn [output_net "u_insert.intake_data\[32\]"]

# Nearest copy of a net
# Repair may have buffered a tapped net into a tree. Every net that a chain of
# buffers drives from it carries the same value, and the change taps the one
# with a pin nearest to where the tap is needed, so that the net keeps its
# routing elsewhere.
proc nearest_copy {net x y} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set copy [[$inst findITerm Y] getNet]
            if {$copy ne "NULL" && [lsearch -exact $copies $copy] < 0} {
                lappend copies $copy
                lappend queue $copy
            }
        }
    }
    set best $net
    set best_distance -1
    foreach copy $copies {
        foreach iterm [$copy getITerms] {
            lassign [centre [$iterm getInst]] px py
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    puts [format "eco: %s taken as %s, %d copies, %.1f um away" [$net getName] [$best getName] \
        [llength $copies] [expr {$best_distance / double($::dbu)}]]
    return $best
}

# New cells
# Spares are taken nearest to the skip_first gate, so the clusters beside the
# match output serve first.
set skip_driver [driver $skip_first]
if {$skip_driver eq "NULL"} {
    error "skip_first has no driver"
}
lassign [centre [$skip_driver getInst]] x y
proc gate {master inputs} {
    set spare [take_spare $master $::x $::y]
    set net [odb::dbNet_create $::block eco_far_[$spare getName]]
    foreach {pin source} $inputs {
        move_pin [$spare findITerm $pin] $source
    }
    move_pin [$spare findITerm Y] $net
    return $net
}

# Rule flop
# The spare flop has QN only, so its D takes the rule's next state and QN is
# low while the rule is on. The flop and its load mux are taken beside the
# insert's intake_data[32] register, so that cfg_load and that register's QN
# stay short and only the flop's QN, which changes with a packet alone, runs
# to the match output.
lassign [list $x $y] output_x output_y
lassign [centre [[driver $intake_qn] getInst]] x y
set flop [take_spare SDFHx1_ASAP7_75t_R $x $y]
lassign [centre $flop] x y
set flop_qn [[$flop findITerm QN] getNet]
set local_load [nearest_copy $cfg_load $x $y]
set local_rst [nearest_copy $rst $x $y]
set load_n [gate INVx1_ASAP7_75t_R [list A $local_load]]
set hold [gate AO22x1_ASAP7_75t_R [list A1 $local_load A2 $intake_qn B1 $load_n B2 $flop_qn]]
set next [gate NOR2x1_ASAP7_75t_R [list A $local_rst B $hold]]
move_pin [$flop findITerm D] $next

# Rule wire to the match output
# The flop's QN runs about 330 um, so four spare buffers repeat it, the first
# beside the flop and the others a quarter of the way apart.
set rule_qn $flop_qn
foreach fraction {0.0 0.25 0.5 0.75} {
    set bx [expr {$x + ($output_x - $x) * $fraction}]
    set by [expr {$y + ($output_y - $y) * $fraction}]
    set repeater [take_spare BUFx2_ASAP7_75t_R $bx $by]
    set repeated [odb::dbNet_create $block eco_far_rule_[$repeater getName]]
    move_pin [$repeater findITerm A] $rule_qn
    move_pin [$repeater findITerm Y] $repeated
    set rule_qn $repeated
}
lassign [list $output_x $output_y] x y

# Distance above 4,096
set low [gate NOR4xp25_ASAP7_75t_R [list A $d(0) B $d(1) C $d(2) D $d(3)]]
set middle [gate NOR4xp25_ASAP7_75t_R [list A $d(4) B $d(5) C $d(6) D $d(7)]]
set high [gate NOR4xp25_ASAP7_75t_R [list A $d(8) B $d(9) C $d(10) D $d(11)]]
set any_low [gate NAND3x1_ASAP7_75t_R [list A $low B $middle C $high]]
set near [gate AOI22x1_ASAP7_75t_R [list A1 $d(12) A2 $any_low B1 $d(13) B2 $d(13)]]

# Far first entry of 4 bytes
# The two NOR4 split the term so that the join below is a single AO22:
# rule on with length bits 0, 1 and 3 low, and a listed entry beyond 4,096
# with bit 2 set and bits 4 and 5 low.
set rule_short [gate NOR4xp25_ASAP7_75t_R [list A $rule_qn B $l(0) C $l(1) D $l(3)]]
set not_listed_four [gate NAND2x1_ASAP7_75t_R [list A $first_listed B $l(2)]]
set far_listed [gate NOR4xp25_ASAP7_75t_R [list A $near B $l(4) C $l(5) D $not_listed_four]]

# Join into skip_first
# With skip_first on both A pins the AO22 is skip_first OR the two halves.
set old_loads {}
foreach iterm [$skip_first getITerms] {
    if {[$iterm isInputSignal]} {
        lappend old_loads $iterm
    }
}
set skip_any [gate AO22x1_ASAP7_75t_R [list A1 $skip_first A2 $skip_first B1 $rule_short B2 $far_listed]]
foreach iterm $old_loads {
    move_pin $iterm $skip_any
}
puts "eco: [llength $old_loads] skip_first loads moved"

# Spare count
set counts [dict create]
dict for {name master} $used {
    dict incr counts $master
}
puts "eco: [dict size $used] spare cells used"
dict for {master count} $counts {
    puts "eco: $count $master"
}
set clusters [dict create]
foreach name [dict keys $used] {
    dict incr clusters [lindex [split $name _] 1]
}
puts "eco: clusters [dict keys $clusters]"
puts "eco: [dict size $touched] nets rewired"

# Route the changed nets
foreach net [dict values $touched] {
    puts "eco: reroute [$net getName]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v
