# ==========================================================================
# bowhead_pcr.toml : sign-off configuration of the bowhead_pcr level
# ==========================================================================

include = ["signoff/bowhead_pcr.limits.toml", "signoff/bowhead_pcr.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/bowhead_pcr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/bowhead_pcr/base/6_final.odb"
gds   = "build/flow/results/asap7/bowhead_pcr/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
