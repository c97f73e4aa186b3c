// ==========================================================================
// global_select.sv : candidate of the cycle across lane groups
// ==========================================================================

module global_select #(
  parameter int NEG_LANES = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  // Cycle token one edge after the bank read
  input  logic                        token_valid,
  input  logic                        token_first,
  input  logic                        token_last,
  input  logic                        token_half,
  input  logic [4:0]                  token_pos_base,
  input  logic [4:0]                  token_neg_base,

  // Local selects
  input  logic [NEG_LANES-1:0]        lane_valid,
  input  logic [NEG_LANES-1:0][2:0]   lane_count,
  input  logic [NEG_LANES-1:0][1:0]   lane_pos,
  input  logic [NEG_LANES-1:0][11:0]  lane_rho,
  input  logic [NEG_LANES-1:0][14:0]  lane_sum_pt,
  input  logic [NEG_LANES-1:0][11:0]  lane_mean_phi,
  input  logic [NEG_LANES-1:0][11:0]  lane_mean_cot,

  // Candidate register
  output logic                        select_first,
  output logic                        cycle_valid,
  output logic                        cycle_first,
  output logic                        cycle_last,
  output logic                        cycle_half,
  output logic                        candidate_valid,
  output logic [4:0]                  candidate_pos_index,
  output logic [4:0]                  candidate_neg_index,
  output logic [11:0]                 candidate_rho,
  output logic [14:0]                 candidate_sum_pt,
  output logic [11:0]                 candidate_mean_phi,
  output logic [11:0]                 candidate_mean_cot,
  output logic [4:0]                  truncated
);

  // Token delay from the lane registers to the local select (edges 4 to 9)
  localparam int DELAY = 6;

  logic [DELAY-1:0]      delay_valid;
  logic [DELAY-1:0]      delay_first;
  logic [DELAY-1:0]      delay_last;
  logic [DELAY-1:0]      delay_half;
  logic [DELAY-1:0][4:0] delay_pos_base;
  logic [DELAY-1:0][4:0] delay_neg_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_last  <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], token_valid};
      delay_first <= {delay_first[DELAY-2:0], token_valid && token_first};
      delay_last  <= {delay_last[DELAY-2:0], token_valid && token_last};
    end
  end

  always_ff @(posedge clk) begin
    delay_half     <= {delay_half[DELAY-2:0], token_half};
    delay_pos_base <= {delay_pos_base[DELAY-2:0], token_pos_base};
    delay_neg_base <= {delay_neg_base[DELAY-2:0], token_neg_base};
  end

  assign select_first = delay_first[DELAY-1];

  // Lowest lane group with a passing pair
  logic                          any_pass;
  logic [$clog2(NEG_LANES)-1:0]  chosen;
  logic [4:0]                    passing;

  always_comb begin
    chosen = '0;
    for (int lane = NEG_LANES - 1; lane >= 0; lane--)
      if (lane_valid[lane])
        chosen = ($clog2(NEG_LANES))'(lane);
  end

  always_comb begin
    passing = '0;
    for (int lane = 0; lane < NEG_LANES; lane++)
      passing = passing + 5'(lane_count[lane]);
  end

  assign any_pass = lane_valid != '0;

  // Candidate register
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_valid     <= 1'b0;
      cycle_first     <= 1'b0;
      cycle_last      <= 1'b0;
      candidate_valid <= 1'b0;
      truncated       <= '0;
    end else begin
      cycle_valid     <= delay_valid[DELAY-1];
      cycle_first     <= delay_first[DELAY-1];
      cycle_last      <= delay_last[DELAY-1];
      candidate_valid <= any_pass;
      truncated       <= any_pass ? passing - 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    cycle_half          <= delay_half[DELAY-1];
    candidate_pos_index <= delay_pos_base[DELAY-1] + 5'(lane_pos[chosen]);
    candidate_neg_index <= delay_neg_base[DELAY-1] + 5'(chosen);
    candidate_rho       <= lane_rho[chosen];
    candidate_sum_pt    <= lane_sum_pt[chosen];
    candidate_mean_phi  <= lane_mean_phi[chosen];
    candidate_mean_cot  <= lane_mean_cot[chosen];
  end

endmodule
