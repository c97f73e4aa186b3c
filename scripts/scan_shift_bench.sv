// ==========================================================================
// scan_shift_bench.sv : shift through every scan chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_bench;

  parameter int SCAN_FLOPS = 0;

  localparam int  CHAINS   = 8;
  localparam int  SHORTEST = SCAN_FLOPS / CHAINS;
  localparam int  LONGEST  = (SCAN_FLOPS + CHAINS - 1) / CHAINS;
  localparam int  CYCLES   = LONGEST + 128;
  localparam real PERIOD   = 10.0;

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        track_pos_valid = 0;
  logic        track_pos_eoe   = 0;
  logic [63:0] track_pos_data  = '0;
  logic        track_neg_valid = 0;
  logic        track_neg_eoe   = 0;
  logic [63:0] track_neg_data  = '0;
  logic        cluster_valid   = 0;
  logic        cluster_eoe     = 0;
  logic [63:0] cluster_data    = '0;
  wire         photon_valid;
  wire         photon_eoe;
  wire  [63:0] photon_data;
  logic        clk             = 0;
  logic        rst_n           = 1;
  logic        axi_clk         = 0;
  logic        axi_rst_n       = 1;
  logic        s_axi_awvalid   = 0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr    = '0;
  logic        s_axi_wvalid    = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata     = '0;
  logic [3:0]  s_axi_wstrb     = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready    = 0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid   = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr    = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready    = 0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en         = 1;
  logic        test_mode       = 1;
  logic [7:0]  scan_in         = '0;
  wire  [7:0]  scan_out;

  bowhead_pcr dut (.*);

  // Both clocks come from the tester at the same period and phase
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) axi_clk = !axi_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic pattern [CHAINS][CYCLES];
  logic seen    [CHAINS][CYCLES];

  integer seed;
  integer errors;
  integer total;

  function automatic string parity(logic odd);
    if (odd)
      return "odd";
    return "even";
  endfunction

  initial begin
    if (SCAN_FLOPS < CHAINS)
      $fatal(1, "scan_shift: SCAN_FLOPS is %0d", SCAN_FLOPS);

    for (int k = 0; k < CHAINS; k++) begin
      seed = 17 + 101 * k;
      for (int t = 0; t < CYCLES; t++)
        pattern[k][t] = $random(seed);
    end

    // Each bit is applied and sampled in the low phase, away from both edges
    for (int k = 0; k < CHAINS; k++)
      scan_in[k] = pattern[k][0];
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        if (t + 1 < CYCLES)
          scan_in[k] = pattern[k][t + 1];
      end
    end

    // ========================================================================
    // Check
    // ========================================================================

    // Every flop starts unknown, so a chain of L flops shows its first known
    // bit after L edges. Each SDFH inverts once on the way through.
    errors = 0;
    total  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int   first;
      int   length;
      int   mismatches;
      int   other;
      logic inverted;

      first = -1;
      for (int t = 0; t < CYCLES && first < 0; t++)
        if (seen[k][t] === 1'b0 || seen[k][t] === 1'b1)
          first = t;

      if (first < 0) begin
        $display("scan_shift: chain %0d  scan_out[%0d] stays unknown for %0d cycles", k, k, CYCLES);
        errors++;
        continue;
      end

      length   = first + 1;
      inverted = seen[k][first] ^ pattern[k][0];
      total   += length;

      mismatches = 0;
      for (int t = first; t < CYCLES; t++)
        if (seen[k][t] !== (pattern[k][t - first] ^ inverted))
          mismatches++;

      if (mismatches != 0) begin
        other = -1;
        for (int j = 0; j < CHAINS; j++) begin
          int differ;
          logic flip;
          flip   = seen[k][first] ^ pattern[j][0];
          differ = 0;
          for (int t = first; t < CYCLES; t++)
            if (seen[k][t] !== (pattern[j][t - first] ^ flip))
              differ++;
          if (j != k && differ == 0)
            other = j;
        end
        if (other >= 0)
          $display("scan_shift: chain %0d  scan_out[%0d] carries the bits of scan_in[%0d]", k, k, other);
        else
          $display("scan_shift: chain %0d  %0d of %0d bits wrong after the first known bit at cycle %0d",
                   k, mismatches, CYCLES - first, first);
        errors++;
        continue;
      end

      if (length < SHORTEST || length > LONGEST) begin
        $display("scan_shift: chain %0d  %0d flops, balanced chains hold %0d to %0d", k, length,
                 SHORTEST, LONGEST);
        errors++;
      end else if (inverted !== length[0]) begin
        $display("scan_shift: chain %0d  %0d flops with %s inversions, expected %s", k, length,
                 parity(inverted), parity(length[0]));
        errors++;
      end else begin
        $display("scan_shift: chain %0d  %0d flops, %s inversions, %0d bits matched", k, length,
                 parity(inverted), CYCLES - first);
      end
    end

    if (errors == 0 && total != SCAN_FLOPS) begin
      $display("scan_shift: chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
      errors++;
    end

    if (errors != 0)
      $fatal(1, "scan_shift: FAIL, errors: %0d", errors);
    $display("scan_shift: PASS, %0d chains, %0d scan flops", CHAINS, SCAN_FLOPS);
    $finish;
  end

endmodule
