# ==========================================================================
# place_repair.tcl : setup repair on the legal placement
# ==========================================================================

# The stock flow repairs setup only after the clock tree. Sizing and
# buffering here, on placement parasitics with ideal clocks, lets the placed
# figures show what the logic depth costs rather than weak drivers. Hold is
# left for after the tree.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers and clones from the resize step and from this repair join the grid
global_connect
