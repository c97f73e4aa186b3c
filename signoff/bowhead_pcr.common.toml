# ==========================================================================
# bowhead_pcr.common.toml : sign-off settings shared by the frozen design and its ECOs
# ==========================================================================

# About 60,000 cells: the tools' time-outs are tripled
patience = 3

# axi_clk is clk divided by two outside the block, and both rise together
related_clocks = [["clk", "axi_clk"]]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The specification budgets each track bank at 3 mW for IR analysis, and the
# limits add that figure to each bank. The kit's Liberty for this fake macro
# carries power tables of its own, so sign-off reads a build copy without
# them (make macro-views) and each bank counts exactly its budget.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib   = { typical = "build/macros/fakeregfile_128x64.lib" }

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

[[allow]]
what   = "unread_input"
names  = [
  "cluster_data[0]", "cluster_data[1]", "cluster_data[2]", "cluster_data[3]", "cluster_data[4]", "cluster_data[5]",
  "cluster_data[6]", "cluster_data[7]", "cluster_data[8]", "cluster_data[9]", "cluster_data[10]", "cluster_data[11]",
  "cluster_data[12]", "cluster_data[13]", "cluster_data[14]", "cluster_data[15]", "cluster_data[16]", "cluster_data[17]",
  "cluster_data[18]", "cluster_data[19]", "cluster_data[20]", "cluster_data[21]", "cluster_data[22]", "cluster_data[23]",
  "cluster_data[24]", "cluster_data[25]",
]
reason = "shape data of the cluster word, which the block stores nowhere and does not use"

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
]
reason = "byte offset of an access; every register is a 32-bit word at an aligned address"

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "no register holds bits above 11, so the upper write data and its strobes are ignored"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The strip is fed from the chip's bump pads above it. Each rail has a bump
# every 50 um both ways on a 16 um pad, and the VSS array is offset from the
# VDD array by 25 um both ways. The array is centred on the strip, with VDD
# rows at y = 6.32 and 56.32, a VDD column at x = 156.6 and the VSS row at
# y = 31.32. The points lie on the M9 straps whose middles are under a pad,
# up to five on each, 3.6 um apart, as scripts/ir_bumps.tcl lists them.
[power]
mode   = "func"
corner = "SS"
sources.VDD = [
  ["M9", 6.960, 6.320], ["M9", 6.960, 9.920], ["M9", 6.960, 13.520],
  ["M9", 12.560, 6.320], ["M9", 12.560, 9.920], ["M9", 12.560, 13.520],
  ["M9", 6.960, 49.120], ["M9", 6.960, 52.720], ["M9", 6.960, 56.320],
  ["M9", 12.560, 49.120], ["M9", 12.560, 52.720], ["M9", 12.560, 56.320],
  ["M9", 51.760, 6.320], ["M9", 51.760, 9.920], ["M9", 51.760, 13.520],
  ["M9", 57.360, 6.320], ["M9", 57.360, 9.920], ["M9", 57.360, 13.520],
  ["M9", 62.960, 6.320], ["M9", 62.960, 9.920], ["M9", 62.960, 13.520],
  ["M9", 51.760, 49.120], ["M9", 51.760, 52.720], ["M9", 51.760, 56.320],
  ["M9", 57.360, 49.120], ["M9", 57.360, 52.720], ["M9", 57.360, 56.320],
  ["M9", 62.960, 49.120], ["M9", 62.960, 52.720], ["M9", 62.960, 56.320],
  ["M9", 102.160, 6.320], ["M9", 102.160, 9.920], ["M9", 102.160, 13.520],
  ["M9", 107.760, 6.320], ["M9", 107.760, 9.920], ["M9", 107.760, 13.520],
  ["M9", 113.360, 6.320], ["M9", 113.360, 9.920], ["M9", 113.360, 13.520],
  ["M9", 102.160, 49.120], ["M9", 102.160, 52.720], ["M9", 102.160, 56.320],
  ["M9", 107.760, 49.120], ["M9", 107.760, 52.720], ["M9", 107.760, 56.320],
  ["M9", 113.360, 49.120], ["M9", 113.360, 52.720], ["M9", 113.360, 56.320],
  ["M9", 152.560, 6.320], ["M9", 152.560, 9.920], ["M9", 152.560, 13.520],
  ["M9", 158.160, 6.320], ["M9", 158.160, 9.920], ["M9", 158.160, 13.520],
  ["M9", 163.760, 6.320], ["M9", 163.760, 9.920], ["M9", 163.760, 13.520],
  ["M9", 152.560, 49.120], ["M9", 152.560, 52.720], ["M9", 152.560, 56.320],
  ["M9", 158.160, 49.120], ["M9", 158.160, 52.720], ["M9", 158.160, 56.320],
  ["M9", 163.760, 49.120], ["M9", 163.760, 52.720], ["M9", 163.760, 56.320],
  ["M9", 202.960, 6.320], ["M9", 202.960, 9.920], ["M9", 202.960, 13.520],
  ["M9", 208.560, 6.320], ["M9", 208.560, 9.920], ["M9", 208.560, 13.520],
  ["M9", 214.160, 6.320], ["M9", 214.160, 9.920], ["M9", 214.160, 13.520],
  ["M9", 202.960, 49.120], ["M9", 202.960, 52.720], ["M9", 202.960, 56.320],
  ["M9", 208.560, 49.120], ["M9", 208.560, 52.720], ["M9", 208.560, 56.320],
  ["M9", 214.160, 49.120], ["M9", 214.160, 52.720], ["M9", 214.160, 56.320],
  ["M9", 253.360, 6.320], ["M9", 253.360, 9.920], ["M9", 253.360, 13.520],
  ["M9", 258.960, 6.320], ["M9", 258.960, 9.920], ["M9", 258.960, 13.520],
  ["M9", 264.560, 6.320], ["M9", 264.560, 9.920], ["M9", 264.560, 13.520],
  ["M9", 253.360, 49.120], ["M9", 253.360, 52.720], ["M9", 253.360, 56.320],
  ["M9", 258.960, 49.120], ["M9", 258.960, 52.720], ["M9", 258.960, 56.320],
  ["M9", 264.560, 49.120], ["M9", 264.560, 52.720], ["M9", 264.560, 56.320],
  ["M9", 303.760, 6.320], ["M9", 303.760, 9.920], ["M9", 303.760, 13.520],
  ["M9", 309.360, 6.320], ["M9", 309.360, 9.920], ["M9", 309.360, 13.520],
  ["M9", 303.760, 49.120], ["M9", 303.760, 52.720], ["M9", 303.760, 56.320],
  ["M9", 309.360, 49.120], ["M9", 309.360, 52.720], ["M9", 309.360, 56.320],
]
sources.VSS = [
  ["M9", 26.560, 24.120], ["M9", 26.560, 27.720], ["M9", 26.560, 31.320], ["M9", 26.560, 34.920], ["M9", 26.560, 38.520],
  ["M9", 32.160, 24.120], ["M9", 32.160, 27.720], ["M9", 32.160, 31.320], ["M9", 32.160, 34.920], ["M9", 32.160, 38.520],
  ["M9", 37.760, 24.120], ["M9", 37.760, 27.720], ["M9", 37.760, 31.320], ["M9", 37.760, 34.920], ["M9", 37.760, 38.520],
  ["M9", 76.960, 24.120], ["M9", 76.960, 27.720], ["M9", 76.960, 31.320], ["M9", 76.960, 34.920], ["M9", 76.960, 38.520],
  ["M9", 82.560, 24.120], ["M9", 82.560, 27.720], ["M9", 82.560, 31.320], ["M9", 82.560, 34.920], ["M9", 82.560, 38.520],
  ["M9", 88.160, 24.120], ["M9", 88.160, 27.720], ["M9", 88.160, 31.320], ["M9", 88.160, 34.920], ["M9", 88.160, 38.520],
  ["M9", 127.360, 24.120], ["M9", 127.360, 27.720], ["M9", 127.360, 31.320], ["M9", 127.360, 34.920], ["M9", 127.360, 38.520],
  ["M9", 132.960, 24.120], ["M9", 132.960, 27.720], ["M9", 132.960, 31.320], ["M9", 132.960, 34.920], ["M9", 132.960, 38.520],
  ["M9", 138.560, 24.120], ["M9", 138.560, 27.720], ["M9", 138.560, 31.320], ["M9", 138.560, 34.920], ["M9", 138.560, 38.520],
  ["M9", 177.760, 24.120], ["M9", 177.760, 27.720], ["M9", 177.760, 31.320], ["M9", 177.760, 34.920], ["M9", 177.760, 38.520],
  ["M9", 183.360, 24.120], ["M9", 183.360, 27.720], ["M9", 183.360, 31.320], ["M9", 183.360, 34.920], ["M9", 183.360, 38.520],
  ["M9", 188.960, 24.120], ["M9", 188.960, 27.720], ["M9", 188.960, 31.320], ["M9", 188.960, 34.920], ["M9", 188.960, 38.520],
  ["M9", 228.160, 24.120], ["M9", 228.160, 27.720], ["M9", 228.160, 31.320], ["M9", 228.160, 34.920], ["M9", 228.160, 38.520],
  ["M9", 233.760, 24.120], ["M9", 233.760, 27.720], ["M9", 233.760, 31.320], ["M9", 233.760, 34.920], ["M9", 233.760, 38.520],
  ["M9", 239.360, 24.120], ["M9", 239.360, 27.720], ["M9", 239.360, 31.320], ["M9", 239.360, 34.920], ["M9", 239.360, 38.520],
  ["M9", 278.560, 24.120], ["M9", 278.560, 27.720], ["M9", 278.560, 31.320], ["M9", 278.560, 34.920], ["M9", 278.560, 38.520],
  ["M9", 284.160, 24.120], ["M9", 284.160, 27.720], ["M9", 284.160, 31.320], ["M9", 284.160, 34.920], ["M9", 284.160, 38.520],
]
