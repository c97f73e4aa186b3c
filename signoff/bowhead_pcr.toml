# ==========================================================================
# bowhead_pcr.toml : sign-off configuration of the bowhead_pcr level
# ==========================================================================

include = "signoff/bowhead_pcr.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two outside the block, and both rise together
related_clocks = [["clk", "axi_clk"]]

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

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------------
# Clocks and crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted at any time and enters a two-stage synchronizer in its own domain"

# --------------------------------------------------------------------------
# Scan inserted by the flow
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# --------------------------------------------------------------------------
# Structures the flow adds
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and axi_clk trees"
