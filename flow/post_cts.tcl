# ==========================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ==========================================================================

# Port budgets count from the mean clock arrival, which exists only now, so
# the mode file is read again with the tree marked as built. The flow has
# dropped SDC_FILE by this step, hence the project's own variable.
set ::clock_tree_built 1
source $::env(BOWHEAD_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock and repair buffers join the grid
global_connect

report_tns
report_wns
