// ==========================================================================
// accept_loop.sv : leg and cluster claims, one candidate per cycle
// ==========================================================================

module accept_loop (
  input  logic                   clk,
  input  logic                   reset,

  // Match register
  input  logic                   match_cycle_valid,
  input  logic                   match_cycle_first,
  input  logic                   match_cycle_last,
  input  logic                   match_half,
  input  logic                   match_candidate_valid,
  input  logic [15:0]            match_vector,
  input  logic [31:0]            match_pos_leg,
  input  logic [31:0]            match_neg_leg,
  input  logic [4:0]             match_pos_index,
  input  logic [4:0]             match_neg_index,
  input  logic [11:0]            match_rho,

  // Cluster buffer
  input  logic [1:0][15:0][13:0] entry_et,
  input  logic [1:0][15:0][11:0] entry_phi,
  input  logic [1:0][15:0][11:0] entry_cot,
  output logic                   release_half,

  // Result
  output logic                   result_valid,
  output logic                   result_last,
  output logic                   result_accept,
  output logic [63:0]            result_word
);

  localparam int ENTRIES = 16;

  // ------------------------------------------------------------------------
  // Loop state, cleared by an event's first cycle
  // ------------------------------------------------------------------------
  logic [31:0]        used_pos;
  logic [31:0]        used_neg;
  logic [ENTRIES-1:0] claimed;
  logic [31:0]        used_pos_now;
  logic [31:0]        used_neg_now;
  logic [ENTRIES-1:0] claimed_now;
  logic [ENTRIES-1:0] free_match;
  logic [ENTRIES-1:0] claim;
  logic               legs_free;
  logic               accept;

  assign used_pos_now = match_cycle_first ? '0 : used_pos;
  assign used_neg_now = match_cycle_first ? '0 : used_neg;
  assign claimed_now  = match_cycle_first ? '0 : claimed;
  assign free_match   = match_vector & ~claimed_now;
  assign claim        = free_match & (~free_match + 16'd1);
  assign legs_free    = ((used_pos_now & match_pos_leg) == '0) && ((used_neg_now & match_neg_leg) == '0);
  assign accept       = match_candidate_valid && legs_free && (free_match != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      used_pos <= '0;
      used_neg <= '0;
      claimed  <= '0;
    end else if (match_cycle_valid) begin
      used_pos <= accept ? (used_pos_now | match_pos_leg) : used_pos_now;
      used_neg <= accept ? (used_neg_now | match_neg_leg) : used_neg_now;
      claimed  <= accept ? (claimed_now | claim) : claimed_now;
    end
  end

  // ------------------------------------------------------------------------
  // Claimed cluster's fields
  // ------------------------------------------------------------------------
  logic [15:0][13:0] half_et;
  logic [15:0][11:0] half_phi;
  logic [15:0][11:0] half_cot;
  logic [13:0]       claim_et;
  logic [11:0]       claim_phi;
  logic [11:0]       claim_cot;

  assign half_et  = match_half ? entry_et[1] : entry_et[0];
  assign half_phi = match_half ? entry_phi[1] : entry_phi[0];
  assign half_cot = match_half ? entry_cot[1] : entry_cot[0];

  always_comb begin
    claim_et  = '0;
    claim_phi = '0;
    claim_cot = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      claim_et  = claim_et  | (claim[index] ? half_et[index]  : 14'd0);
      claim_phi = claim_phi | (claim[index] ? half_phi[index] : 12'd0);
      claim_cot = claim_cot | (claim[index] ? half_cot[index] : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid  <= 1'b0;
      result_last   <= 1'b0;
      result_accept <= 1'b0;
    end else begin
      result_valid  <= match_cycle_valid;
      result_last   <= match_cycle_valid && match_cycle_last;
      result_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    result_word <= {claim_et, claim_phi, claim_cot, match_rho, match_pos_index, match_neg_index, 4'd0};
  end

  // The half is free for the next event but one from this edge on
  assign release_half = match_cycle_valid && match_cycle_last;

endmodule
