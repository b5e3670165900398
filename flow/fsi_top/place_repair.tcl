# Setup repair ahead of legalization. The clocks are still ideal, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
