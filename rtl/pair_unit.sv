// ==========================================================================
// pair_unit.sv : opening cuts and vertex radius of one pair
// ==========================================================================

module pair_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        pair_valid,
  input  logic [13:0] pos_pt,
  input  logic [11:0] pos_phi,
  input  logic [11:0] pos_cot,
  input  logic [13:0] pos_curvature,
  input  logic [13:0] neg_pt,
  input  logic [11:0] neg_phi,
  input  logic [11:0] neg_cot,
  input  logic [13:0] neg_curvature,
  input  logic [11:0] dphi_max,
  input  logic [11:0] dcot_max,
  input  logic [11:0] radius_min,
  input  logic [11:0] radius_max,
  output logic        pass,
  output logic [11:0] rho,
  output logic [14:0] sum_pt,
  output logic [11:0] mean_phi,
  output logic [11:0] mean_cot
);

  // ------------------------------------------------------------------------
  // Stage 1: differences, pT sum and means
  // ------------------------------------------------------------------------
  logic        clock_1;
  logic        valid_1;
  logic [12:0] dphi_1;
  logic [12:0] dcot_1;
  logic [14:0] dc_1;
  logic [14:0] sum_pt_1;
  logic [11:0] mean_phi_1;
  logic [11:0] mean_cot_1;
  logic [12:0] phi_sum;
  logic [12:0] cot_sum;

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (pair_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (clock_1)
  );

  assign phi_sum = {1'b0, pos_phi} + {1'b0, neg_phi};
  assign cot_sum = {pos_cot[11], pos_cot} + {neg_cot[11], neg_cot};

  always_ff @(posedge clock_1) begin
    dphi_1     <= {1'b0, pos_phi} - {1'b0, neg_phi};
    dcot_1     <= {pos_cot[11], pos_cot} - {neg_cot[11], neg_cot};
    dc_1       <= {pos_curvature[13], pos_curvature} - {neg_curvature[13], neg_curvature};
    sum_pt_1   <= {1'b0, pos_pt} + {1'b0, neg_pt};
    mean_phi_1 <= 12'(phi_sum >> 1);
    mean_cot_1 <= 12'($signed(cot_sum) >>> 1);
  end

  // ------------------------------------------------------------------------
  // Stage 2: opening cuts, curvature exponent and reciprocal
  // ------------------------------------------------------------------------
  logic        clock_2;
  logic        valid_2;
  logic [12:0] dphi_2;
  logic [3:0]  exponent_2;
  logic [7:0]  reciprocal_2;
  logic [14:0] sum_pt_2;
  logic [11:0] mean_phi_2;
  logic [11:0] mean_cot_2;
  logic [12:0] dphi_abs;
  logic [12:0] dcot_abs;
  logic        cuts_pass;
  logic [3:0]  exponent;
  logic [5:0]  mantissa;
  logic [7:0]  reciprocal;

  clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1 || reset),
    .test_enable (test_enable),
    .gated_clk   (clock_2)
  );

  assign dphi_abs  = dphi_1[12] ? -dphi_1 : dphi_1;
  assign dcot_abs  = dcot_1[12] ? -dcot_1 : dcot_1;
  assign cuts_pass = (dphi_abs <= {1'b0, dphi_max}) && (dcot_abs <= {1'b0, dcot_max})
                     && !dc_1[14] && (dc_1 != 15'd0);

  // Leading one of a positive curvature difference
  always_comb begin
    exponent = 4'd0;
    for (int position = 0; position < 14; position++)
      if (dc_1[position])
        exponent = 4'(position);
  end

  // Six bits below the leading one, zero filled for small differences
  assign mantissa = 6'((dc_1[13:0] << (4'd13 - exponent)) >> 7);

  recip_rom u_recip_rom (
    .mantissa   (mantissa),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clock_2) begin
    dphi_2       <= dphi_1;
    exponent_2   <= exponent;
    reciprocal_2 <= reciprocal;
    sum_pt_2     <= sum_pt_1;
    mean_phi_2   <= mean_phi_1;
    mean_cot_2   <= mean_cot_1;
  end

  // ------------------------------------------------------------------------
  // Stage 3: phi difference times reciprocal
  // ------------------------------------------------------------------------
  logic        clock_3;
  logic        valid_3;
  logic [20:0] product;
  logic [20:0] product_3;
  logic [3:0]  exponent_3;
  logic [14:0] sum_pt_3;
  logic [11:0] mean_phi_3;
  logic [11:0] mean_cot_3;

  clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2 || reset),
    .test_enable (test_enable),
    .gated_clk   (clock_3)
  );

  // abs(dphi) <= 4095 and the reciprocal <= 128, so 21 bits hold the product
  assign product = $signed({{8{dphi_2[12]}}, dphi_2}) * $signed({13'd0, reciprocal_2});

  always_ff @(posedge clock_3) begin
    product_3  <= product;
    exponent_3 <= exponent_2;
    sum_pt_3   <= sum_pt_2;
    mean_phi_3 <= mean_phi_2;
    mean_cot_3 <= mean_cot_2;
  end

  // ------------------------------------------------------------------------
  // Stage 4: radius shift and window
  // ------------------------------------------------------------------------
  logic        clock_4;
  logic [21:0] radius;
  logic        radius_pass;

  clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3 || reset),
    .test_enable (test_enable),
    .gated_clk   (clock_4)
  );

  assign radius      = $signed({product_3, 1'b0}) >>> exponent_3;
  assign radius_pass = !radius[21] && (radius[20:12] == 9'd0)
                       && (radius[11:0] >= radius_min) && (radius[11:0] <= radius_max);

  always_ff @(posedge clock_4) begin
    rho      <= radius[11:0];
    sum_pt   <= sum_pt_3;
    mean_phi <= mean_phi_3;
    mean_cot <= mean_cot_3;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      pass    <= 1'b0;
    end else begin
      valid_1 <= pair_valid;
      valid_2 <= valid_1 && cuts_pass;
      valid_3 <= valid_2;
      pass    <= valid_3 && radius_pass;
    end
  end

endmodule
