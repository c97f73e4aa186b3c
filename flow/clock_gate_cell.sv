// ==========================================================================
// clock_gate_cell.sv : clock_gate wrapper mapped onto the library ICG
// ==========================================================================

// Synthesis reads this file in place of rtl/clock_gate.sv. The cell name is
// given by the flow, which appends the main threshold flavour.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  `CLOCK_GATE_CELL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
