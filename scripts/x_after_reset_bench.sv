// ==========================================================================
// x_after_reset_bench.sv : control outputs known after both resets
// ==========================================================================

`timescale 1ns/1ps

module x_after_reset_bench;

  localparam real PERIOD        = 1.0;
  localparam real ASSERT_TIME   = 0.25;
  localparam int  CORE_RESET    = 4;
  localparam int  AXI_RESET     = 4;
  localparam int  CYCLES_AFTER  = 32;

  // ==========================================================================
  // Block
  // ==========================================================================

  // Data inputs stay unknown throughout, so that only a valid or a reset can
  // make a control output known.
  logic        track_pos_valid = 0;
  logic        track_pos_eoe   = 0;
  logic [63:0] track_pos_data  = 'x;
  logic        track_neg_valid = 0;
  logic        track_neg_eoe   = 0;
  logic [63:0] track_neg_data  = 'x;
  logic        cluster_valid   = 0;
  logic        cluster_eoe     = 0;
  logic [63:0] cluster_data    = 'x;
  wire         photon_valid;
  wire         photon_eoe;
  wire  [63:0] photon_data;
  logic        clk             = 0;
  logic        rst_n           = 'x;
  logic        axi_clk         = 0;
  logic        axi_rst_n       = 'x;
  logic        s_axi_awvalid   = 0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr    = 'x;
  logic        s_axi_wvalid    = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata     = 'x;
  logic [3:0]  s_axi_wstrb     = 'x;
  wire         s_axi_bvalid;
  logic        s_axi_bready    = 0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid   = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr    = 'x;
  wire         s_axi_rvalid;
  logic        s_axi_rready    = 0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en         = 0;
  logic        test_mode       = 0;
  logic [7:0]  scan_in         = 'x;
  wire  [7:0]  scan_out;

  bowhead_pcr dut (.*);

  // axi_clk is clk divided by two, and both rise together
  initial forever begin
    #(PERIOD / 2) clk = 1;
    #(PERIOD / 2) clk = 0;
  end

  initial forever begin
    #(PERIOD / 2) axi_clk = 1;
    #(PERIOD)     axi_clk = 0;
    #(PERIOD / 2);
  end

  // ==========================================================================
  // Resets at their minimum length
  // ==========================================================================
  localparam real CORE_RELEASE = ASSERT_TIME + CORE_RESET * PERIOD;
  localparam real AXI_RELEASE  = ASSERT_TIME + AXI_RESET * 2 * PERIOD;

  // Outputs are held from the third edge of their own clock after assertion,
  // and both clocks first rise half a period in
  localparam real CORE_QUIET   = PERIOD / 2 + 2 * PERIOD;
  localparam real AXI_QUIET    = PERIOD / 2 + 2 * 2 * PERIOD;
  localparam real END_TIME     = AXI_RELEASE + CYCLES_AFTER * PERIOD;

  initial begin
    #(ASSERT_TIME);
    rst_n     = 0;
    axi_rst_n = 0;
  end

  initial begin
    #(CORE_RELEASE);
    rst_n = 1;
  end

  initial begin
    #(AXI_RELEASE);
    axi_rst_n = 1;
  end

  // ==========================================================================
  // Check in the low phase of every clk cycle
  // ==========================================================================
  integer unknown;
  integer active;
  integer samples;
  integer early;

  function automatic void expect_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20)
        $display("x_after_reset: %s is %b at %0.3f ns", name, value, $realtime);
      unknown++;
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value === 1'b1) begin
      if (active < 20)
        $display("x_after_reset: %s is 1 at %0.3f ns, inside its reset", name, $realtime);
      active++;
    end
  endfunction

  initial begin
    unknown = 0;
    active  = 0;
    samples = 0;
    early   = 0;
    while ($realtime < END_TIME) begin
      @(negedge clk);
      samples++;
      if ($realtime < CORE_QUIET && photon_valid !== 1'b0 && photon_valid !== 1'b1)
        early++;
      if ($realtime > CORE_QUIET) begin
        expect_known("photon_valid", photon_valid);
        expect_known("photon_eoe", photon_eoe);
        // No event is sent, so the photon port stays quiet to the end
        expect_low("photon_valid", photon_valid);
        expect_low("photon_eoe", photon_eoe);
      end
      if ($realtime > AXI_QUIET) begin
        expect_known("s_axi_awready", s_axi_awready);
        expect_known("s_axi_wready", s_axi_wready);
        expect_known("s_axi_bvalid", s_axi_bvalid);
        expect_known("s_axi_arready", s_axi_arready);
        expect_known("s_axi_rvalid", s_axi_rvalid);
      end
      if ($realtime > AXI_QUIET && $realtime < AXI_RELEASE) begin
        expect_low("s_axi_awready", s_axi_awready);
        expect_low("s_axi_wready", s_axi_wready);
        expect_low("s_axi_bvalid", s_axi_bvalid);
        expect_low("s_axi_arready", s_axi_arready);
        expect_low("s_axi_rvalid", s_axi_rvalid);
      end
    end

    // A start that is known already would prove nothing
    if (early == 0)
      $fatal(1, "x_after_reset: FAIL, photon_valid was known before the core reset took hold");
    if (unknown != 0 || active != 0)
      $fatal(1, "x_after_reset: FAIL, control outputs unknown in %0d samples and active in reset in %0d",
             unknown, active);
    $display("x_after_reset: PASS, control outputs known from %0.2f ns (core) and %0.2f ns (AXI) to %0.2f ns, %0d cycles",
             CORE_QUIET, AXI_QUIET, END_TIME, samples);
    $finish;
  end

endmodule
