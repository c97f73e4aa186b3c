# ==========================================================================
# clocks.sdc : core and register clocks with their uncertainty
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# axi_clk is clk divided by two outside the block, so both rise together at 0
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# --------------------------------------------------------------------------
# Uncertainty
# --------------------------------------------------------------------------

set setup_uncertainty 28
set hold_uncertainty  8

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The two clock pins may be up to 20 ps apart in phase at every corner, as the
# integration notes allow, so paths between the clocks carry that offset on
# top of the common uncertainty.
set pin_phase_offset 20

foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {$setup_uncertainty + $pin_phase_offset}]
  set_clock_uncertainty -from $launch -to $capture -hold  [expr {$hold_uncertainty + $pin_phase_offset}]
}
