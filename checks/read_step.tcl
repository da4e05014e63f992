# Read steps whose warnings count as faults

# Runs one read step and adds each warning or error it gives to faults
proc read_step {label script} {
    global faults
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    foreach line [split $output \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            lappend faults "$label: $line"
        }
    }
    if {$failed} {
        lappend faults "$label: $message"
    }
}
