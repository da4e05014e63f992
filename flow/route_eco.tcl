# SRAM clock moves, driver sizes, clock buffer flavours and hold cells that the route stage picked, on the routed database
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
read_corner_libraries
set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set edits [split [string trim [read [open [file dirname $::env(STAGE_IN)]/route_eco.txt]]] \n]
puts "route eco: [llength $edits] edits"

if {[llength $edits] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2-M5 $lower_layer_adjustment
    set_global_routing_layer_adjustment M6-M7 $upper_layer_adjustment
    global_route -start_incremental
    set touched [dict create]
    set resized {}
    foreach edit $edits {
        switch [lindex $edit 0] {
            move {
                lassign $edit kind inst_name pin_name net_name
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
                puts "route eco: $inst_name/$pin_name from [$old getName] to $net_name"
            }
            size {
                lassign $edit kind inst_name master_name
                set inst [$block findInst $inst_name]
                set master [[ord::get_db] findMaster $master_name]
                if {$inst eq "NULL" || $master eq "NULL"} {
                    error "cannot size $inst_name to $master_name"
                }
                $inst swapMaster $master
                lappend resized $inst
                puts "route eco: $inst_name now $master_name"
            }
            vt {
                # Another threshold flavour of the same footprint: the cell
                # stays where it is and its wires are kept
                lassign $edit kind inst_name master_name
                set inst [$block findInst $inst_name]
                set master [[ord::get_db] findMaster $master_name]
                if {$inst eq "NULL" || $master eq "NULL"} {
                    error "cannot swap $inst_name to $master_name"
                }
                set old [$inst getMaster]
                if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
                    || [llength [$old getMTerms]] != [llength [$master getMTerms]]} {
                    error "$master_name is not a flavour of [$old getName] with its footprint"
                }
                $inst swapMaster $master
                puts "route eco: $inst_name now $master_name, wires kept"
            }
            hold {
                lassign $edit kind pin_name master_name
                set pin [get_pins $pin_name]
                if {[llength $pin] != 1} {
                    error "no pin $pin_name"
                }
                set old [[sta::sta_to_db_pin $pin] getNet]
                set cell [insert_buffer -buffer_cell $master_name -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold]
                lappend resized [$block findInst [get_full_name $cell]]
                dict set touched [$old getName] $old
                puts "route eco: $master_name [get_full_name $cell] in front of $pin_name"
            }
            default {
                error "unknown edit: $edit"
            }
        }
    }

    # Only the resized and new cells move while they are legalised
    if {[llength $resized] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst $resized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        global_connect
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
