# ============================================================================
# cts.tcl  --  port budgets against the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# and timing is repaired against them. SDC_FILE is no longer set by now.
set ::clock_tree_built 1
read_sdc $::env(UWD_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
