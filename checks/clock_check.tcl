# Clock skew and insertion delay of the built tree, at the slow and fast corners
source [file dirname [info script]]/../flow/settings.tcl

# Limits
# The chain macros' spread is the chain loop's budget (settings). Every
# macro must be clocked within the registers' own spread, at least a tenth of
# that spread inside either end, since it has no offset.
set macro_margin_share 0.1

read_corner_libraries
read_kit_lefs
read_def $::env(CLOCK_CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)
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
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}
puts "clock check: [expr {$routed ? {extracted} : {estimated}}] parasitics of $::env(CLOCK_CHECK_DEF)"

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sinks
# Registers are the edge-triggered cells that the tree clocks, clock gates
# aside. Macros are found by their masters.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell]} {
        lappend register_pins $pin
    }
}
set macro_pins {}
set chain_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        set pin [get_pins [$inst getName]/clk]
        lappend macro_pins $pin
        if {$master eq "fakeram7_2048x39"} {
            lappend chain_pins $pin
        }
    }
}
puts "clock check: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
if {[llength $register_pins] == 0 || [llength $macro_pins] != 14 || [llength $chain_pins] != 4} {
    puts "clock check: FAIL (expected registers, 14 macro and 4 chain macro clock pins)"
    exit 1
}

set failed 0
proc verdict {ok text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "  %-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}

foreach corner {slow fast} {
    puts "corner $corner"
    set register_arrivals [lmap pin $register_pins {arrival $pin $corner}]
    lassign [summary $register_arrivals] low mean high
    set skew [expr {$high - $low}]
    puts [format "  registers: insertion %.1f / %.1f / %.1f ps (min / mean / max)" $low $mean $high]
    verdict [expr {$skew <= $register_skew_limit}] \
        [format "register skew %.1f ps, limit %.1f ps" $skew $register_skew_limit]

    set margin [expr {$macro_margin_share * $skew}]
    foreach pin $macro_pins {
        set at [arrival $pin $corner]
        verdict [expr {$at >= $low + $margin && $at <= $high - $margin}] \
            [format "%s %.1f ps, %+.1f ps from the register mean, window %.1f to %.1f ps" [get_full_name $pin] $at [expr {$at - $mean}] [expr {$low + $margin}] [expr {$high - $margin}]]
    }

    lassign [summary [lmap pin $chain_pins {arrival $pin $corner}]] chain_low chain_mean chain_high
    verdict [expr {$chain_high - $chain_low < $chain_spread_limit}] \
        [format "chain macro spread %.1f ps, limit %.1f ps" [expr {$chain_high - $chain_low}] $chain_spread_limit]
}

if {$failed} {
    puts "clock check: FAIL"
    exit 1
}
puts "clock check: PASS"
