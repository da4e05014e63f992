# Fill, supply connections and the final views
source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_IN)
set out $::env(STAGE_OUT)

# Net names
# A net that shares its name with an instance (each spare cluster's tie net
# and its tie cell) stops Verilog readers, which keep one name space for
# both. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v
