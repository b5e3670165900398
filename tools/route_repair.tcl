# Hook after detailed routing (POST_DETAIL_ROUTE_TCL), in the router's own commands.

# MODES
# The flow times one mode. Here every mode of ROUTE_MODES ({name sdc ...}) is timed at both
# corners. The constraints are read after extraction, as sign-off reads them, so that the port
# budgets count from the same mean clock arrival. A mode's clocks start ideal, so each is set to
# propagate through the built tree: with ideal clocks the top read -1.2 ns of hold into the
# partitions and the repair put 373 delay cells on paths that then missed setup.
# ROUTE_EXTRACT_OPTIONS adds options to every extraction, such as the one that keeps abutted pad
# pins at the top.
set extract_options [expr {[info exists ::env(ROUTE_EXTRACT_OPTIONS)] ? $::env(ROUTE_EXTRACT_OPTIONS) : {}}]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) {*}$extract_options
set ::clock_tree_built 1
set first 1
foreach {mode sdc} $::env(ROUTE_MODES) {
    set_mode $mode
    if {!$first} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    set first 0
}

# REPAIR ON EXTRACTED WIRES
# ROUTE_REPAIR_OPTIONS adds options for one level (tools.mk sets them).
set repair_options [expr {[info exists ::env(ROUTE_REPAIR_OPTIONS)] ? $::env(ROUTE_REPAIR_OPTIONS) : {}}]
# A level may aim hold lower here than at the clock tree (ROUTE_HOLD_MARGIN).
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : $::env(REPAIR_HOLD_MARGIN)}]
repair_routed_timing {*}$repair_options -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact {*}$extract_options]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The route's own report predates the repair, so it is written again from the final wires.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
