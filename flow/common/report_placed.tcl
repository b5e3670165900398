# Functional constraints at the slow corner, with the placement's wire estimate
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(SIGNOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
