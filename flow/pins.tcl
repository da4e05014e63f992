# Pin placement by edge
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Notch corner from the rows
# The shortest rows end at the west leg's inner edge, and the longest rise to
# the south leg's top. The die edge lies one core margin outside each.
set leg_right 1e9
set core_right 0
foreach row [$block getRows] {
    set leg_right [expr {min($leg_right, [[$row getBBox] xMax])}]
    set core_right [expr {max($core_right, [[$row getBBox] xMax])}]
}
set leg_top 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] == $core_right} {
        set leg_top [expr {max($leg_top, [[$row getBBox] yMax])}]
    }
}
set notch_x [expr {$leg_right / double($dbu) + $core_margin}]
set notch_y [expr {$leg_top / double($dbu) + $core_margin}]
proc macro_box {master pattern} {
    global block dbu
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    error "no $master instance matches $pattern"
}
set head_box [macro_box fakeram_256x128 {gen_head\\?\[0\\?\]}]
set west_bank_box [macro_box fakeram7_64x256 {gen_bank\\?\[2\\?\]}]
set east_bank_box [macro_box fakeram7_64x256 {gen_bank\\?\[4\\?\]}]

# Pins on the notch's south edge
# The edge lies inside the die's bounding box, where place_pin's
# -force_to_die_boundary would take the pin to the outer edge. The pin is
# therefore put on the nearest vertical track with its top edge just short of
# the notch.
proc place_notch_pin {port layer location} {
    global block dbu notch_pin_setback
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set x [expr {round($origin + round(([lindex $location 0] * $dbu - $origin) / double($pitch)) * $pitch)}]
    set width [$tech_layer getWidth]
    set length [expr {max(2 * $width, int(ceil([$tech_layer getArea] / double($width))))}]
    set length [expr {$length + $length % 2}]
    set top [expr {round(([lindex $location 1] - $notch_pin_setback) * $dbu)}]
    set y [expr {($top - $length / 2) / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] $y] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
}

# Ports in the order given, spread evenly over one stretch of an edge
proc spread_pins {ports layer edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $position] }
            south { set location [list $position 0] }
            default { set location [list $position $edge] }
        }
        if {$edge in {west south}} {
            place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        } else {
            place_notch_pin $port $layer $location
        }
        set position [expr {$position + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Stream on the west edge
# They stay below the west head macro, whose M4 blockage would stop wires
# leaving a pin beside it.
set stream_ports [concat [bus s_axis_tdata 128] [bus s_axis_tkeep 16] \
    s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
spread_pins $stream_ports $pin_layer_horizontal west \
    [expr {$core_margin + 1}] [expr {[lindex $head_box 1] - $macro_halo}]

# Match output on the notch's south edge
# The output sits at the notch's inner corner, between the corner and the
# pin channel of the inner east bank column.
set output_ports [concat [bus m_data 128] m_valid m_ready]
spread_pins $output_ports $pin_layer_vertical $notch_y \
    [expr {$notch_x + $core_margin + 2}] \
    [expr {[lindex $east_bank_box 0] - $window_pin_channel - $macro_halo}]

# Clock, reset and scan on the south edge
# They share the lanes' band, with the clock and reset in the middle and a
# scan input and output pair for each chain on either side.
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set half [expr {[llength $scan_ports] / 2}]
set south_ports [concat [lrange $scan_ports 0 [expr {$half - 1}]] \
    test_mode scan_clk clk rst_n scan_en [lrange $scan_ports $half end]]
spread_pins $south_ports $pin_layer_vertical south \
    [expr {[lindex $west_bank_box 2] + $window_pin_channel + $macro_halo}] \
    [expr {[lindex $east_bank_box 0] - $window_pin_channel - $macro_halo}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports left unplaced: $unplaced"
}

write_db $::env(STAGE_OUT)/$design.odb
write_def $::env(STAGE_OUT)/$design.def
