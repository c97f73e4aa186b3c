// ==========================================================================
// clock_gate.sv : integrated clock gate wrapper
// ==========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Latch is open while the clock is low, as in the library ICG cell
  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
