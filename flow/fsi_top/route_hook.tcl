# The top's step after detailed routing: the repair of both modes on extracted wires that every
# level runs (ROUTE_REPAIR_TCL), then a diode beside each gate that the repairs before and after
# routing put on a partition output net (partition_diodes_route.tcl).
source $::env(ROUTE_REPAIR_TCL)
source $::env(PARTITION_DIODES_ROUTE_TCL)
