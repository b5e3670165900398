# SCAN FLOPS
# The swap must come before the power grid, and the chains are stitched after global placement.
source [file join [file dirname [info script]] ../common/scan_swap.tcl]
