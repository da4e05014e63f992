# Hand-off views of the final database for one corner
source [file dirname [info script]]/settings.tcl

read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# Abstract
if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# This corner's libraries only
# With both corners loaded, the fast model took the slow clock-to-output,
# which would hide hold misses at the parent.
set tag [dict get $corner_tags $corner]
define_corners $corner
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

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.$corner.spef
read_spef $out/$design.$corner.spef

# Constraints
# The SDC comes without its set_driving_cell lines, because the model would
# otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

puts "corner $corner: worst setup and hold"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -to [get_ports m_valid] -format full_clock

# Timing model
write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib
