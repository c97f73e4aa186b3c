# ==========================================================================
# boundary.sdc : port drivers, output loads and OCV derates
# ==========================================================================

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set clock_ports [get_ports {clk axi_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The receiving cells' slew limit holds at the pins too. Without it nothing
# bounded the wire from an output's last driver to its pin, and run 022's
# scan outputs reached 1,333 ps at SS over 300 um of unbuffered wire.
set_max_transition 320 [all_outputs]

# --------------------------------------------------------------------------
# OCV derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The track banks have a typical view only, so they carry twice the derate
set bank_cells [get_lib_cells */fakeregfile_128x64]

set_timing_derate -early 0.90 -cell_delay $bank_cells
set_timing_derate -late  1.10 -cell_delay $bank_cells
