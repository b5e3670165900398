# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before the tree's timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_FLOW_SDC)

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
