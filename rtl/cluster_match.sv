// ==========================================================================
// cluster_match.sv : ET fraction products and the sixteen compares
// ==========================================================================

module cluster_match (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Candidate register
  input  logic                   select_first,
  input  logic                   cycle_valid,
  input  logic                   cycle_first,
  input  logic                   cycle_last,
  input  logic                   cycle_half,
  input  logic                   candidate_valid,
  input  logic [4:0]             candidate_pos_index,
  input  logic [4:0]             candidate_neg_index,
  input  logic [11:0]            candidate_rho,
  input  logic [14:0]            candidate_sum_pt,
  input  logic [11:0]            candidate_mean_phi,
  input  logic [11:0]            candidate_mean_cot,

  // Configuration snapshot
  input  logic [7:0]             et_frac_lo,
  input  logic [7:0]             et_frac_hi,
  input  logic [11:0]            match_phi,
  input  logic [11:0]            match_cot,

  // Cluster buffer
  input  logic [1:0][4:0]        half_count,
  input  logic [1:0][15:0][13:0] entry_et,
  input  logic [1:0][15:0][11:0] entry_phi,
  input  logic [1:0][15:0][11:0] entry_cot,

  // Match register
  output logic                   match_cycle_valid,
  output logic                   match_cycle_first,
  output logic                   match_cycle_last,
  output logic                   match_half,
  output logic                   match_candidate_valid,
  output logic [15:0]            match_vector,
  output logic [31:0]            match_pos_leg,
  output logic [31:0]            match_neg_leg,
  output logic [4:0]             match_pos_index,
  output logic [4:0]             match_neg_index,
  output logic [11:0]            match_rho
);

  localparam int ENTRIES = 16;

  // ------------------------------------------------------------------------
  // Configuration copies
  // ------------------------------------------------------------------------
  logic              fraction_clock;
  logic              window_clock;
  logic [7:0]        fraction_lo;
  logic [7:0]        fraction_hi;
  logic [11:0]       window_phi;
  logic [11:0]       window_cot;

  clock_gate u_gate_fraction (
    .clk         (clk),
    .enable      (select_first || reset),
    .test_enable (test_enable),
    .gated_clk   (fraction_clock)
  );

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      ((cycle_valid && cycle_first) || reset),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge fraction_clock) begin
    fraction_lo <= et_frac_lo;
    fraction_hi <= et_frac_hi;
  end

  always_ff @(posedge window_clock) begin
    window_phi <= match_phi;
    window_cot <= match_cot;
  end

  // ------------------------------------------------------------------------
  // ET fraction products
  // ------------------------------------------------------------------------
  logic        product_cycle_valid;
  logic        product_cycle_first;
  logic        product_cycle_last;
  logic        product_half;
  logic        product_candidate_valid;
  logic [4:0]  product_pos_index;
  logic [4:0]  product_neg_index;
  logic [11:0] product_rho;
  logic [22:0] low_product;
  logic [22:0] high_product;
  logic        candidate_clock;

  assign low_product  = 23'(fraction_lo) * 23'(candidate_sum_pt);
  assign high_product = 23'(fraction_hi) * 23'(candidate_sum_pt);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_cycle_valid     <= 1'b0;
      product_cycle_first     <= 1'b0;
      product_cycle_last      <= 1'b0;
      product_candidate_valid <= 1'b0;
    end else begin
      product_cycle_valid     <= cycle_valid;
      product_cycle_first     <= cycle_first;
      product_cycle_last      <= cycle_last;
      product_candidate_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_half      <= cycle_half;
    product_pos_index <= candidate_pos_index;
    product_neg_index <= candidate_neg_index;
    product_rho       <= candidate_rho;
  end

  // Candidate copies inside the compare units
  clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (candidate_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (candidate_clock)
  );

  // ------------------------------------------------------------------------
  // Position window bounds
  // ------------------------------------------------------------------------
  // The first cycle of an event takes the windows from the snapshot, because
  // the copies above load on that same edge.
  logic [11:0] window_phi_now;
  logic [11:0] window_cot_now;
  logic [13:0] phi_low;
  logic [13:0] phi_high;
  logic [13:0] cot_low;
  logic [13:0] cot_high;

  assign window_phi_now = (cycle_valid && cycle_first) ? match_phi : window_phi;
  assign window_cot_now = (cycle_valid && cycle_first) ? match_cot : window_cot;
  assign phi_low        = {2'b00, candidate_mean_phi} - {2'b00, window_phi_now};
  assign phi_high       = {2'b00, candidate_mean_phi} + {2'b00, window_phi_now};
  assign cot_low        = {{2{candidate_mean_cot[11]}}, candidate_mean_cot} - {2'b00, window_cot_now};
  assign cot_high       = {{2{candidate_mean_cot[11]}}, candidate_mean_cot} + {2'b00, window_cot_now};

  // ------------------------------------------------------------------------
  // Compares
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0] match;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_compare
    cluster_compare #(
      .INDEX (index)
    ) u_cluster_compare (
      .clk        (candidate_clock),
      .half       (cycle_half),
      .half_count (half_count),
      .entry_et   ({entry_et[1][index], entry_et[0][index]}),
      .entry_phi  ({entry_phi[1][index], entry_phi[0][index]}),
      .entry_cot  ({entry_cot[1][index], entry_cot[0][index]}),
      .phi_low    (phi_low),
      .phi_high   (phi_high),
      .cot_low    (cot_low),
      .cot_high   (cot_high),
      .et_low     (16'(low_product >> 7)),
      .et_high    (16'(high_product >> 7)),
      .match      (match[index])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_cycle_valid     <= 1'b0;
      match_cycle_first     <= 1'b0;
      match_cycle_last      <= 1'b0;
      match_candidate_valid <= 1'b0;
      match_vector          <= '0;
    end else begin
      match_cycle_valid     <= product_cycle_valid;
      match_cycle_first     <= product_cycle_first;
      match_cycle_last      <= product_cycle_last;
      match_candidate_valid <= product_candidate_valid;
      match_vector          <= product_candidate_valid ? match : '0;
    end
  end

  always_ff @(posedge clk) begin
    match_half      <= product_half;
    match_pos_leg   <= 32'd1 << product_pos_index;
    match_neg_leg   <= 32'd1 << product_neg_index;
    match_pos_index <= product_pos_index;
    match_neg_index <= product_neg_index;
    match_rho       <= product_rho;
  end

endmodule
