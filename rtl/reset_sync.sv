// ==========================================================================
// reset_sync.sv : two-stage reset synchronizer wrapper
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  // Scan shift takes the reset straight from the pin
  assign reset = test_mode ? !reset_n : !second_stage;

endmodule
