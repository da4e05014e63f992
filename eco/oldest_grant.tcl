# Stepping B: oldest-position grant on the routed database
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
# A spare is free while every input sits on its cluster's tie net and its
# output is open.
proc take_spare {master x y} {
    set best NULL
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]
            || [dict exists $::used [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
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

# Priority inverters
# Each priority net is driven by an inverter whose input comes from the bank's
# rotate_order register, straight from QN or through a buffer or an inverter
# that repair added. The same path is rebuilt from the age matrix register,
# so the polarity of the priority net is kept.
set loads [dict create]
set missing {}
set rewired 0
for {set bank 0} {$bank < 4} {incr bank} {
    for {set bit 0} {$bit < 6} {incr bit} {
        set name "gen_chain\[$bank\].u_chain_arbiter.grant_priority\[$bit\]"
        if {![dict exists $nets $name]} {
            lappend missing "$name (no such net)"
            continue
        }
        set output [driver [dict get $nets $name]]
        set inverter [$output getInst]
        if {![string match INV* [[$inverter getMaster] getName]]} {
            lappend missing "$name (driven by [[$inverter getMaster] getName])"
            continue
        }
        set input [$inverter findITerm A]
        set source [driver [$input getNet]]
        set rotate [register "gen_chain\[$bank\].u_chain_arbiter.rotate_order\[$bit\]"]
        set polarity ""
        if {[$source getInst] eq $rotate} {
            set polarity QN
        } else {
            set stage [[$source getInst] getMaster]
            set before [driver [[[$source getInst] findITerm A] getNet]]
            if {$before ne "NULL" && [$before getInst] eq $rotate} {
                if {[string match BUF* [$stage getName]]} {
                    set polarity QN
                } elseif {[string match INV* [$stage getName]]} {
                    set polarity Q
                }
            }
        }
        if {$polarity eq ""} {
            lappend missing "$name (input not from rotate_order\[$bit\])"
            continue
        }
        dict lappend loads "$bit $polarity" $input
        incr rewired
    }
}
# Every priority net or none
# A partial change would mix the two grant orders, so the script stops
# before any edit when a net or its inverter is not as expected.
foreach item $missing {
    puts "eco: cannot move $item"
}
if {[llength $missing] > 0 || $rewired != 24} {
    error "[llength $missing] of 24 priority nets cannot be moved, so nothing is changed"
}
puts "eco: $rewired priority inverters to move"

# Age matrix sources
# The four banks' inverters of one bit lie in two pairs, banks 0 and 1 in the
# west and banks 2 and 3 beside the age matrix. The register's QN drives one
# spare per pair: a buffer (or, for the Q polarity, an inverter) at the near
# pair's centre, and one beside the register that drives the long wire to the
# far pair. The register then sees two short wires instead of the long one,
# and each spare drives two inverters.
proc centre_of {inputs} {
    set sx 0
    set sy 0
    foreach input $inputs {
        lassign [centre [$input getInst]] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $inputs]}] [expr {$sy / [llength $inputs]}]]
}
dict for {key inputs} $loads {
    lassign $key bit polarity
    set age [register "u_age_matrix.order\[$bit\]"]
    if {$age eq "NULL"} {
        error "no age matrix register order\[$bit\]"
    }
    set age_net [[$age findITerm QN] getNet]
    lassign [centre $age] ax ay

    # Pairs by distance from the register
    set ranked [lsort -real -index 0 [lmap input $inputs {
        lassign [centre [$input getInst]] x y
        list [expr {hypot($x - $ax, $y - $ay)}] $input
    }]]
    set half [expr {([llength $ranked] + 1) / 2}]
    set near [lmap item [lrange $ranked 0 [expr {$half - 1}]] {lindex $item 1}]
    set far [lmap item [lrange $ranked $half end] {lindex $item 1}]

    set master [expr {$polarity eq "Q" ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set tag [string tolower $polarity]
    foreach group [list $near $far] side {near far} {
        if {[llength $group] == 0} {
            continue
        }
        if {$side eq "near"} {
            lassign [centre_of $group] x y
        } else {
            set x $ax
            set y $ay
        }
        set spare [take_spare $master $x $y]
        set feed [odb::dbNet_create $block "eco_age_order_${bit}_${tag}_$side"]
        move_pin [$spare findITerm A] $age_net
        move_pin [$spare findITerm Y] $feed
        foreach input $group {
            move_pin $input $feed
        }
    }
    puts "eco: order\[$bit\] $polarity to [llength $near] near and [llength $far] far inverters"
}

# Spare count
set counts [dict create]
dict for {name master} $used {
    dict incr counts $master
}
puts "eco: [dict size $used] spare cells used"
dict for {master count} $counts {
    puts "eco: $count $master"
}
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
