// ==========================================================================
// cluster_compare.sv : position and ET windows of one cluster
// ==========================================================================

module cluster_compare #(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  half,
  input  logic [1:0][4:0]       half_count,
  input  logic [1:0][13:0]      entry_et,
  input  logic [1:0][11:0]      entry_phi,
  input  logic [1:0][11:0]      entry_cot,
  input  logic [13:0]           phi_low,
  input  logic [13:0]           phi_high,
  input  logic [13:0]           cot_low,
  input  logic [13:0]           cot_high,
  input  logic [15:0]           et_low,
  input  logic [15:0]           et_high,
  output logic                  match
);

  // Own copy of the candidate's windows and half, so that the broadcast has a
  // stage to itself and the half select drives only this unit's muxes
  (* keep *) logic        local_half;
  (* keep *) logic [13:0] local_phi_low;
  (* keep *) logic [13:0] local_phi_high;
  (* keep *) logic [13:0] local_cot_low;
  (* keep *) logic [13:0] local_cot_high;
  (* keep *) logic [15:0] local_et_low;
  (* keep *) logic [15:0] local_et_high;

  (* keep *)
  always_ff @(posedge clk) begin
    local_half     <= half;
    local_phi_low  <= phi_low;
    local_phi_high <= phi_high;
    local_cot_low  <= cot_low;
    local_cot_high <= cot_high;
    local_et_low   <= et_low;
    local_et_high  <= et_high;
  end

  // Entry of the candidate's half
  logic        entry_valid;
  logic [13:0] et;
  logic [13:0] phi;
  logic [13:0] cot;

  assign entry_valid = 5'(INDEX) < half_count[local_half];
  assign et          = entry_et[local_half];
  assign phi         = {2'b00, entry_phi[local_half]};
  assign cot         = 14'($signed(entry_cot[local_half]));

  // Windows as bounds, with no subtraction on this path
  assign match = entry_valid
                 && ($signed(phi) >= $signed(local_phi_low))
                 && ($signed(phi) <= $signed(local_phi_high))
                 && ($signed(cot) >= $signed(local_cot_low))
                 && ($signed(cot) <= $signed(local_cot_high))
                 && ({2'b00, et} >= local_et_low)
                 && ({2'b00, et} <= local_et_high);

endmodule
