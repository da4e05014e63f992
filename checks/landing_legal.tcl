# Spare landings as different nets
# Each tied input's landing is moved onto a net of its own and the tie nets
# lose their wire, then the router's checker runs on the whole layout. Any
# marker but the opens of the bare tie nets means two landings, or a landing
# and another wire, could not carry different nets where they stand.
source [file dirname [info script]]/../flow/landing_wires.tcl
read_db $::env(LANDING_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set out $::env(LANDING_OUT)

set count 0
set ties {}
foreach net [$block getNets] {
    if {![string match spare_*_tie* [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    lappend ties [$net getName]
    set landings {}
    foreach path [wire_paths [$net getWire]] {
        if {[llength $path] >= 4 && [lindex $path 0 1] eq $m1 && [lindex $path 2 0] eq "via"
            && [lindex $path 3 0] eq "rect" && [lrange [lindex $path 3] 1 end] eq {-21 -9 21 9}} {
            lappend landings $path
        }
    }
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
    foreach path $landings {
        lassign [lindex $path 1] - x y
        set own [odb::dbNet_create $block "landing_alone_[incr count]"]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach item [$iterm getGeometries] {
                lassign $item layer rect
                if {$layer eq $m1 && [$rect xMin] <= $x && $x <= [$rect xMax]
                    && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    [$iterm getInst] setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $own
                }
            }
        }
        write_paths $own [list $path]
    }
}
puts "landing legality: $count tied landings on nets of their own, [llength $ties] tie nets bare"
if {$count == 0} {
    puts "landing legality: FAIL, no landing found"
    exit 1
}

detailed_route -check_only -output_drc $out
set report [open $out]
set text [read $report]
close $report
set other 0
foreach {- type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
    if {$type eq "Open" && [llength $sources] == 1 && [regsub {^net:} $sources {}] in $ties} {
        continue
    }
    incr other
    if {$other <= 5} {
        puts "landing legality: $type between $sources"
    }
}
puts "landing legality: [regexp -all -line {^violation type} $text] markers, $other of them not a bare tie net's open"
puts [expr {$other == 0 ? "landing legality: PASS" : "landing legality: FAIL"}]
