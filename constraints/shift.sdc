# ==========================================================================
# shift.sdc : scan shift mode constraints of bowhead_pcr
# ==========================================================================

set constraints_dir [file dirname [info script]]

# Both clocks come from the tester at 10 ns
set clk_period 10000
set axi_period 10000

source $constraints_dir/clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The resets bypass their synchronizers and come straight from the pins
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/boundary.sdc
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

set track_budget   [expr {0.30 * $clk_period}]
set cluster_budget [expr {0.30 * $clk_period}]
set photon_budget  [expr {0.30 * $clk_period}]
set axi_budget     [expr {0.30 * $axi_period}]

source $constraints_dir/core_ports.sdc
source $constraints_dir/register_port.sdc
source $constraints_dir/test_ports.sdc

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# The tester drives both resets as ordinary inputs in its own clocks
set_input_delay {*}$outside     -max [expr {0.30 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside     -min 0                           [get_ports rst_n]
set_input_delay {*}$outside_axi -max [expr {0.30 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$outside_axi -min 0                           [get_ports axi_rst_n]

# In shift the synchronizers' first stages are off the chains and their
# outputs reach only second stages that take their scan input, so what they
# capture from the reset pins is never used. Their hold against the pins is
# not checked.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}] \
  -to [get_pins {u_core_reset_sync/first_stage*/D u_axi_reset_sync/first_stage*/D}]
