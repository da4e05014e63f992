# Stepping B: oldest-position grant
source [file dirname [info script]]/common.tcl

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
# The base holds the age matrix midway between the two walker channels, about
# 37 um from either pair of arbiters. Each register's QN drives one strong
# spare buffer beside it, which drives the four banks' inverters. For the Q
# polarity a spare inverter beside the register comes first.
set strong_buffer BUFx6f_ASAP7_75t_R
dict for {key inputs} $loads {
    lassign $key bit polarity
    set age [register "u_age_matrix.order\[$bit\]"]
    if {$age eq "NULL"} {
        error "no age matrix register order\[$bit\]"
    }
    set source [[$age findITerm QN] getNet]
    lassign [centre $age] ax ay
    set tag [string tolower $polarity]

    if {$polarity eq "Q"} {
        set inverter [take_spare INVx1_ASAP7_75t_R $ax $ay]
        set inverted [odb::dbNet_create $block "eco_age_order_${bit}_q"]
        move_pin [$inverter findITerm A] $source
        move_pin [$inverter findITerm Y] $inverted
        set source $inverted
    }
    set buffer [take_spare $strong_buffer $ax $ay]
    set feed [odb::dbNet_create $block "eco_age_order_${bit}_${tag}_feed"]
    move_pin [$buffer findITerm A] $source
    move_pin [$buffer findITerm Y] $feed
    foreach input $inputs {
        move_pin $input $feed
    }
    puts "eco: order\[$bit\] $polarity to [llength $inputs] inverters"
}

finish_change
