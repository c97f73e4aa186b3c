// ==========================================================================
// bowhead_pcr.sv : photon-conversion pair recombiner, top level
// ==========================================================================

module bowhead_pcr #(
  parameter int NEG_LANES = 3
) (
  input  logic        track_pos_valid,
  input  logic        track_pos_eoe,
  input  logic [63:0] track_pos_data,
  input  logic        track_neg_valid,
  input  logic        track_neg_eoe,
  input  logic [63:0] track_neg_data,
  input  logic        cluster_valid,
  input  logic        cluster_eoe,
  input  logic [63:0] cluster_data,
  output logic        photon_valid,
  output logic        photon_eoe,
  output logic [63:0] photon_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  // Read only by the scan chains that the flow inserts
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int POS_LANES      = 4;
  localparam int POS_SLOT_WORDS = 32 / POS_LANES;
  localparam int NEG_SLOT_WORDS = 1 << $clog2((32 + NEG_LANES - 1) / NEG_LANES);
  localparam int SLOTS          = (128 / NEG_SLOT_WORDS < 16) ? 128 / NEG_SLOT_WORDS : 16;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_reset;
  logic       axi_reset;
  logic [1:0] reset_delay;
  logic       input_hold;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  // Streams stay ignored for two more cycles, four after rst_n rises
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], core_reset};
  end

  assign input_hold = reset_delay != 2'b00;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Register port and status
  // ==========================================================================
  logic [11:0] dphi_max;
  logic [11:0] dcot_max;
  logic [11:0] radius_min;
  logic [11:0] radius_max;
  logic [11:0] match_phi;
  logic [11:0] match_cot;
  logic [7:0]  et_frac_lo;
  logic [7:0]  et_frac_hi;
  logic        clear_request;
  logic        axi_phase;
  logic [31:0] event_count;
  logic [31:0] photon_count;
  logic [31:0] candidate_count;
  logic [31:0] truncated_count;
  logic [31:0] track_overflow_count;
  logic [31:0] cluster_overflow_count;
  logic [31:0] dropped_count;
  logic        overrun;
  logic        busy;

  register_file #(
    .NEG_LANES (NEG_LANES)
  ) u_register_file (
    .axi_clk                (axi_clk),
    .reset                  (axi_reset),
    .core_reset             (core_reset),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .dphi_max               (dphi_max),
    .dcot_max               (dcot_max),
    .radius_min             (radius_min),
    .radius_max             (radius_max),
    .match_phi              (match_phi),
    .match_cot              (match_cot),
    .et_frac_lo             (et_frac_lo),
    .et_frac_hi             (et_frac_hi),
    .clear_request          (clear_request),
    .axi_phase              (axi_phase),
    .event_count            (event_count),
    .photon_count           (photon_count),
    .candidate_count        (candidate_count),
    .truncated_count        (truncated_count),
    .track_overflow_count   (track_overflow_count),
    .cluster_overflow_count (cluster_overflow_count),
    .dropped_count          (dropped_count),
    .overrun                (overrun),
    .busy                   (busy)
  );

  // ==========================================================================
  // Track ingest
  // ==========================================================================
  logic [4:0]           read_event;
  logic                 read_done;
  logic [2:0]           drop_fail;
  logic [2:0][4:0]      drop_event;
  logic                 pos_dropped;
  logic                 neg_dropped;
  logic [4:0]           pos_event;
  logic [4:0]           neg_event;
  logic                 pos_open;
  logic                 neg_open;
  logic                 pos_closing;
  logic                 neg_closing;
  logic                 pos_fail;
  logic                 neg_fail;
  logic [5:0]           pos_count;
  logic [5:0]           neg_count;
  logic [3:0]           pos_write_enable;
  logic [6:0]           pos_write_address;
  logic [63:0]          pos_write_data;
  logic [NEG_LANES-1:0] neg_write_enable;
  logic [6:0]           neg_write_address;
  logic [63:0]          neg_write_data;
  logic                 pos_overflow;
  logic                 neg_overflow;

  track_ingest #(
    .LANES      (POS_LANES),
    .SLOT_WORDS (POS_SLOT_WORDS),
    .SLOTS      (SLOTS)
  ) u_pos_ingest (
    .clk           (clk),
    .reset         (core_reset),
    .input_hold    (input_hold),
    .track_valid   (track_pos_valid),
    .track_eoe     (track_pos_eoe),
    .track_data    (track_pos_data),
    .read_event    (read_event),
    .read_done     (read_done),
    .dropped       (pos_dropped),
    .drop_fail     (drop_fail),
    .drop_event    (drop_event),
    .event_number  (pos_event),
    .event_open    (pos_open),
    .closing       (pos_closing),
    .slot_fail     (pos_fail),
    .read_count    (pos_count),
    .write_enable  (pos_write_enable),
    .write_address (pos_write_address),
    .write_data    (pos_write_data),
    .overflow      (pos_overflow)
  );

  track_ingest #(
    .LANES      (NEG_LANES),
    .SLOT_WORDS (NEG_SLOT_WORDS),
    .SLOTS      (SLOTS)
  ) u_neg_ingest (
    .clk           (clk),
    .reset         (core_reset),
    .input_hold    (input_hold),
    .track_valid   (track_neg_valid),
    .track_eoe     (track_neg_eoe),
    .track_data    (track_neg_data),
    .read_event    (read_event),
    .read_done     (read_done),
    .dropped       (neg_dropped),
    .drop_fail     (drop_fail),
    .drop_event    (drop_event),
    .event_number  (neg_event),
    .event_open    (neg_open),
    .closing       (neg_closing),
    .slot_fail     (neg_fail),
    .read_count    (neg_count),
    .write_enable  (neg_write_enable),
    .write_address (neg_write_address),
    .write_data    (neg_write_data),
    .overflow      (neg_overflow)
  );

  // ==========================================================================
  // Cluster buffer
  // ==========================================================================
  logic                   cluster_dropped;
  logic                   release_half;
  logic [4:0]             cluster_event;
  logic                   cluster_open;
  logic                   cluster_closing;
  logic                   cluster_fail;
  logic [1:0][4:0]        half_count;
  logic [1:0][15:0][13:0] entry_et;
  logic [1:0][15:0][11:0] entry_phi;
  logic [1:0][15:0][11:0] entry_cot;
  logic                   cluster_overflow;

  cluster_buffer u_cluster_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .input_hold    (input_hold),
    .cluster_valid (cluster_valid),
    .cluster_eoe   (cluster_eoe),
    .cluster_data  (cluster_data),
    .dropped       (cluster_dropped),
    .drop_fail     (drop_fail),
    .drop_event    (drop_event),
    .release_half  (release_half),
    .event_number  (cluster_event),
    .event_open    (cluster_open),
    .closing       (cluster_closing),
    .half_fail     (cluster_fail),
    .half_count    (half_count),
    .entry_et      (entry_et),
    .entry_phi     (entry_phi),
    .entry_cot     (entry_cot),
    .overflow      (cluster_overflow)
  );

  // A failing first item frees whatever its event already holds
  assign drop_fail  = {cluster_fail, neg_fail, pos_fail};
  assign drop_event = {cluster_event, neg_event, pos_event};

  // ==========================================================================
  // Pair sequencer
  // ==========================================================================
  logic                 pos_read_enable;
  logic [6:0]           pos_read_address;
  logic                 neg_read_enable;
  logic [6:0]           neg_read_address;
  logic                 start;
  logic                 bank_pos_load;
  logic                 token_valid;
  logic                 token_first;
  logic                 token_last;
  logic                 token_half;
  logic                 token_pos_load;
  logic [3:0]           token_pos_mask;
  logic [NEG_LANES-1:0] token_neg_mask;
  logic [4:0]           token_pos_base;
  logic [4:0]           token_neg_base;
  logic                 dropped_start;
  logic                 overrun_set;

  pair_sequencer #(
    .NEG_LANES      (NEG_LANES),
    .NEG_SLOT_WORDS (NEG_SLOT_WORDS),
    .SLOTS          (SLOTS)
  ) u_pair_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .pos_event        (pos_event),
    .neg_event        (neg_event),
    .cluster_event    (cluster_event),
    .pos_closing      (pos_closing),
    .neg_closing      (neg_closing),
    .cluster_closing  (cluster_closing),
    .pos_fail         (pos_fail),
    .neg_fail         (neg_fail),
    .cluster_fail     (cluster_fail),
    .pos_count        (pos_count),
    .neg_count        (neg_count),
    .read_event       (read_event),
    .read_done        (read_done),
    .pos_dropped      (pos_dropped),
    .neg_dropped      (neg_dropped),
    .cluster_dropped  (cluster_dropped),
    .pos_read_enable  (pos_read_enable),
    .pos_read_address (pos_read_address),
    .neg_read_enable  (neg_read_enable),
    .neg_read_address (neg_read_address),
    .start            (start),
    .bank_pos_load    (bank_pos_load),
    .token_valid      (token_valid),
    .token_first      (token_first),
    .token_last       (token_last),
    .token_half       (token_half),
    .token_pos_load   (token_pos_load),
    .token_pos_mask   (token_pos_mask),
    .token_neg_mask   (token_neg_mask),
    .token_pos_base   (token_pos_base),
    .token_neg_base   (token_neg_base),
    .dropped_start    (dropped_start),
    .overrun          (overrun_set)
  );

  // ==========================================================================
  // Track banks, read data registered beside each bank
  // ==========================================================================
  logic [3:0][51:0]           pos_track;
  logic [NEG_LANES-1:0][51:0] neg_track;

  for (genvar lane = 0; lane < POS_LANES; lane++) begin : g_pos_bank
    logic        read_clock;
    logic [51:0] read_fields;
    // z0 and quality are stored but not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    track_bank u_bank (
      .clk           (clk),
      .write_enable  (pos_write_enable[lane]),
      .write_address (pos_write_address),
      .write_data    (pos_write_data),
      .read_enable   (pos_read_enable),
      .read_address  (pos_read_address),
      .read_data     (read_data)
    );

    // A group is read once and held while the negative reads pass
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_pos_load || core_reset),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_fields <= read_data[63:12];
    end

    assign pos_track[lane] = read_fields;
  end

  for (genvar lane = 0; lane < NEG_LANES; lane++) begin : g_neg_bank
    logic [51:0] read_fields;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    track_bank u_bank (
      .clk           (clk),
      .write_enable  (neg_write_enable[lane]),
      .write_address (neg_write_address),
      .write_data    (neg_write_data),
      .read_enable   (neg_read_enable),
      .read_address  (neg_read_address),
      .read_data     (read_data)
    );

    always_ff @(posedge clk) begin
      read_fields <= read_data[63:12];
    end

    assign neg_track[lane] = read_fields;
  end

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================
  logic [11:0] snapshot_dphi_max;
  logic [11:0] snapshot_dcot_max;
  logic [11:0] snapshot_radius_min;
  logic [11:0] snapshot_radius_max;
  logic [11:0] snapshot_match_phi;
  logic [11:0] snapshot_match_cot;
  logic [7:0]  snapshot_et_frac_lo;
  logic [7:0]  snapshot_et_frac_hi;

  config_snapshot u_config_snapshot (
    .clk                 (clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .start               (start),
    .dphi_max            (dphi_max),
    .dcot_max            (dcot_max),
    .radius_min          (radius_min),
    .radius_max          (radius_max),
    .match_phi           (match_phi),
    .match_cot           (match_cot),
    .et_frac_lo          (et_frac_lo),
    .et_frac_hi          (et_frac_hi),
    .snapshot_dphi_max   (snapshot_dphi_max),
    .snapshot_dcot_max   (snapshot_dcot_max),
    .snapshot_radius_min (snapshot_radius_min),
    .snapshot_radius_max (snapshot_radius_max),
    .snapshot_match_phi  (snapshot_match_phi),
    .snapshot_match_cot  (snapshot_match_cot),
    .snapshot_et_frac_lo (snapshot_et_frac_lo),
    .snapshot_et_frac_hi (snapshot_et_frac_hi)
  );

  // ==========================================================================
  // Lane groups
  // ==========================================================================
  logic [NEG_LANES-1:0]       lane_valid;
  logic [NEG_LANES-1:0][2:0]  lane_count;
  logic [NEG_LANES-1:0][1:0]  lane_pos;
  logic [NEG_LANES-1:0][11:0] lane_rho;
  logic [NEG_LANES-1:0][14:0] lane_sum_pt;
  logic [NEG_LANES-1:0][11:0] lane_mean_phi;
  logic [NEG_LANES-1:0][11:0] lane_mean_cot;

  for (genvar lane = 0; lane < NEG_LANES; lane++) begin : g_lane
    lane_group u_lane_group (
      .clk             (clk),
      .reset           (core_reset),
      .test_enable     (scan_en),
      .token_valid     (token_valid),
      .token_first     (token_first),
      .token_pos_load  (token_pos_load),
      .token_pos_mask  (token_pos_mask),
      .token_neg_valid (token_neg_mask[lane]),
      .pos_track       (pos_track),
      .neg_track       (neg_track[lane]),
      .dphi_max        (snapshot_dphi_max),
      .dcot_max        (snapshot_dcot_max),
      .radius_min      (snapshot_radius_min),
      .radius_max      (snapshot_radius_max),
      .select_valid    (lane_valid[lane]),
      .select_count    (lane_count[lane]),
      .select_lane     (lane_pos[lane]),
      .select_rho      (lane_rho[lane]),
      .select_sum_pt   (lane_sum_pt[lane]),
      .select_mean_phi (lane_mean_phi[lane]),
      .select_mean_cot (lane_mean_cot[lane])
    );
  end

  // ==========================================================================
  // Global select
  // ==========================================================================
  logic        select_first;
  logic        cycle_valid;
  logic        cycle_first;
  logic        cycle_last;
  logic        cycle_half;
  logic        candidate_valid;
  logic [4:0]  candidate_pos_index;
  logic [4:0]  candidate_neg_index;
  logic [11:0] candidate_rho;
  logic [14:0] candidate_sum_pt;
  logic [11:0] candidate_mean_phi;
  logic [11:0] candidate_mean_cot;
  logic [4:0]  truncated;

  global_select #(
    .NEG_LANES (NEG_LANES)
  ) u_global_select (
    .clk                 (clk),
    .reset               (core_reset),
    .token_valid         (token_valid),
    .token_first         (token_first),
    .token_last          (token_last),
    .token_half          (token_half),
    .token_pos_base      (token_pos_base),
    .token_neg_base      (token_neg_base),
    .lane_valid          (lane_valid),
    .lane_count          (lane_count),
    .lane_pos            (lane_pos),
    .lane_rho            (lane_rho),
    .lane_sum_pt         (lane_sum_pt),
    .lane_mean_phi       (lane_mean_phi),
    .lane_mean_cot       (lane_mean_cot),
    .select_first        (select_first),
    .cycle_valid         (cycle_valid),
    .cycle_first         (cycle_first),
    .cycle_last          (cycle_last),
    .cycle_half          (cycle_half),
    .candidate_valid     (candidate_valid),
    .candidate_pos_index (candidate_pos_index),
    .candidate_neg_index (candidate_neg_index),
    .candidate_rho       (candidate_rho),
    .candidate_sum_pt    (candidate_sum_pt),
    .candidate_mean_phi  (candidate_mean_phi),
    .candidate_mean_cot  (candidate_mean_cot),
    .truncated           (truncated)
  );

  // ==========================================================================
  // Cluster match
  // ==========================================================================
  logic        match_cycle_valid;
  logic        match_cycle_first;
  logic        match_cycle_last;
  logic        match_half;
  logic        match_candidate_valid;
  logic [15:0] match_vector;
  logic [31:0] match_pos_leg;
  logic [31:0] match_neg_leg;
  logic [4:0]  match_pos_index;
  logic [4:0]  match_neg_index;
  logic [11:0] match_rho;

  cluster_match u_cluster_match (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .select_first          (select_first),
    .cycle_valid           (cycle_valid),
    .cycle_first           (cycle_first),
    .cycle_last            (cycle_last),
    .cycle_half            (cycle_half),
    .candidate_valid       (candidate_valid),
    .candidate_pos_index   (candidate_pos_index),
    .candidate_neg_index   (candidate_neg_index),
    .candidate_rho         (candidate_rho),
    .candidate_sum_pt      (candidate_sum_pt),
    .candidate_mean_phi    (candidate_mean_phi),
    .candidate_mean_cot    (candidate_mean_cot),
    .et_frac_lo            (snapshot_et_frac_lo),
    .et_frac_hi            (snapshot_et_frac_hi),
    .match_phi             (snapshot_match_phi),
    .match_cot             (snapshot_match_cot),
    .half_count            (half_count),
    .entry_et              (entry_et),
    .entry_phi             (entry_phi),
    .entry_cot             (entry_cot),
    .match_cycle_valid     (match_cycle_valid),
    .match_cycle_first     (match_cycle_first),
    .match_cycle_last      (match_cycle_last),
    .match_half            (match_half),
    .match_candidate_valid (match_candidate_valid),
    .match_vector          (match_vector),
    .match_pos_leg         (match_pos_leg),
    .match_neg_leg         (match_neg_leg),
    .match_pos_index       (match_pos_index),
    .match_neg_index       (match_neg_index),
    .match_rho             (match_rho)
  );

  // ==========================================================================
  // Accept loop and photon output
  // ==========================================================================
  logic        result_valid;
  logic        result_last;
  logic        result_accept;
  logic [63:0] result_word;
  logic        word_sent;
  logic        event_closed;

  accept_loop u_accept_loop (
    .clk                   (clk),
    .reset                 (core_reset),
    .match_cycle_valid     (match_cycle_valid),
    .match_cycle_first     (match_cycle_first),
    .match_cycle_last      (match_cycle_last),
    .match_half            (match_half),
    .match_candidate_valid (match_candidate_valid),
    .match_vector          (match_vector),
    .match_pos_leg         (match_pos_leg),
    .match_neg_leg         (match_neg_leg),
    .match_pos_index       (match_pos_index),
    .match_neg_index       (match_neg_index),
    .match_rho             (match_rho),
    .entry_et              (entry_et),
    .entry_phi             (entry_phi),
    .entry_cot             (entry_cot),
    .release_half          (release_half),
    .result_valid          (result_valid),
    .result_last           (result_last),
    .result_accept         (result_accept),
    .result_word           (result_word)
  );

  photon_output u_photon_output (
    .clk           (clk),
    .reset         (core_reset),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_accept (result_accept),
    .result_word   (result_word),
    .photon_valid  (photon_valid),
    .photon_eoe    (photon_eoe),
    .photon_data   (photon_data),
    .word_sent     (word_sent),
    .event_closed  (event_closed)
  );

  // ==========================================================================
  // Counters and status
  // ==========================================================================
  core_status u_core_status (
    .clk                    (clk),
    .reset                  (core_reset),
    .clear_request          (clear_request),
    .axi_phase              (axi_phase),
    .event_closed           (event_closed),
    .word_sent              (word_sent),
    .candidate              (candidate_valid),
    .truncated              (truncated),
    .pos_overflow           (pos_overflow),
    .neg_overflow           (neg_overflow),
    .cluster_overflow       (cluster_overflow),
    .dropped                (dropped_start),
    .overrun_set            (overrun_set),
    .stream_open            ({cluster_open, neg_open, pos_open}),
    .pos_event              (pos_event),
    .neg_event              (neg_event),
    .cluster_event          (cluster_event),
    .event_count            (event_count),
    .photon_count           (photon_count),
    .candidate_count        (candidate_count),
    .truncated_count        (truncated_count),
    .track_overflow_count   (track_overflow_count),
    .cluster_overflow_count (cluster_overflow_count),
    .dropped_count          (dropped_count),
    .overrun                (overrun),
    .busy                   (busy)
  );

endmodule
