# Stepping B: far candidate rule
source [file dirname [info script]]/common.tcl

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

# A net brought to a place
# The nearest copy is repeated by spare buffers, the first beside its pin
# nearest the place and the others about every 70 um towards it, so that a
# long tap neither slows the copy's own loads nor breaks the slew limit. With
# the first buffer 80 um out, the intake register's QN missed the limit.
proc bring {net x y} {
    set copy [nearest_copy $net $x $y]
    set start {}
    set start_distance -1
    foreach iterm [$copy getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$start_distance < 0 || $distance < $start_distance} {
            set start [list $px $py]
            set start_distance $distance
        }
    }
    lassign $start px py
    set length [expr {$start_distance / double($::dbu)}]
    set stages [expr {$length < 20.0 ? 0 : int(ceil($length / 70.0))}]
    for {set i 0} {$i < $stages} {incr i} {
        set fraction [expr {$i / double($stages)}]
        set repeater [take_spare BUFx2_ASAP7_75t_R [expr {$px + ($x - $px) * $fraction}] \
            [expr {$py + ($y - $py) * $fraction}]]
        set repeated [odb::dbNet_create $::block eco_far_[$repeater getName]]
        move_pin [$repeater findITerm A] $copy
        move_pin [$repeater findITerm Y] $repeated
        set copy $repeated
    }
    return $copy
}

# New cells
# Spares are taken nearest to the skip_first gate, so the clusters beside the
# match output serve first.
set skip_driver [driver $skip_first]
if {$skip_driver eq "NULL"} {
    error "skip_first has no driver"
}
lassign [centre [$skip_driver getInst]] x y
# A weak gate (NOR4xp25) taken more than 10 um from the place drives its
# long wire through a spare BUFx2 beside it. Unbuffered, one such NOR4 12.6 um
# from the NAND3 that it feeds reached 355 ps of slew at the slow corner.
proc gate {master inputs} {
    set spare [take_spare $master $::x $::y]
    set net [odb::dbNet_create $::block eco_far_[$spare getName]]
    foreach {pin source} $inputs {
        move_pin [$spare findITerm $pin] $source
    }
    lassign [centre $spare] sx sy
    if {[string match *xp25_* $master] && hypot($sx - $::x, $sy - $::y) > 10.0 * $::dbu} {
        set near [odb::dbNet_create $::block eco_far_[$spare getName]_near]
        move_pin [$spare findITerm Y] $near
        set buffer [take_spare BUFx2_ASAP7_75t_R $sx $sy]
        move_pin [$buffer findITerm A] $near
        move_pin [$buffer findITerm Y] $net
        return $net
    }
    move_pin [$spare findITerm Y] $net
    return $net
}

# Rule flop
# The spare flop has QN only, so its D takes the rule's next state and QN is
# low while the rule is on. The flop and its load mux are taken beside the
# match output, so that QN joins the term from close by. The mux's inputs
# change only with a packet, and the insert's intake_data[32] and cfg_load
# are brought from the insert, about 330 um away, by repeaters.
set flop [take_spare SDFHx1_ASAP7_75t_R $x $y]
lassign [centre $flop] x y
set rule_qn [[$flop findITerm QN] getNet]
set local_load [bring $cfg_load $x $y]
set local_rst [bring $rst $x $y]
set local_intake [bring $intake_qn $x $y]
set load_n [gate INVx1_ASAP7_75t_R [list A $local_load]]
set hold [gate AO22x1_ASAP7_75t_R [list A1 $local_load A2 $local_intake B1 $load_n B2 $rule_qn]]
set next [gate NOR2x1_ASAP7_75t_R [list A $local_rst B $hold]]
move_pin [$flop findITerm D] $next
lassign [centre [$skip_driver getInst]] x y

# Distance above 4,096
# far = d[13] | (d[12] & |d[11:0]), in three NOR4, a NAND3 and an AO22. The
# distance bits are the latest inputs, so they pass the fewest gates.
set low [gate NOR4xp25_ASAP7_75t_R [list A $d(0) B $d(1) C $d(2) D $d(3)]]
set middle [gate NOR4xp25_ASAP7_75t_R [list A $d(4) B $d(5) C $d(6) D $d(7)]]
set high [gate NOR4xp25_ASAP7_75t_R [list A $d(8) B $d(9) C $d(10) D $d(11)]]
set any_low [gate NAND3x1_ASAP7_75t_R [list A $low B $middle C $high]]
set far [gate AO22x1_ASAP7_75t_R [list A1 $d(13) A2 $d(13) B1 $d(12) B2 $any_low]]

# Listed first entry of 4 bytes, with the rule on
# The rule flop's QN and length bits 0, 1 and 3 go into the one NOR4, which
# the slow flop alone can pass late. first_listed, which the base takes from
# the count through an OR tree, passes a NAND2, an inverter and the NAND3.
set rule_short [gate NOR4xp25_ASAP7_75t_R [list A $rule_qn B $l(0) C $l(1) D $l(3)]]
set not_listed_two [gate NAND2x1_ASAP7_75t_R [list A $first_listed B $l(2)]]
set listed_two [gate INVx1_ASAP7_75t_R [list A $not_listed_two]]
set below_sixteen [gate NOR2x1_ASAP7_75t_R [list A $l(4) B $l(5)]]
set not_four [gate NAND3x1_ASAP7_75t_R [list A $rule_short B $below_sixteen C $listed_two]]
set four [gate INVx1_ASAP7_75t_R [list A $not_four]]

# Join into skip_first
# With skip_first on both A pins the AO22 is skip_first OR the far term.
set old_loads {}
foreach iterm [$skip_first getITerms] {
    if {[$iterm isInputSignal]} {
        lappend old_loads $iterm
    }
}
set skip_any [gate AO22x1_ASAP7_75t_R [list A1 $skip_first A2 $skip_first B1 $four B2 $far]]
foreach iterm $old_loads {
    move_pin $iterm $skip_any
}
puts "eco: [llength $old_loads] skip_first loads moved"

finish_change
