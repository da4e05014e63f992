# Hand-off abstract in a parent that places and routes in the notch
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/read_step.tcl

set faults {}
set out $::env(CHECK_OUT)

read_kit_lefs
read_step abstract {
    read_lef $::env(CHECK_LEF)
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $::env(CHECK_LIB)
read_step parent {
    read_verilog [file dirname [info script]]/handoff_notch.v
    link_design handoff_notch
}

# Parent of the block's box, the block at its origin
set master [[ord::get_db] findMaster $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
place_inst -name u_block -location {0 0} -orientation R0 -status FIRM

# Registers 10 and 12 um north of their pins, on the row and site grid
set row_site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
foreach {register pin distance} {u_capture m_valid 10 u_ready m_ready 12} {
    set box [[$master findMTerm $pin] getBBox]
    set x [expr {round(([$box xMin] / double($dbu) - 1) / $site_width) * $site_width}]
    set y [expr {round(([$box yMax] / double($dbu) + $distance) / $row_height) * $row_height}]
    place_inst -name $register -location [list $x $y] -status FIRM
    puts "handoff notch: $register at ($x, $y) for $pin"
}
set clock_x [expr {[[[$master findMTerm m_valid] getBBox] xMin] / double($dbu)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $height] -force_to_die_boundary
place_pin -pin_name match_valid -layer $pin_layer_vertical -location [list [expr {$clock_x + 4}] $height] \
    -force_to_die_boundary

# Route
if {[catch {global_route} message]} {
    lappend faults "global route: $message"
} elseif {[catch {detailed_route -output_drc $out/notch_drc.rpt} message]} {
    lappend faults "detailed route: $message"
} else {
    set markers [llength [regexp -all -inline {violation type} [read [open $out/notch_drc.rpt]]]]
    if {$markers > 0} {
        lappend faults "$markers routing violations ($out/notch_drc.rpt)"
    }
}
foreach name {block_valid ready_q} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL"} {
        lappend faults "net $name is not routed"
    }
}
write_def $out/notch.def

# Verdict
foreach fault $faults {
    puts "handoff notch: $fault"
}
if {[llength $faults] > 0} {
    puts "handoff notch: FAIL, [llength $faults] faults"
    exit 1
}
puts "handoff notch: PASS"
