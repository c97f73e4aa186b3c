# ==========================================================================
# flow.sdc : functional constraints as the flow reads them
# ==========================================================================

# The flow copies this file between stages, so it names the mode file by path
source $::env(BOWHEAD_SDC)

# Fanout bound for the flow's repair only
# The accept loop's half select reached 300 loads through chains of slew
# buffers whose long wires cost 0.6 ns at SS. A bound makes repair build
# placed buffer trees. Sign-off reads the mode files, which set no fanout
# limit.
set_max_fanout 20 [current_design]
