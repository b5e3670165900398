# Hook of the ECO scripts (ECO_CHECK_HOOK): the router's own checks of a routed design. Any
# violation or wiring fault stops the stage.
set check_report $::env(ECO_WORK_DIR)/check_drc_$::eco_check_step.rpt
detailed_route -check_only -output_drc $check_report
if {[file exists $check_report] && [file size $check_report] > 0} {
    utl::error FLW 940 "ECO $::eco_check_step: the router's check found violations ($check_report)."
}
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    utl::error FLW 941 "ECO $::eco_check_step: $wiring_faults wiring faults."
}
