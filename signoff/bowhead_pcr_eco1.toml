# ==========================================================================
# bowhead_pcr_eco1.toml : sign-off configuration of ECO 1, TRUNCATED flag
# ==========================================================================

include = ["signoff/bowhead_pcr.limits.toml", "signoff/bowhead_pcr.common.toml"]
name    = "bowhead_pcr_eco1"
design  = "build/eco1/design.json"

# The resynthesized patched RTL, so that equiv proves the ECO against it
[files]
synth = "build/eco1/flow/results/asap7/bowhead_pcr/base/1_2_yosys.v"
odb   = "build/eco1/flow/results/asap7/bowhead_pcr/base/6_final.odb"
gds   = "build/eco1/flow/results/asap7/bowhead_pcr/base/6_final.gds"

# --------------------------------------------------------------------------
# Against release 1.1
# --------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/bowhead_pcr/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  'u_cluster_match/product_truncated$_DFF_P_', 'u_cluster_match/match_truncated$_DFF_P_',
  'u_accept_loop/result_word\[0\]$_DFF_P_',
  "u_photon_output/_561_", "u_accept_loop/_4825__9",
]
reason = "the ECO adds three registers on clock leaves, and its cones leave the AO21 ahead of hold_word[0] and the tie cell of result_word[0] without loads"

# --------------------------------------------------------------------------
# Goals, from the patch's synthesized cones
# --------------------------------------------------------------------------

# Three registers and five gates, and up to twelve hold buffers
[[goal]]
figure = "cells_added"
max    = 20

# The AO21 and the tie cell, and up to four hold buffers of the old path
[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

# Cone, clock leaf, scan and scan enable nets, with hold buffers' nets
[[goal]]
figure = "nets_rerouted"
max    = 40
