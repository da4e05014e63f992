# One mode's constraints with every figure resolved, for the hand-off, read
# from one or more files
source [file dirname [info script]]/settings.tcl

read_db $::env(HANDOFF_DB)
read_slow_libraries
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The port budgets in the source SDC count from the clock's mean arrival at
# the registers, through a helper of the sign-off package. Written out, they
# refer to the register clock pin that the helper chose, and need no helper.
write_sdc -no_timestamp $::env(HANDOFF_OUT)
