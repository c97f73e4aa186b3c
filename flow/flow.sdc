# ==========================================================================
# flow.sdc : functional constraints as the flow reads them
# ==========================================================================

# The flow copies this file between stages, so it names the mode file by path
source $::env(BOWHEAD_SDC)
