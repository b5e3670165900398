source [file join [file dirname [info script]] pad_buffers.tcl]

# The new buffers drive the long pad nets, so their slew and load are repaired before timing.
estimate_parasitics -placement
repair_design

# Setup repair ahead of legalization. The clocks are still ideal, so hold waits for the tree.
repair_timing -setup -repair_tns 100
