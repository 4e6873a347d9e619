# ----------------------------------------------------------------------------
# post_cts.tcl    Constraints again on the built tree, then repair
# ----------------------------------------------------------------------------
# Port budgets follow the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(LLE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
