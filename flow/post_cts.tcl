# ==========================================================================
# post_cts.tcl : tree completion, constraints on the built tree, repair
# ==========================================================================

set flow_dir [file dirname [info script]]

# --------------------------------------------------------------------------
# Tree completion
# --------------------------------------------------------------------------

source $flow_dir/cts_leaf_split.tcl
source $flow_dir/cts_balance.tcl
source $flow_dir/cts_banks.tcl
estimate_parasitics -placement
source $flow_dir/cts_axi.tcl
source $flow_dir/grt_clock_trim.tcl

# --------------------------------------------------------------------------
# Constraints and repair
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree marked as built. The flow has
# dropped SDC_FILE by this step, hence the path by the script's folder;
# flow.sdc reads the mode file and adds the flow's own settings.
set ::clock_tree_built 1
source $flow_dir/flow.sdc

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock and repair buffers join the grid
global_connect

report_tns
report_wns
report_worst_slack -min
