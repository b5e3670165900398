# Hook after detailed routing (POST_DETAIL_ROUTE_TCL), in the router's own commands.

# MODES
# The flow times one mode. Here every mode of ROUTE_MODES ({name sdc ...}) is timed at both
# corners. The constraints are read after extraction, as sign-off reads them, so that the port
# budgets count from the same mean clock arrival.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
set first 1
foreach {mode sdc} $::env(ROUTE_MODES) {
    set_mode $mode
    if {!$first} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    read_sdc -mode $mode $sdc
    set first 0
}

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The route's own report predates the repair, so it is written again from the final wires.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
