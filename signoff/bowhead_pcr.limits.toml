# ==========================================================================
# bowhead_pcr.limits.toml : sign-off limits of the specification
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.0   # each track bank in the IR analysis

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0           # tester shift clock, 100 MHz
uncertainty_ns = [0.008, 0.028]

# --------------------------------------------------------------------------
# Ports in functional mode, from the mean clock arrival
# --------------------------------------------------------------------------

[[timing.port]]
name     = ["track_*"]
modes    = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name     = ["cluster_*"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = ["photon_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.850]        # of the 1,886 ps axi_clk period
output_ns = [0.0, 0.850]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]        # scan ports while scan_en is low
output_pct = [0.0, 30.0]

# --------------------------------------------------------------------------
# Ports in scan shift
# --------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# --------------------------------------------------------------------------
# Drivers and loads, every mode
# --------------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# --------------------------------------------------------------------------
# Throughput and latency at N = 3, from the sustained workload
# --------------------------------------------------------------------------

# N = 3 after trial synthesis: interval 8 x ceil(32 / 3) = 88 cycles,
# latency at most the interval plus 16 cycles
[[goal]]
figure = "bench_interval_cycles"
max    = 88

[[goal]]
figure = "bench_latency_cycles"
max    = 104

# --------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# --------------------------------------------------------------------------

# 313.2 x 62.64 um, a 5:1 strip at 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 19618
max    = 19620
