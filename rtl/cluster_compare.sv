// ==========================================================================
// cluster_compare.sv : position and ET windows of one cluster
// ==========================================================================

module cluster_compare (
  input  logic        clk,
  input  logic        entry_valid,
  input  logic [13:0] entry_et,
  input  logic [11:0] entry_phi,
  input  logic [11:0] entry_cot,
  input  logic [11:0] mean_phi,
  input  logic [11:0] mean_cot,
  input  logic [15:0] et_low,
  input  logic [15:0] et_high,
  input  logic [11:0] match_phi,
  input  logic [11:0] match_cot,
  output logic        match
);

  // Own copy of the candidate, so the broadcast has a stage to itself
  (* keep *) logic [11:0] local_mean_phi;
  (* keep *) logic [11:0] local_mean_cot;
  (* keep *) logic [15:0] local_et_low;
  (* keep *) logic [15:0] local_et_high;

  (* keep *)
  always_ff @(posedge clk) begin
    local_mean_phi <= mean_phi;
    local_mean_cot <= mean_cot;
    local_et_low   <= et_low;
    local_et_high  <= et_high;
  end

  // Windows
  logic [12:0] phi_difference;
  logic [12:0] cot_difference;
  logic [12:0] phi_distance;
  logic [12:0] cot_distance;

  assign phi_difference = {1'b0, entry_phi} - {1'b0, local_mean_phi};
  assign cot_difference = {entry_cot[11], entry_cot} - {local_mean_cot[11], local_mean_cot};
  assign phi_distance   = phi_difference[12] ? -phi_difference : phi_difference;
  assign cot_distance   = cot_difference[12] ? -cot_difference : cot_difference;

  assign match = entry_valid
                 && (phi_distance <= {1'b0, match_phi})
                 && (cot_distance <= {1'b0, match_cot})
                 && ({2'b00, entry_et} >= local_et_low)
                 && ({2'b00, entry_et} <= local_et_high);

endmodule
