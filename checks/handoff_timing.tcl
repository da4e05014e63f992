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

# Worst slack of each kind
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
    if {$slack < 0} {
        lappend faults "worst $label slack [format %.1f $slack] ps is negative"
    }
}

# Slack as a figure, or empty where the timer has none
proc finite_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        return ""
    }
    return $slack
}

proc is_constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Clocked registers
# Every flop, clock gate and SRAM must see a clock at its clock pin, found by
# the timer's register query and by the masters' names, so that a query that
# comes back short still leaves the named cells to be checked.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach {masters port} {{*DFF* SDF*} CLK ICG* CLK fakeram* clk} {
    foreach master $masters {
        foreach cell [get_cells -quiet * -filter "ref_name =~ $master"] {
            set pin [get_pins -quiet [get_full_name $cell]/$port]
            if {$pin eq ""} {
                lappend faults "[get_full_name $cell] has no pin $port"
                continue
            }
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
set unclocked {}
dict for {name pin} $clock_pins {
    if {[is_constant $pin] || [llength [get_property $pin clocks]] == 0} {
        lappend unclocked $name
    }
}
puts "handoff timing: [dict size $clock_pins] register clock pins, [llength $unclocked] without a clock"
if {[dict size $clock_pins] == 0} {
    lappend faults "no register clock pin found"
}
foreach name [lrange $unclocked 0 9] {
    lappend faults "unclocked register: $name"
}
if {[llength $unclocked] > 10} {
    lappend faults "[expr {[llength $unclocked] - 10}] more unclocked registers"
}

# Constrained endpoints
# Every endpoint must have a setup and a hold check, apart from three kinds
# that end no timed path: a pin held constant, a cell output without a load
# (an unused SRAM output), and an input whose every arc through its cell is
# disabled by a constant (the clock mux's scan_clk input in func). The mode
# may also name ports whose hold it leaves untimed (CHECK_HOLD_EXEMPT), and an
# endpoint without hold passes only when every start point behind it is one
# of them. Only the first few hundred endpoints without a check are sorted,
# since more than that is a fault however they fall.
set exempt {}
if {[info exists ::env(CHECK_HOLD_EXEMPT)]} {
    foreach name $::env(CHECK_HOLD_EXEMPT) {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            lappend faults "hold exemption names no port: $name"
            continue
        }
        lappend exempt [get_full_name $port]
    }
}

proc ends_no_path {pin} {
    if {[is_constant $pin]} {
        return "constant"
    }
    if {[get_property $pin direction] eq "output" && [get_ports -quiet [get_full_name $pin]] eq ""} {
        set net [$pin net]
        if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
            return "unloaded output"
        }
    }
    set live [llength [get_fanout -from $pin -trace_arcs enabled -flat]]
    set all [llength [get_fanout -from $pin -trace_arcs all -flat]]
    if {$live == 1 && $all > 1} {
        return "disabled input"
    }
    return ""
}

proc behind_exempt {pin exempt} {
    set starts {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![is_constant $start]} {
            lappend starts [get_full_name $start]
        }
    }
    if {[llength $starts] == 0} {
        return ""
    }
    foreach start $starts {
        if {$start ni $exempt} {
            return ""
        }
    }
    return $starts
}

set endpoints [sta::endpoints]
set unchecked {}
foreach pin $endpoints {
    set setup [expr {[finite_slack $pin slack_max] ne ""}]
    set hold [expr {[finite_slack $pin slack_min] ne ""}]
    if {!$setup || !$hold} {
        lappend unchecked [list $pin $setup $hold]
    }
}
set sort_limit 200
set kinds [dict create]
set missing {}
foreach entry [lrange $unchecked 0 [expr {$sort_limit - 1}]] {
    lassign $entry pin setup hold
    set name [get_full_name $pin]
    set kind [ends_no_path $pin]
    if {$kind eq "" && $setup && [llength $exempt] > 0} {
        set starts [behind_exempt $pin $exempt]
        if {$starts ne ""} {
            set kind "hold untimed from [join $starts {, }]"
        }
    }
    if {$kind ne ""} {
        dict incr kinds $kind
        puts "handoff timing: $name has no [expr {$setup ? {hold} : {setup}}] check ($kind)"
        continue
    }
    lappend missing "$name, no [expr {$setup ? {hold} : {setup}}] check"
}
set unsorted [expr {max(0, [llength $unchecked] - $sort_limit)}]
puts "handoff timing: [llength $endpoints] endpoints, [llength $unchecked] without a setup or hold check"
dict for {kind count} $kinds {
    puts "handoff timing:   $count $kind"
}
if {[llength $endpoints] == 0} {
    lappend faults "no endpoint found"
}
foreach name [lrange $missing 0 9] {
    lappend faults "unconstrained endpoint: $name"
}
set more [expr {[llength $missing] - 10 + $unsorted}]
if {$more > 0} {
    lappend faults "$more more endpoints without a setup or hold check"
}

# Verdict
finish
