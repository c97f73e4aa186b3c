# ==========================================================================
# bowhead_pcr_eco1.toml : sign-off configuration of ECO 1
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
# Modes
# --------------------------------------------------------------------------

# The patched functional constraints add the multicycle path of the
# qualified CONTROL clear
[[mode]]
name = "func"
sdc  = ["build/eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/constraints/shift.sdc"]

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
  "u_register_file/_1234_", "u_register_file/_1235_", "u_register_file/_1236_", "u_register_file/_1240_",
  "u_register_file/_2082_", "u_register_file/_2083_", "u_register_file/_2133_",
  "u_register_file/load_slew16963", "u_register_file/wire16966", "u_register_file/fanout16965",
  "hold17958", "hold17966", "u_register_file/hold17957", "u_register_file/hold17965",
  "u_register_file/hold18030",
]
reason = "the ECO adds three registers on clock leaves; its cones leave without loads the AO21 ahead of hold_word[0], the tie cell of result_word[0], and the old next-state gates of s_axi_awready, s_axi_wready and s_axi_arready with their repair and hold buffers"

# --------------------------------------------------------------------------
# Goals, from the patch's synthesized cones
# --------------------------------------------------------------------------

# Three registers, 24 gates (6 for the handshake terms, 18 in copied
# cones) and an HB4xp67 behind each of the three input pins that the new
# gates read
[[goal]]
figure = "cells_added"
max    = 30

# The 17 cells that the cones leave without loads, as the edits on the
# globally routed database removed them
[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_moved"
max    = 0

# The 81 nets whose pins change and the 17 nets of removed cells, up to
# 3.3 held nets freed beside each of the 30 new cells as in the first trial,
# and 10 more for the checker's rounds
[[goal]]
figure = "nets_rerouted"
max    = 210
