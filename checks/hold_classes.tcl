# Hold-repair cells of a routed database, classed by what their paths join
source [file dirname [info script]]/../flow/settings.tcl

# The target for the next release
set hold_cell_limit 2000
if {[info exists ::env(HOLD_CELL_LIMIT)]} {
    set hold_cell_limit $::env(HOLD_CELL_LIMIT)
}
set db_file $::env(HOLD_CHECK_DB)
set out $::env(HOLD_CHECK_OUT)

set lines {}
proc say {text} {
    lappend ::lines "hold classes: $text"
    puts "hold classes: $text"
}
proc finish {verdict} {
    say $verdict
    set report [open $::out w]
    puts $report [join $::lines \n]
    close $report
    exit [string match FAIL* $verdict]
}

if {![file exists $db_file]} {
    finish "FAIL, no database $db_file"
}
read_db $db_file
read_corner_libraries
set ::clock_tree_built 1
read_sdc $::env(HOLD_CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    finish "FAIL, $db_file has no routed signal net"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
say "$db_file, extracted, FF corner"

# Register pins
# The timer's registers include the SRAMs but leave out the clock gates,
# which are added by their master.
set role [dict create]
foreach {kind option} {clock -clock_pins data -data_pins output -output_pins} {
    foreach pin [all_registers $option] {
        dict set role [sta::sta_to_db_pin $pin] $kind
    }
}
set clock_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict set role [$inst findITerm CLK] clock
        dict set role [$inst findITerm ENA] data
        dict set role [$inst findITerm SE] data
        dict set role [$inst findITerm GCLK] clock
    }
    foreach iterm [$inst getITerms] {
        if {[dict exists $role $iterm] && [dict get $role $iterm] eq "clock" && [$iterm isInputSignal]} {
            dict set clock_of $inst $iterm
        }
    }
}

proc is_sram {inst} {
    return [expr {[[$inst getMaster] getName] in $::macro_masters}]
}

# A buffer or inverter, or any other cell with one input and one output
proc one_in_one_out {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_on {net} {
    if {$net eq "NULL"} {
        return {}
    }
    return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# Gate of a clock net
# The net is traced back through buffers and inverters to the clock gate
# above it, or to the free tree's root, which counts as one gate.
set gates [dict create]
proc gate_of {net} {
    set start $net
    if {[dict exists $::gates $start]} {
        return [dict get $::gates $start]
    }
    set gate free
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        if {![one_in_one_out $inst]} {
            break
        }
        set net [[signal_input $inst] getNet]
    }
    dict set ::gates $start $gate
    return $gate
}

# Leaf, gate or neither shared by two clock pins
proc relation {launch capture} {
    if {[$launch getNet] eq [$capture getNet]} {
        return "same leaf"
    }
    if {[gate_of [$launch getNet]] eq [gate_of [$capture getNet]]} {
        return "same gate"
    }
    return across
}

set arrivals [dict create]
proc arrival {iterm} {
    if {![dict exists $::arrivals $iterm]} {
        dict set ::arrivals $iterm [rise_arrival [sta::db_to_sta_pin $iterm] fast]
    }
    return [dict get $::arrivals $iterm]
}

# Repair cells
# The layout tool names its hold buffers hold<N>. Delay cells count too,
# wherever they sit, since a later flow repairs hold with them.
set repair [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] || [regexp {^HB[1-4]xp67_} $master]} {
        dict set repair $inst 1
        dict incr masters $master
    }
}
set cell_count [dict size $repair]
say "$cell_count repair cells, limit $hold_cell_limit"
dict for {master count} $masters {
    say [format "  %-24s %6d" $master $count]
}

# Buffered paths
# A path starts at a repair cell whose input is not driven by another one
# and follows repair cells forward to the pins they finally drive. Cells
# that no path reaches, such as a loop or an undriven tail, stay
# unclassified.
set paths {}
set branched 0
dict for {inst -} $repair {
    set input [signal_input $inst]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [dict exists $repair [$driver getInst]]} {
        continue
    }
    set cells {}
    set last {}
    set sinks {}
    set ports {}
    set dangling 0
    set branches 0
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend cells $cell
        set output [$cell getFirstOutput]
        set loads 0
        set next 0
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set load_net [$output getNet]
            foreach iterm [$load_net getITerms] {
                if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                if {[dict exists $repair [$iterm getInst]]} {
                    lappend stack [$iterm getInst]
                    incr next
                } else {
                    lappend sinks $iterm
                }
            }
            foreach bterm [$load_net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} {
                    lappend ports [$bterm getName]
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            set dangling 1
        }
        if {$next == 0} {
            lappend last $cell
        } elseif {$next > 1} {
            incr branches
        }
    }
    if {$branches > 0} {
        incr branched
    }
    lappend paths [dict create cells $cells last $last driver $driver net $net sinks $sinks ports $ports dangling $dangling]
}

# Ends of a path
# Driver kinds: register or sram output, port (a port, or a cell with one
# input and one output on a port), scan port (the same for scan_in), logic,
# or none. Sink kinds: si, data (any other register data pin), sram, port,
# logic, or other (a register's clock or output pin).
proc driver_kind {driver net} {
    if {$driver eq "NULL"} {
        set names [port_on $net]
        if {[llength $names] == 0} {
            return none
        }
        return [expr {[string match scan_in* [lindex $names 0]] ? "scan port" : "port"}]
    }
    set inst [$driver getInst]
    if {[dict exists $::role $driver]} {
        if {[dict get $::role $driver] ne "output"} {
            return other
        }
        return [expr {[is_sram $inst] ? "sram" : "register"}]
    }
    if {[one_in_one_out $inst]} {
        set names [port_on [[signal_input $inst] getNet]]
        if {[llength $names] > 0} {
            return [expr {[string match scan_in* [lindex $names 0]] ? "scan port" : "port"}]
        }
    }
    return logic
}

proc sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::role $iterm]} {
        if {[dict get $::role $iterm] ne "data"} {
            return other
        }
        if {[is_sram $inst]} {
            return sram
        }
        return [expr {[[$iterm getMTerm] getName] eq "SI" ? "si" : "data"}]
    }
    if {[one_in_one_out $inst] && [llength [port_on [[$inst getFirstOutput] getNet]]] > 0} {
        return port
    }
    return logic
}

# Classes, first match wins
#   scan link              every sink an SI pin, driven by a register or a scan_in port
#   scan link shared       an SI pin among other sinks
#   SRAM                   an SRAM pin at either end
#   port                   a port at either end
#   register to register   register output to register data pins only, split
#                          by the clock pins: all on the launching register's
#                          leaf net, all behind its clock gate (or all on the
#                          free tree), or otherwise across
#   combinational          a logic gate at either end
# A path with no driver, no sink, a cell that drives nothing, or a clock or
# output pin of a register among its ends fits none.
proc classify {driver_kind sink_kinds relations dangling} {
    if {$driver_kind in {none other} || [llength $sink_kinds] == 0 || $dangling || "other" in $sink_kinds} {
        return unclassified
    }
    set kinds [lsort -unique $sink_kinds]
    if {$kinds eq "si" && $driver_kind in {register "scan port"}} {
        return "scan link"
    }
    if {"si" in $kinds && [llength $kinds] > 1} {
        return "scan link shared"
    }
    if {$driver_kind eq "sram" || "sram" in $kinds} {
        return SRAM
    }
    if {$driver_kind in {port "scan port"} || "port" in $kinds} {
        return port
    }
    if {$driver_kind eq "register" && $kinds eq "data"} {
        set tiers [lsort -unique $relations]
        if {$tiers eq [list "same leaf"]} {
            return "register to register, same leaf"
        }
        if {"across" ni $tiers} {
            return "register to register, same gate"
        }
        return "register to register, across"
    }
    if {$driver_kind eq "logic" || "logic" in $kinds} {
        return combinational
    }
    return unclassified
}

# Skew of a path, capture minus launch at the FF corner
# With a register or SRAM at both ends it is read straight, from the latest
# capture, which needs the most delay. Otherwise the timer's worst hold path
# through the path's last cells gives the two registers. Either way the two
# clock pins share a leaf net, a gate or neither, and a path whose timed
# ends include a port, or which has no timed hold path, has no skew.
set class_names {{scan link} {scan link shared} SRAM port {register to register, same leaf}
    {register to register, same gate} {register to register, across} combinational unclassified}
foreach name $class_names {
    set class_cells($name) 0
    set class_paths($name) 0
    set class_skews($name) {}
    set class_ends($name) [dict create]
}
set unclassified_examples {}
set timed_paths 0

foreach path $paths {
    dict with path {}
    set kind [driver_kind $driver $net]
    set sink_kinds [lmap iterm $sinks {sink_kind $iterm}]
    if {[llength $ports] > 0} {
        lappend sink_kinds port
    }
    set launch {}
    if {$kind in {register sram}} {
        set launch [dict get $clock_of [$driver getInst]]
    }
    set captures {}
    foreach iterm $sinks sink_kind $sink_kinds {
        if {$sink_kind in {si data sram}} {
            lappend captures [dict get $clock_of [$iterm getInst]]
        }
    }
    set relations [lmap capture $captures {
        expr {$launch eq {} ? "none" : [relation $launch $capture]}
    }]
    set class [classify $kind $sink_kinds $relations $dangling]

    set skew {}
    set ends {}
    if {$class eq "unclassified"} {
        if {[llength $unclassified_examples] < 5} {
            set sink_text [expr {[llength $sink_kinds] > 0 ? [join [lsort -unique $sink_kinds] ", "] : "none"}]
            lappend unclassified_examples [format "%s (driver %s, sinks %s%s)" [[lindex $cells 0] getName] \
                $kind $sink_text [expr {$dangling ? ", a cell drives nothing" : ""}]]
        }
    } elseif {$launch ne {} && [llength $captures] == [llength $sink_kinds]} {
        foreach capture $captures relation $relations {
            set value [expr {[arrival $capture] - [arrival $launch]}]
            if {$skew eq {} || $value > $skew} {
                set skew $value
                set ends $relation
            }
        }
    } else {
        incr timed_paths
        set through [lmap cell $last {sta::db_to_sta_pin [$cell getFirstOutput]}]
        set worst [lindex [find_timing_paths -path_delay min -scenes fast -through $through] 0]
        set ends untimed
        if {$worst ne ""} {
            set start [sta::sta_to_db_pin [get_property $worst startpoint]]
            set end [sta::sta_to_db_pin [get_property $worst endpoint]]
            set ends port
            if {$start ne "NULL" && $end ne "NULL"
                && [dict exists $clock_of [$start getInst]] && [dict exists $clock_of [$end getInst]]} {
                set timed_launch [dict get $clock_of [$start getInst]]
                set timed_capture [dict get $clock_of [$end getInst]]
                set skew [expr {[arrival $timed_capture] - [arrival $timed_launch]}]
                set ends [relation $timed_launch $timed_capture]
            }
        }
    }
    incr class_cells($class) [llength $cells]
    incr class_paths($class)
    if {$skew ne {}} {
        lappend class_skews($class) $skew
    }
    if {$ends ne {}} {
        dict incr class_ends($class) $ends
    }
}

# Cells that no path reached
set reached 0
foreach name $class_names {
    incr reached $class_cells($name)
}
incr class_cells(unclassified) [expr {$cell_count - $reached}]

# Table
proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

say [format "%-34s %5s %5s %5s %5s %6s %5s %7s %7s %7s" class cells paths leaf gate across other \
    "min" median "max"]
set untimed 0
foreach name $class_names {
    set values $class_skews($name)
    if {[llength $values] > 0} {
        set low [format %.1f [tcl::mathfunc::min {*}$values]]
        set middle [format %.1f [median $values]]
        set high [format %.1f [tcl::mathfunc::max {*}$values]]
    } else {
        lassign {- - -} low middle high
    }
    set ends $class_ends($name)
    set tally [lmap relation {{same leaf} {same gate} across} {
        expr {[dict exists $ends $relation] ? [dict get $ends $relation] : 0}
    }]
    set other [expr {$class_paths($name) - [tcl::mathop::+ {*}$tally]}]
    if {[dict exists $ends untimed]} {
        incr untimed [dict get $ends untimed]
    }
    say [format "%-34s %5d %5d %5d %5d %6d %5d %7s %7s %7s" $name $class_cells($name) $class_paths($name) \
        {*}$tally $other $low $middle $high]
}
say [format "%-34s %5d %5d" total $cell_count [llength $paths]]
say "leaf, gate, across: paths whose two clock pins share a leaf net, a gate, or neither"
say "other: a port at one end, no timed hold path ($untimed), or unclassified"
say "skew: ps at the FF corner, capture clock minus launch clock, one figure per path"
say "$branched paths branch, $timed_paths took their registers from the timer's worst hold path"
foreach example $unclassified_examples {
    say "unclassified: $example"
}

if {$class_cells(unclassified) > 0} {
    finish "FAIL, $class_cells(unclassified) of $cell_count repair cells unclassified"
}
if {$cell_count > $hold_cell_limit} {
    finish "FAIL, $cell_count repair cells, limit $hold_cell_limit"
}
finish "PASS, $cell_count repair cells in [llength $paths] paths, limit $hold_cell_limit"
