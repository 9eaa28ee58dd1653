# ============================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree is built, so the constraints are read again before
# any repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
