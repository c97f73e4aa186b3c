// ==========================================================================
// config_snapshot.sv : configuration taken at an event's first read
// ==========================================================================

module config_snapshot (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [11:0] dphi_max,
  input  logic [11:0] dcot_max,
  input  logic [11:0] radius_min,
  input  logic [11:0] radius_max,
  input  logic [11:0] match_phi,
  input  logic [11:0] match_cot,
  input  logic [7:0]  et_frac_lo,
  input  logic [7:0]  et_frac_hi,
  output logic [11:0] snapshot_dphi_max,
  output logic [11:0] snapshot_dcot_max,
  output logic [11:0] snapshot_radius_min,
  output logic [11:0] snapshot_radius_max,
  output logic [11:0] snapshot_match_phi,
  output logic [11:0] snapshot_match_cot,
  output logic [7:0]  snapshot_et_frac_lo,
  output logic [7:0]  snapshot_et_frac_hi
);

  logic snapshot_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start || reset),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clock)
  );

  // Register file values before any write on this edge
  always_ff @(posedge snapshot_clock) begin
    snapshot_dphi_max   <= dphi_max;
    snapshot_dcot_max   <= dcot_max;
    snapshot_radius_min <= radius_min;
    snapshot_radius_max <= radius_max;
    snapshot_match_phi  <= match_phi;
    snapshot_match_cot  <= match_cot;
    snapshot_et_frac_lo <= et_frac_lo;
    snapshot_et_frac_hi <= et_frac_hi;
  end

endmodule
