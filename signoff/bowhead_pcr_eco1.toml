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
  "u_register_file/_2133_",
  "u_register_file/load_slew16963", "u_register_file/wire16966", "u_register_file/fanout16965",
  "hold17958", "u_register_file/hold17957",
]
reason = "the ECO adds three registers on clock leaves; its cones leave without loads the AO21 ahead of hold_word[0], the tie cell of result_word[0], and the old next-state gates of s_axi_awready and s_axi_arready with their repair and hold buffers"

# --------------------------------------------------------------------------
# Goals, from the patch's synthesized cones
# --------------------------------------------------------------------------

# Three registers, 23 gates (the three handshake term gates and three
# inverters of the valids, 17 in copied cones and the flag's logic), and an
# HB4xp67 behind each of the three input pins and the two nets close behind
# a port that the new gates read
[[goal]]
figure = "cells_added"
max    = 31

# The 12 cells that the cones leave without loads
[[goal]]
figure = "cells_removed"
max    = 12

[[goal]]
figure = "cells_moved"
max    = 0

# The 155 nets of the held routing's first round (79 whose pins change and
# 76 held nets with wires beside the new cells' pins), one
# net for each removed cell, and 20 more for the checker's rounds
[[goal]]
figure = "nets_rerouted"
max    = 187
