# The top's step after detailed routing: the repair of both modes on extracted wires that every
# level runs (ROUTE_REPAIR_TCL), then a diode beside each gate on a partition output net and each
# block input that the repairs left without one (block_diodes_route.tcl), then the antenna repair
# with a margin below the limits (antenna_margin.tcl).
source $::env(ROUTE_REPAIR_TCL)
source $::env(BLOCK_DIODES_ROUTE_TCL)
source $::env(ANTENNA_MARGIN_TCL)
