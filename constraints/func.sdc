# ==========================================================================
# func.sdc : functional mode constraints of bowhead_pcr
# ==========================================================================

set constraints_dir [file dirname [info script]]

set clk_period 943
set axi_period 1886

source $constraints_dir/clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is off in functional operation. The flow sets
# BOWHEAD_SCAN_EN_FREE and leaves scan_en free, so that the enable net is
# buffered and the scan paths get hold repair.
if {![info exists ::env(BOWHEAD_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# The resets come through their synchronizers, not straight from the pins
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/boundary.sdc
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

set track_budget   330
set cluster_budget 380
set photon_budget  470
set axi_budget     850

source $constraints_dir/core_ports.sdc
source $constraints_dir/register_port.sdc
source $constraints_dir/test_ports.sdc

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n and axi_rst_n may change at any time and reach only the first stage of
# their own two-stage synchronizer. They get an arrival with no clock, so that
# the bound below has a start.
set_input_delay 0 [get_ports {rst_n axi_rst_n}]

# Each reset pin is bounded to 70% of its clock, the share of the cycle that
# a synchronous input behind a 30% budget gets, so the first stage of the
# core reset synchronizer sits near the west edge.
set_max_delay -ignore_clock_latency [expr {0.70 * $clk_period}] -from [get_ports rst_n]
# The same bound on the register port's reset, against axi_clk
set_max_delay -ignore_clock_latency [expr {0.70 * $axi_period}] -from [get_ports axi_rst_n]

# The synchronizers resolve an arrival in any phase, so the reset pins have no
# hold requirement.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
