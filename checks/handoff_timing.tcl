# Hand-off netlist, parasitics and mode constraints of one corner, read back in the timer
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/read_step.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set tag [dict get $corner_tags $corner]
set faults {}

proc finish {} {
    global faults corner mode
    foreach fault $faults {
        puts "handoff timing: $fault"
    }
    if {[llength $faults] > 0} {
        puts "handoff timing: FAIL, [llength $faults] faults at the $corner corner in $mode"
        exit 1
    }
    puts "handoff timing: PASS at the $corner corner in $mode"
}

# Kit of this corner, the SRAMs' typical views and the netlist
read_kit_lefs
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_step netlist {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
}
if {[llength $faults] > 0} {
    finish
}

# Parasitics
# The report counts every driver pin without parasitics, and the outputs of
# spare cells and unused adder and SRAM outputs are among them. Such a pin
# has no net, or a net without a load and without a wire, so it is counted
# apart. Any other unannotated driver is a fault. The counts are read from
# the report itself, so a report that changes its wording fails here.
read_step parasitics {
    read_spef $::env(CHECK_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts 0
set listing 0
set unloaded 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        incr counts
        set listing [expr {$kind eq "unannotated"}]
        if {$kind eq "partially unannotated" && $count > 0} {
            lappend faults "$count partially unannotated drivers"
        }
        continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend faults "unannotated driver $name not found"
        continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
        incr unloaded
    } else {
        lappend faults "loaded net of $name not annotated"
    }
}
if {$counts != 2} {
    lappend faults "report_parasitic_annotation gave $counts of its 2 count lines"
}
puts "handoff timing: $unloaded driver pins without a loaded net, not annotated"

# Constraints of the mode, as handed off
read_step constraints {
    read_sdc $::env(CHECK_SDC)
}
report_checks -path_delay max -group_path_count 1 -format full_clock
report_checks -path_delay min -group_path_count 1 -format full_clock
foreach {label delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        lappend faults "no $label path"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend faults "worst $label path has no slack ($slack)"
        continue
    }
    puts "handoff timing: worst $label slack [format %.1f $slack] ps in $mode"
}

# Verdict
finish
