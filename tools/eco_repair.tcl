# Hook of the ECO scripts (ECO_REPAIR_HOOK): the repair after routing, in the router's own
# command, on the modes and scenes that the ECO script has loaded.

# REPAIR ON EXTRACTED WIRES
# The released cells are locked, and the repair may neither move nor remove them: it sizes them
# or adds cells in free sites only.
set extract_options [expr {[info exists ::env(ECO_EXTRACT_OPTIONS)] ? $::env(ECO_EXTRACT_OPTIONS) : {}}]
set repair_options [expr {[info exists ::env(ROUTE_REPAIR_OPTIONS)] ? $::env(ROUTE_REPAIR_OPTIONS) : {}}]
set hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : $::env(REPAIR_HOLD_MARGIN)}]
repair_routed_timing {*}$repair_options -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -exact {*}$extract_options] \
    -repair_args {-skip_buffer_removal -skip_cell_moves -skip_placing_again} \
    -hold_args {-skip_cell_moves -skip_placing_again}
