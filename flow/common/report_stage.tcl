# One mode at one corner, behind the built tree
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
    set spef [file rootname $::env(STAGE_ODB)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -$::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_units
report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TREE WITHOUT DERATES
unset_timing_derate
report_clock_latency -digits 3
