# SRAM clock pins onto the tree nets that the route stage picked
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set moves [split [string trim [read [open [file dirname $::env(STAGE_IN)]/macro_clock.txt]]] \n]
puts "macro clocks: [llength $moves] SRAM clock pins to move"

if {[llength $moves] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
    set_global_routing_layer_adjustment M6-M7 $upper_layer_adjustment
    global_route -start_incremental
    set touched [dict create]
    foreach move $moves {
        lassign $move inst_name pin_name net_name
        set input [[$block findInst $inst_name] findITerm $pin_name]
        set old [$input getNet]
        set new [$block findNet $net_name]
        if {$new eq "NULL"} {
            error "no net $net_name"
        }
        $input disconnect
        $input connect $new
        dict set touched [$old getName] $old
        dict set touched $net_name $new
        puts "macro clocks: $inst_name/$pin_name from [$old getName] to $net_name"
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1
}

write_db $out/$design.odb
write_def $out/$design.def
