# ==========================================================================
# test_ports.sdc : scan and test pin budgets on clk
# ==========================================================================

set test_budget [expr {0.30 * $clk_period}]

set test_inputs [get_ports {scan_in[*] scan_en test_mode}]

set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0            [get_ports scan_out[*]]
