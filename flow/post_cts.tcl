# ----------------------------------------------------------------------------
# post_cts.tcl : budgets against the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival once the tree stands
set ::clock_tree_built 1
source $::env(DFP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
