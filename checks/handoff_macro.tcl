# Hand-off abstract and timing model of one corner, read back in a parent
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/read_step.tcl

set corner $::env(CHECK_CORNER)
set tag [dict get $corner_tags $corner]
set faults {}

# Kit and the block's views
read_kit_lefs
read_lef $::env(CHECK_LEF)
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
read_liberty $::env(CHECK_LIB)
read_step parent {
    read_verilog [file dirname [info script]]/handoff_top.v
    link_design handoff_top
}

if {[get_libs -quiet ${design}_$corner] eq ""} {
    lappend faults "the model's library is not named ${design}_$corner"
}

# Pins of the abstract against the model
set inst [[ord::get_db_block] findInst u_block]
set master [$inst getMaster]
set lib_cell [get_lib_cells -quiet */$design]
if {[llength $lib_cell] != 1} {
    lappend faults "[llength $lib_cell] model cells named $design"
    set lib_cell NULL
}
set abstract_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr abstract_pins
    set name [$mterm getName]
    if {$lib_cell ne "NULL" && [$lib_cell find_liberty_port $name] eq "NULL"} {
        lappend faults "pin $name is in the abstract but not in the model"
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "pin $name is not connected in the parent"
    }
}
set model_pins 0
if {$lib_cell ne "NULL"} {
    set ports [$lib_cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            set names {}
            while {[$bits has_next]} {
                lappend names [get_name [$bits next]]
            }
            $bits finish
        } else {
            set names [list [get_name $port]]
        }
        foreach name $names {
            incr model_pins
            if {[$master findMTerm $name] eq "NULL"} {
                lappend faults "pin $name is in the model but not in the abstract"
            }
        }
    }
    $ports finish
}
puts "handoff macro: $abstract_pins signal pins in the abstract, $model_pins in the model"

# Timing through the block
# The clock is propagated, as at a parent after its tree is built. With an
# ideal clock the timer drops the block's own clock tree delay from the
# model's output arcs but keeps it in the input checks.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

proc path_slack {label args} {
    global faults
    if {[catch {find_timing_paths {*}$args -group_path_count 1} ends]} {
        lappend faults "path $label: $ends"
        return
    }
    if {[llength $ends] == 0} {
        lappend faults "no path $label"
        return
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend faults "path $label has no slack ($slack)"
        return
    }
    puts "handoff macro: $label slack [format %.1f $slack] ps"
}
path_slack "into s_axis_tvalid, setup" -to [get_pins u_block/s_axis_tvalid] -path_delay max
path_slack "into s_axis_tvalid, hold" -to [get_pins u_block/s_axis_tvalid] -path_delay min
path_slack "from m_valid, setup" -through [get_pins u_block/m_valid] -to [get_pins u_capture/D] -path_delay max
path_slack "from m_valid, hold" -through [get_pins u_block/m_valid] -to [get_pins u_capture/D] -path_delay min
foreach pin {s_axis_tvalid m_valid} {
    catch {report_checks -through [get_pins u_block/$pin] -path_delay min_max -format full_clock}
}

# Verdict
foreach fault $faults {
    puts "handoff macro: $fault"
}
if {[llength $faults] > 0} {
    puts "handoff macro: FAIL, [llength $faults] faults at the $corner corner"
    exit 1
}
puts "handoff macro: PASS at the $corner corner"
