// ==========================================================================
// lane_group.sv : one negative lane against four positive lanes
// ==========================================================================

module lane_group (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // Cycle token one edge after the bank read
  input  logic             token_valid,
  input  logic             token_first,
  input  logic             token_pos_load,
  input  logic [3:0]       token_pos_mask,
  input  logic             token_neg_valid,

  // Track fields registered beside the banks
  input  logic [3:0][51:0] pos_track,
  input  logic [51:0]      neg_track,

  // Configuration snapshot
  input  logic [11:0]      dphi_max,
  input  logic [11:0]      dcot_max,
  input  logic [11:0]      radius_min,
  input  logic [11:0]      radius_max,

  // Local select
  output logic             select_valid,
  output logic [2:0]       select_count,
  output logic [1:0]       select_lane,
  output logic [11:0]      select_rho,
  output logic [14:0]      select_sum_pt,
  output logic [11:0]      select_mean_phi,
  output logic [11:0]      select_mean_cot
);

  localparam int POS_LANES = 4;

  // ------------------------------------------------------------------------
  // Lane registers
  // ------------------------------------------------------------------------
  logic                 held_clock;
  (* keep *) logic [3:0][51:0] pos_held;
  logic [51:0]          neg_lane;
  logic [3:0]           pair_valid;
  (* keep *) logic first_4;
  (* keep *) logic first_5;
  (* keep *) logic first_6;

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      ((token_valid && token_pos_load) || reset),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  // Every lane group keeps its own copy, placed beside its pair units
  (* keep *)
  always_ff @(posedge held_clock) begin
    pos_held <= pos_track;
  end

  always_ff @(posedge clk) begin
    neg_lane <= neg_track;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pair_valid <= '0;
    else
      pair_valid <= (token_valid && token_neg_valid) ? token_pos_mask : 4'd0;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      first_4 <= 1'b0;
      first_5 <= 1'b0;
      first_6 <= 1'b0;
    end else begin
      first_4 <= token_valid && token_first;
      first_5 <= first_4;
      first_6 <= first_5;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration copies, loaded as an event's first cycle reaches them
  // ------------------------------------------------------------------------
  logic                 cut_clock;
  logic                 radius_clock;
  (* keep *) logic [11:0] cut_dphi_max;
  (* keep *) logic [11:0] cut_dcot_max;
  (* keep *) logic [11:0] window_radius_min;
  (* keep *) logic [11:0] window_radius_max;

  clock_gate u_gate_cut (
    .clk         (clk),
    .enable      (first_4 || reset),
    .test_enable (test_enable),
    .gated_clk   (cut_clock)
  );

  clock_gate u_gate_radius (
    .clk         (clk),
    .enable      (first_6 || reset),
    .test_enable (test_enable),
    .gated_clk   (radius_clock)
  );

  (* keep *)
  always_ff @(posedge cut_clock) begin
    cut_dphi_max <= dphi_max;
    cut_dcot_max <= dcot_max;
  end

  (* keep *)
  always_ff @(posedge radius_clock) begin
    window_radius_min <= radius_min;
    window_radius_max <= radius_max;
  end

  // ------------------------------------------------------------------------
  // Pair units
  // ------------------------------------------------------------------------
  logic [3:0]       pass;
  logic [3:0][11:0] rho;
  logic [3:0][14:0] sum_pt;
  logic [3:0][11:0] mean_phi;
  logic [3:0][11:0] mean_cot;

  for (genvar lane = 0; lane < POS_LANES; lane++) begin : g_pair
    pair_unit u_pair_unit (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (test_enable),
      .pair_valid    (pair_valid[lane]),
      .pos_pt        (pos_held[lane][51:38]),
      .pos_phi       (pos_held[lane][37:26]),
      .pos_cot       (pos_held[lane][25:14]),
      .pos_curvature (pos_held[lane][13:0]),
      .neg_pt        (neg_lane[51:38]),
      .neg_phi       (neg_lane[37:26]),
      .neg_cot       (neg_lane[25:14]),
      .neg_curvature (neg_lane[13:0]),
      .dphi_max      (cut_dphi_max),
      .dcot_max      (cut_dcot_max),
      .radius_min    (window_radius_min),
      .radius_max    (window_radius_max),
      .pass          (pass[lane]),
      .rho           (rho[lane]),
      .sum_pt        (sum_pt[lane]),
      .mean_phi      (mean_phi[lane]),
      .mean_cot      (mean_cot[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Local select, lowest positive lane first
  // ------------------------------------------------------------------------
  logic       select_clock;
  logic [1:0] lowest;

  always_comb begin
    lowest = 2'd0;
    for (int lane = POS_LANES - 1; lane >= 0; lane--)
      if (pass[lane])
        lowest = 2'(lane);
  end

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      ((pass != 4'd0) || reset),
    .test_enable (test_enable),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_count <= '0;
    end else begin
      select_valid <= pass != 4'd0;
      select_count <= 3'(pass[0]) + 3'(pass[1]) + 3'(pass[2]) + 3'(pass[3]);
    end
  end

  always_ff @(posedge select_clock) begin
    select_lane     <= lowest;
    select_rho      <= rho[lowest];
    select_sum_pt   <= sum_pt[lowest];
    select_mean_phi <= mean_phi[lowest];
    select_mean_cot <= mean_cot[lowest];
  end

endmodule
