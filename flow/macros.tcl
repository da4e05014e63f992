# Macro placement by the data flow, with keep-outs
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core edges of the L, taken from the rows
# The longest rows span the south leg, the shortest the west leg above it.
set core_left 1e9
set core_bottom 1e9
set core_right 0
set core_top 0
set leg_right 1e9
set leg_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_left [expr {min($core_left, [$box xMin])}]
    set core_bottom [expr {min($core_bottom, [$box yMin])}]
    set core_right [expr {max($core_right, [$box xMax])}]
    set core_top [expr {max($core_top, [$box yMax])}]
    set leg_right [expr {min($leg_right, [$box xMax])}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $leg_right} {
        set leg_top [expr {max($leg_top, [$box yMax])}]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name {core_left core_bottom core_right core_top leg_right leg_top} {
    set $name [expr {[set $name] / double($dbu)}]
}
set site_width [expr {$site_width / double($dbu)}]
set row_height [expr {$row_height / double($dbu)}]
puts [format "core %.3f %.3f %.3f %.3f, south leg top %.3f, west leg right %.3f" \
    $core_left $core_bottom $core_right $core_top $leg_top $leg_right]

# Macros by master and index
# Synthesis flattens the wrappers, so the instance name keeps the generate
# index in some escaped form; only the index is taken from it.
proc macro_index {name kind} {
    if {![regexp "gen_${kind}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
        error "no $kind index in macro name $name"
    }
    return $index
}
set chain_banks [dict create]
set head_macros [dict create]
set window_banks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram7_2048x39 { dict set chain_banks [macro_index $name chain] $inst }
        fakeram_256x128 { dict set head_macros [macro_index $name head] $inst }
        fakeram7_64x256 { dict set window_banks [macro_index $name bank] $inst }
    }
}
foreach {group count} {chain_banks 4 head_macros 2 window_banks 8} {
    if {[dict size [set $group]] != $count} {
        error "$group: found [dict size [set $group]] macros, expected $count"
    }
}

# Placement on the site and row grid
# x and y are the lower-left corner of the placed macro. A coordinate is
# rounded towards the inside of the core, so that a macro meant to be flush
# with an edge lies less than one site or row from it.
proc grid_x {x direction} {
    global core_left site_width
    set steps [expr {($x - $core_left) / $site_width}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$core_left + $steps * $site_width}]
}
proc grid_y {y direction} {
    global core_bottom row_height
    set steps [expr {($y - $core_bottom) / $row_height}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$core_bottom + $steps * $row_height}]
}
proc macro_width {inst} {
    global dbu
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
proc macro_height {inst} {
    global dbu
    return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# place_macro lifts each macro by less than one M4 pitch (up to 30 nm) so
# that its pins lie on the M4 tracks. Left exactly on the row grid, 2982
# macro pins had no access point in detailed routing. The flipped chain
# strips cannot lie on both grids, because a move by whole rows shifts their
# pins against the tracks only in steps of 6 nm, and they start 4 nm off.
proc put_macro {inst x y orient} {
    global dbu
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-50s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Chain strips
# Banks 0 to 3 stand in the north of the west leg, west to east, as two
# mirrored pairs. Bank 0 (pins east) and bank 1 (pins west) face walker
# channel A, banks 2 and 3 face channel B. The pairs stand back to back, so
# that the two channels are about 70 um apart.
# The strips are flipped upside down (R180 and MX), which puts addr_in at
# their south end and rd_out at the north end. In the first trial placement,
# upright strips left the walkers and arbiters at the channels' south end,
# pulled there by insert and the lanes, and the chain loop ran from rd_out
# down to them and back up to addr_in at the strips' north end (377 um along
# the worst path). Flipped, the loop runs from rd_out down to the arbiters
# beside addr_in, and its worst path spans about 165 um from pin to pin.
set strip [dict get $chain_banks 0]
set strip_width [macro_width $strip]
set strip_height [macro_height $strip]
set strip_y [grid_y [expr {$core_top - $strip_height}] down]
set x $core_left
foreach bank {0 1 2 3} orient {R180 MX R180 MX} gap [list $chain_channel [expr {2 * $macro_halo}] $chain_channel 0] {
    put_macro [dict get $chain_banks $bank] $x $strip_y $orient
    set x [grid_x [expr {$x + $strip_width + $gap}] up]
}

# Head macros
# They form a mirrored pair on the west edge under the chain strips, their
# pins facing a shared channel that holds the head read-modify-write. The
# stream pins enter on the west edge below them, where the intake sits.
set head [dict get $head_macros 0]
set head_width [macro_width $head]
set head_height [macro_height $head]
set head_y [grid_y [expr {$strip_y - 2 * $macro_halo - $head_height}] down]
put_macro [dict get $head_macros 0] $core_left $head_y MY
set head_x [grid_x [expr {$core_left + $head_width + $head_channel}] up]
put_macro [dict get $head_macros 1] $head_x $head_y R0
set head_right [expr {$head_x + $head_width}]

# Window banks
# The lanes, crossbar and lists sit in a band at the elbow, below the
# notch's inner corner. Banks 0 to 3 stand west of that band (pins east) and
# banks 4 to 7 east of it (pins west), two columns on each side and two banks
# to a column, which is the full height of the south leg. Each column has a
# pin channel in front of its pin edge. The inner columns' channels open
# into the lanes' band, and the outer columns' buses cross the inner banks
# on M5 to M7.
# The even split was kept after the first trial placement. Its read paths
# had over 450 ps of slack, so distance to the lanes is not what limits it.
# What does is the outer columns' buses crossing the inner banks, where
# global routing found its only hot spots. Any other split puts a third
# column on one side, whose buses would cross two banks.
set bank [dict get $window_banks 0]
set bank_width [macro_width $bank]
set bank_height [macro_height $bank]
set bank_low $core_bottom
set bank_high [grid_y [expr {$leg_top - $bank_height}] down]
set west_column [grid_x [expr {$head_right + 2 * $macro_halo}] up]
set east_column [grid_x [expr {$core_right - $bank_width}] down]
foreach {first orient x_step} [list 0 MY [expr {$bank_width + $window_pin_channel}] \
                                   6 R0 [expr {-($bank_width + $window_pin_channel)}]] {
    set x [expr {$first == 0 ? $west_column : $east_column}]
    foreach column {0 1} {
        set low_bank [expr {$first == 0 ? 2 * $column : $first - 2 * $column}]
        put_macro [dict get $window_banks $low_bank] $x $bank_low $orient
        put_macro [dict get $window_banks [expr {$low_bank + 1}]] $x $bank_high $orient
        set x [grid_x [expr {$x + $x_step}] [expr {$x_step > 0 ? "up" : "down"}]]
    }
}

# Keep-outs
# A hard placement blockage rings every macro. In front of each window
# bank's pin edge a soft blockage keeps global placement out, so that the
# 256 rd_out pins on every M4 track can escape. It is soft because the taps
# at the row ends stand inside it, and legalisation may still use it.
set halo [expr {round($macro_halo * $dbu)}]
set pin_channel [expr {round($window_pin_channel * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    if {[$inst getOrient] eq "MY"} {
        set channel [odb::dbBlockage_create $block $x2 [$box yMin] [expr {$x2 + $pin_channel}] [$box yMax]]
    } else {
        set channel [odb::dbBlockage_create $block [expr {$x1 - $pin_channel}] [$box yMin] $x1 [$box yMax]]
    }
    $channel setSoft
}

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
