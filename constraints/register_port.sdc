# ==========================================================================
# register_port.sdc : AXI4-Lite port budgets on axi_clk
# ==========================================================================

set outside_axi [at_mean_arrival axi_clk]

set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$outside_axi -max $axi_budget $axi_inputs
set_input_delay  {*}$outside_axi -min 0           $axi_inputs
set_output_delay {*}$outside_axi -max $axi_budget $axi_outputs
set_output_delay {*}$outside_axi -min 0           $axi_outputs
