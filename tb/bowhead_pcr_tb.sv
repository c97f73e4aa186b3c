// ==========================================================================
// bowhead_pcr_tb.sv : self-checking top-level testbench of bowhead_pcr
// ==========================================================================

`timescale 1ns/1ps

module bowhead_pcr_tb;
  import pcr_model_pkg::*;
  import pcr_bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk        = 1'b0;
  logic axi_clk    = 1'b0;
  real  period_ns  = 0.943;
  int   edge_count = 0;

  // axi_clk toggles on every rising edge of clk, so both rise together
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_n           = 1'b0;
  logic        axi_rst_n       = 1'b0;
  logic        track_pos_valid = 1'b0;
  logic        track_pos_eoe   = 1'b0;
  logic [63:0] track_pos_data  = '0;
  logic        track_neg_valid = 1'b0;
  logic        track_neg_eoe   = 1'b0;
  logic [63:0] track_neg_data  = '0;
  logic        cluster_valid   = 1'b0;
  logic        cluster_eoe     = 1'b0;
  logic [63:0] cluster_data    = '0;
  logic        photon_valid;
  logic        photon_eoe;
  logic [63:0] photon_data;
  logic        s_axi_awvalid   = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr    = '0;
  logic        s_axi_wvalid    = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata     = '0;
  logic [3:0]  s_axi_wstrb     = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready    = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid   = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr    = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready    = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en         = 1'b0;
  logic        test_mode       = 1'b0;
  logic [7:0]  scan_out;

  bowhead_pcr dut (
    .track_pos_valid (track_pos_valid),
    .track_pos_eoe   (track_pos_eoe),
    .track_pos_data  (track_pos_data),
    .track_neg_valid (track_neg_valid),
    .track_neg_eoe   (track_neg_eoe),
    .track_neg_data  (track_neg_data),
    .cluster_valid   (cluster_valid),
    .cluster_eoe     (cluster_eoe),
    .cluster_data    (cluster_data),
    .photon_valid    (photon_valid),
    .photon_eoe      (photon_eoe),
    .photon_data     (photon_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name      = "workload";
  int    error_count    = 0;
  int    watchdog_edges = 40000;
  random_source junk    = new(64'd7);

  task automatic end_run();
    if (error_count >= 6)
      $finish;
    $display("%s: %0d events checked (%0d dropped, %0d outside the contract, %0d with two possible starts), %0d photons",
             test_name, checked_events, checked_dropped, checked_outside, checked_loose, checked_photons);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  bit verbose = 1'b0;

  function automatic void phase(string name);
    if (verbose)
      $display("%s edge %0d: %s", test_name, edge_count, name);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count > 6)
      return;
    $display("FAIL %s edge %0d: %s", test_name, edge_count, message);
    if (error_count == 6) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk)
    if (edge_count >= watchdog_edges) begin
      fail($sformatf("watchdog after %0d edges", watchdog_edges));
      if (error_count < 6)
        $display("BENCH FAIL");
      $finish;
    end

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  typedef struct {
    int          at;
    bit          valid;
    bit          eoe;
    logic [63:0] data;
  } stream_item_t;

  stream_item_t pos_items [$];
  stream_item_t neg_items [$];
  stream_item_t cluster_items [$];
  bit           idle_junk = 1'b1;

  function automatic int pending_items(int stream);
    case (stream)
      POS     : return pos_items.size();
      NEG     : return neg_items.size();
      default : return cluster_items.size();
    endcase
  endfunction

  function automatic stream_item_t next_item(int stream);
    case (stream)
      POS     : return pos_items[0];
      NEG     : return neg_items[0];
      default : return cluster_items[0];
    endcase
  endfunction

  function automatic void drop_item(int stream);
    case (stream)
      POS     : void'(pos_items.pop_front());
      NEG     : void'(neg_items.pop_front());
      default : void'(cluster_items.pop_front());
    endcase
  endfunction

  function automatic void add_item(int stream, stream_item_t entry);
    case (stream)
      POS     : pos_items.push_back(entry);
      NEG     : neg_items.push_back(entry);
      default : cluster_items.push_back(entry);
    endcase
  endfunction

  // Items are driven after the edge before the one that samples them
  always @(posedge clk) begin
    stream_item_t item;
    for (int stream = 0; stream < STREAMS; stream++) begin
      item.valid = 1'b0;
      item.eoe = 1'b0;
      item.data = idle_junk ? {junk.bits(), junk.bits()} : 64'h0;
      while (pending_items(stream) > 0 && next_item(stream).at <= edge_count) begin
        fail($sformatf("bench: stream %0d item for edge %0d is late", stream, next_item(stream).at));
        drop_item(stream);
      end
      if (pending_items(stream) > 0 && next_item(stream).at == edge_count + 1) begin
        item = next_item(stream);
        drop_item(stream);
      end
      case (stream)
        POS: begin
          track_pos_valid <= item.valid;
          track_pos_eoe   <= item.eoe;
          track_pos_data  <= item.data;
        end
        NEG: begin
          track_neg_valid <= item.valid;
          track_neg_eoe   <= item.eoe;
          track_neg_data  <= item.data;
        end
        default: begin
          cluster_valid <= item.valid;
          cluster_eoe   <= item.eoe;
          cluster_data  <= item.data;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration history and expected counters
  // ==========================================================================

  typedef struct {
    int          early;
    int          late;
    bit          defaults;
    int          word;
    logic [31:0] data;
    logic [3:0]  strobe;
  } register_change_t;

  register_change_t register_history [$];
  int unsigned      expected_totals [COUNTERS];
  int unsigned      totals_before_reset [COUNTERS] = '{default: 0};
  bit               expect_overrun = 1'b0;

  function automatic logic [31:0] register_value(int word, int edge_limit, bit uncertain_applied);
    logic [31:0] value;
    bit          applied;
    value = register_default(word);
    foreach (register_history[index]) begin
      applied = (register_history[index].late < edge_limit) ||
                (uncertain_applied && register_history[index].early < edge_limit);
      if (!applied)
        continue;
      if (register_history[index].defaults)
        value = register_default(word);
      else if (register_history[index].word == word)
        value = apply_strobe(value, register_history[index].data, register_history[index].strobe) & register_mask(word);
    end
    return value;
  endfunction

  function automatic config_t config_at(int edge_limit, bit uncertain_applied);
    logic [31:0] values [REG_DPHI_MAX:REG_ET_FRAC_HI];
    for (int word = REG_DPHI_MAX; word <= REG_ET_FRAC_HI; word++)
      values[word] = register_value(word, edge_limit, uncertain_applied);
    return config_from_words(values);
  endfunction

  function automatic void clear_totals();
    foreach (expected_totals[index])
      expected_totals[index] = 0;
  endfunction

  // ==========================================================================
  // Photon monitor
  // ==========================================================================

  pcr_event    epoch [$];
  pcr_event    expected_events [$];
  logic [63:0] seen_words [$];
  int          seen_edges [$];
  int          core_reset_edge   = -1;
  int          totals_reset_edge = -1;
  int          core_release_edge = -1000;
  bit          core_judging      = 1'b0;
  bit          core_low_history [64] = '{default: 1'b1};
  bit          test_mode_history [64] = '{default: 1'b0};
  bit          outputs_undefined = 1'b0;
  int          checked_events    = 0;
  int          checked_dropped   = 0;
  int          checked_photons   = 0;
  int          checked_outside   = 0;
  int          checked_loose     = 0;
  int          worst_latency     = 0;
  int          first_output_edge = -1;
  int          last_output_edge  = -1;
  int          widest_gap        = 0;
  int          measured_events   = 0;
  bit          measure_figures   = 1'b0;

  function automatic void expected_result(pcr_event item, config_t cfg, output result_t result);
    result = process_event(item.stored_words(POS), item.stored_words(NEG), item.stored_words(CLU), cfg, NEG_LANES);
  endfunction

  function automatic void check_event(pcr_event item, int eoe_edge);
    config_t     early_config;
    config_t     late_config;
    result_t     result;
    result_t     other;
    int          cycles;
    int          latency;
    int          lowest;
    string       name;

    name = $sformatf("event %s", item.label);
    item.output_edge = eoe_edge;
    checked_events++;
    checked_outside += !item.in_contract;
    checked_dropped += item.dropped;
    checked_photons += seen_words.size();
    checked_loose += (!item.dropped && item.start_low != item.start_high);
    latency = eoe_edge - item.close_edge;
    expected_totals[COUNT_EVENT]++;

    if (item.ambiguous)
      fail($sformatf("bench: %s was scheduled with an unpredictable outcome (%s)", name, item.problem));
    if (verbose)
      $display("%s edge %0d: %s closed %0d first read %0d..%0d cycles %0d dropped %0d, seen %0d words", test_name,
               edge_count, name, item.close_edge, item.start_low, item.start_high, item.stored_cycles, item.dropped,
               seen_words.size());

    // Dropped events close with a lone eoe
    if (item.dropped) begin
      expected_totals[COUNT_DROPPED]++;
      if (seen_words.size() != 0)
        fail($sformatf("%s was dropped, expected a lone eoe, seen %0d photon words", name, seen_words.size()));
      return;
    end

    // Photon words against the model at the event's first read
    early_config = config_at(item.start_low, 1'b0);
    late_config = config_at(item.start_high, 1'b1);
    expected_result(item, early_config, result);
    if (!same_config(early_config, late_config) && !same_words(result.photons, seen_words)) begin
      expected_result(item, late_config, other);
      if (same_words(other.photons, seen_words))
        result = other;
    end
    if (!same_words(result.photons, seen_words)) begin
      fail($sformatf("%s: expected %0d photon words, seen %0d (%s)", name, result.photons.size(), seen_words.size(),
                     config_text(early_config)));
      for (int index = 0; index < result.photons.size() || index < seen_words.size(); index++) begin
        if (index < result.photons.size() && index < seen_words.size() && result.photons[index] === seen_words[index])
          continue;
        $display("  word %0d expected %s", index, (index < result.photons.size()) ? word_text(result.photons[index]) : "none");
        $display("  word %0d seen     %s", index, (index < seen_words.size()) ? word_text(seen_words[index]) : "none");
        break;
      end
      return;
    end

    expected_totals[COUNT_PHOTON] += result.photons.size();
    expected_totals[COUNT_CANDIDATE] += result.candidates;
    expected_totals[COUNT_TRUNCATED] += result.truncated;
    expected_totals[COUNT_TRACK_OVF] += item.overflow(POS) + item.overflow(NEG);
    expected_totals[COUNT_CLUSTER_OVF] += item.overflow(CLU);

    // Cycle budget: a word from sequencer cycle x leaves no sooner than
    // edge S + x + 13, and the event's last word or lone eoe leaves on edge
    // S + C + 12 exactly
    cycles = item.stored_cycles;
    foreach (seen_edges[index]) begin
      lowest = item.start_low + result.photon_cycles[index] + 14;
      if (seen_edges[index] < lowest)
        fail($sformatf("%s: word %0d from cycle %0d seen on edge %0d, expected no sooner than %0d",
                       name, index, result.photon_cycles[index], seen_edges[index], lowest));
    end
    if (eoe_edge < item.start_low + cycles + 13 || eoe_edge > item.start_high + cycles + 13)
      fail($sformatf("%s: eoe seen on edge %0d, expected %0d to %0d (first read %0d, %0d cycles)", name, eoe_edge,
                     item.start_low + cycles + 13, item.start_high + cycles + 13, item.start_low, cycles));
    if (item.in_contract && latency > LATENCY_BOUND)
      fail($sformatf("%s: latency %0d cycles, bound %0d", name, latency, LATENCY_BOUND));

    if (measure_figures) begin
      if (latency > worst_latency)
        worst_latency = latency;
      if (last_output_edge >= 0 && eoe_edge - last_output_edge > widest_gap)
        widest_gap = eoe_edge - last_output_edge;
      if (first_output_edge < 0)
        first_output_edge = eoe_edge;
      last_output_edge = eoe_edge;
      measured_events++;
    end
  endfunction

  // Edges after the first low sample of a reset pin on which the outputs
  // may still move: two through the synchronizer, none in test mode
  function automatic int reset_settle();
    return (test_mode === 1'b1) ? 1 : 3;
  endfunction

  always @(posedge clk) begin
    pcr_event item;
    core_low_history[edge_count % 64] = !rst_n;
    test_mode_history[edge_count % 64] = (test_mode === 1'b1);

    // A core reset discards every event in flight
    if (!rst_n && core_reset_edge < 0)
      core_reset_edge = edge_count;
    if (core_reset_edge >= 0 && edge_count == core_reset_edge + reset_settle()) begin
      expected_events.delete();
      seen_words.delete();
      seen_edges.delete();
      totals_before_reset = expected_totals;
      totals_reset_edge = edge_count;
      clear_totals();
      expect_overrun = 1'b0;
      outputs_undefined = 1'b0;
      core_judging = 1'b1;
    end
    if (rst_n && core_reset_edge >= 0 && edge_count > core_reset_edge + reset_settle()) begin
      core_reset_edge = -1;
      core_release_edge = edge_count;
    end

    if (core_judging && !outputs_undefined && !(core_reset_edge >= 0 && edge_count < core_reset_edge + reset_settle())) begin
      if (photon_valid !== 1'b1 && photon_data !== 64'h0)
        fail($sformatf("photon_data %016h while photon_valid is low", photon_data));
      if (photon_valid === 1'b1) begin
        seen_words.push_back(photon_data);
        seen_edges.push_back(edge_count);
      end
      if (photon_valid === 1'b1 || photon_eoe === 1'b1) begin
        if (!rst_n || edge_count <= core_release_edge + RESET_QUIET)
          fail("photon port active during or just after a core reset");
      end
      if (photon_eoe === 1'b1) begin
        if (photon_valid !== 1'b1 && seen_words.size() > 0)
          fail($sformatf("lone photon_eoe after %0d photon words of the same event", seen_words.size()));
        if (expected_events.size() == 0) begin
          fail($sformatf("output event of %0d words with no input event outstanding", seen_words.size()));
        end else begin
          item = expected_events.pop_front();
          check_event(item, edge_count);
        end
        seen_words.delete();
        seen_edges.delete();
      end
    end
  end

  // ==========================================================================
  // Scheduling
  // ==========================================================================

  int stream_last [STREAMS];

  function automatic void begin_epoch(int first_allowed);
    epoch.delete();
    foreach (stream_last[stream])
      stream_last[stream] = first_allowed - 1;
  endfunction

  function automatic bit items_in_order(pcr_event item);
    int          previous [STREAMS];
    edge_queue_t placed;
    previous = stream_last;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (item.eoe_edges[stream] < 0)
        return 0;
      placed = item.edges(stream);
      if (placed.size() != item.count(stream))
        return 0;
      foreach (placed[index]) begin
        if (placed[index] <= previous[stream])
          return 0;
        previous[stream] = placed[index];
      end
      if (item.count(stream) == 0 && item.eoe_edges[stream] <= previous[stream])
        return 0;
    end
    return 1;
  endfunction

  // Try an event on top of the epoch without committing it
  function automatic bit event_fits(pcr_event item, bit allow_drop = 1'b0);
    pcr_event trial [$];
    if (!items_in_order(item) || item.first_item(POS) <= edge_count + 2 || item.first_item(NEG) <= edge_count + 2 ||
        item.first_item(CLU) <= edge_count + 2)
      return 0;
    trial = epoch;
    trial.push_back(item);
    predict(trial);
    return !item.ambiguous && (allow_drop || !item.dropped);
  endfunction

  function automatic void schedule(pcr_event item);
    stream_item_t entry;
    word_queue_t  words;
    edge_queue_t  placed;
    if (!items_in_order(item))
      fail($sformatf("bench: event %s out of stream order", item.label));
    if (item.label == "")
      item.label = $sformatf("%0d", epoch.size());
    epoch.push_back(item);
    predict(epoch);
    if (item.ambiguous)
      fail($sformatf("bench: event %s has an unpredictable outcome (%s)", item.label, item.problem));
    if (item.in_contract && (item.dropped || item.start_high != item.close_edge + 2))
      fail($sformatf("bench: event %s keeps the contract but is dropped or starts on %0d, not %0d", item.label,
                     item.start_high, item.close_edge + 2));
    for (int stream = 0; stream < STREAMS; stream++) begin
      words = item.words(stream);
      placed = item.edges(stream);
      foreach (words[index]) begin
        entry.at = placed[index];
        entry.valid = 1'b1;
        entry.eoe = (index == words.size() - 1);
        entry.data = words[index];
        add_item(stream, entry);
      end
      if (words.size() == 0) begin
        entry.at = item.eoe_edges[stream];
        entry.valid = 1'b0;
        entry.eoe = 1'b1;
        entry.data = 64'h0;
        add_item(stream, entry);
      end
      stream_last[stream] = item.eoe_edges[stream];
    end
    expected_events.push_back(item);
  endfunction

  // A directed case that only means something if it lands on the intended
  // side of a slot or half release
  function automatic void expect_drop(pcr_event item, bit dropped);
    if (item.dropped != dropped)
      fail($sformatf("bench: event %s is %0s, the case needs it %0s", item.label, item.dropped ? "dropped" : "kept",
                     dropped ? "dropped" : "kept"));
  endfunction

  // Raw items outside any event, such as words sent during a reset
  function automatic void schedule_raw(int stream, int at, bit valid, bit eoe);
    stream_item_t entry;
    entry.at = at;
    entry.valid = valid;
    entry.eoe = eoe;
    entry.data = {junk.bits(), junk.bits()};
    add_item(stream, entry);
  endfunction

  // Standard layout: tracks every other edge and clusters every third edge,
  // all ending on the event's last edge
  function automatic void place_standard(pcr_event item, int last_edge);
    item.place_tail(POS, last_edge, 2);
    item.place_tail(NEG, last_edge, 2);
    item.place_tail(CLU, last_edge, 3);
  endfunction

  task automatic wait_edges(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until(int target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 3000);
    int deadline;
    deadline = edge_count + limit;
    while ((expected_events.size() > 0 || pos_items.size() > 0 || neg_items.size() > 0 || cluster_items.size() > 0) &&
           edge_count < deadline)
      @(posedge clk);
    if (expected_events.size() > 0)
      fail($sformatf("%0d output events missing, next is event %s closed on edge %0d", expected_events.size(),
                     expected_events[0].label, expected_events[0].close_edge));
    wait_edges(4);
  endtask

  // ==========================================================================
  // AXI4-Lite protocol checker
  // ==========================================================================

  int axi_reset_edge      = -1;
  int axi_release_edge    = -1000;
  int axi_generation      = 0;
  bit axi_judging         = 1'b0;
  int write_state         = 0;
  int read_state          = 0;
  logic [1:0]  held_bresp = '0;
  logic [31:0] held_rdata = '0;
  logic [1:0]  held_rresp = '0;

  // Outside test mode the slave leaves reset a few edges after the pin
  // rises, and the master's first access may wait for it
  function automatic bit axi_grace();
    return test_mode !== 1'b1 && edge_count <= axi_release_edge + 12;
  endfunction

  always @(posedge axi_clk) begin
    register_change_t change;
    if (!axi_rst_n) begin
      if (axi_reset_edge < 0) begin
        axi_reset_edge = edge_count;
        axi_generation++;
        change.early = edge_count;
        change.late = (test_mode === 1'b1) ? edge_count : edge_count + 8;
        change.defaults = 1'b1;
        change.word = 0;
        change.data = 0;
        change.strobe = 0;
        register_history.push_back(change);
      end
      write_state = 0;
      read_state = 0;
      if (edge_count >= axi_reset_edge + 2 * reset_settle()) begin
        axi_judging = 1'b1;
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 ||
            s_axi_rvalid !== 1'b0)
          fail($sformatf("register port ready or valid high during axi_rst_n (aw %b w %b b %b ar %b r %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end else begin
      if (axi_reset_edge >= 0) begin
        axi_reset_edge = -1;
        axi_release_edge = edge_count;
      end
      if (axi_judging) begin

        // The synchronized reset still holds the slave on the first two
        // axi_clk edges that sample the pin high
        if (test_mode !== 1'b1 && edge_count <= axi_release_edge + 4 &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 ||
             s_axi_rvalid !== 1'b0))
          fail($sformatf("register port ready or valid %0d edges after axi_rst_n rose (aw %b w %b b %b ar %b r %b)",
                         edge_count - axi_release_edge, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid));

        // Write channel
        case (write_state)
          0: begin
            if (s_axi_bvalid !== 1'b0)
              fail("bvalid without a write");
            if (axi_grace() && s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_awvalid && s_axi_wvalid)
              write_state = 2;
            else if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
              fail($sformatf("awready %b wready %b without both valids seen a cycle before", s_axi_awready,
                             s_axi_wready));
            else if (s_axi_awvalid && s_axi_wvalid)
              write_state = 1;
          end
          1: begin
            if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
              write_state = 2;
            else if (!axi_grace())
              fail($sformatf("awready %b wready %b, expected both one cycle after both valids", s_axi_awready,
                             s_axi_wready));
          end
          2: begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
              fail("awready or wready high for more than one cycle");
            if (s_axi_bvalid !== 1'b1) begin
              fail("bvalid not raised in the cycle after the write handshake");
              write_state = 0;
            end else begin
              held_bresp = s_axi_bresp;
              write_state = s_axi_bready ? 0 : 3;
            end
          end
          default: begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
              fail("awready or wready high while a response is pending");
            if (s_axi_bvalid !== 1'b1)
              fail("bvalid fell before bready");
            else if (s_axi_bresp !== held_bresp)
              fail("bresp changed while bvalid was high");
            if (s_axi_bready || s_axi_bvalid !== 1'b1)
              write_state = 0;
          end
        endcase

        // Read channel
        case (read_state)
          0: begin
            if (s_axi_rvalid !== 1'b0)
              fail("rvalid without a read");
            if (axi_grace() && s_axi_arready === 1'b1 && s_axi_arvalid)
              read_state = 2;
            else if (s_axi_arready !== 1'b0)
              fail("arready without arvalid seen a cycle before");
            else if (s_axi_arvalid)
              read_state = 1;
          end
          1: begin
            if (s_axi_arready === 1'b1)
              read_state = 2;
            else if (!axi_grace())
              fail("arready not raised one cycle after arvalid");
          end
          2: begin
            if (s_axi_arready !== 1'b0)
              fail("arready high for more than one cycle");
            if (s_axi_rvalid !== 1'b1) begin
              fail("rvalid not raised in the cycle after the read handshake");
              read_state = 0;
            end else begin
              held_rdata = s_axi_rdata;
              held_rresp = s_axi_rresp;
              read_state = s_axi_rready ? 0 : 3;
            end
          end
          default: begin
            if (s_axi_arready !== 1'b0)
              fail("arready high while read data is pending");
            if (s_axi_rvalid !== 1'b1)
              fail("rvalid fell before rready");
            else if (s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp)
              fail("rdata or rresp changed while rvalid was high");
            if (s_axi_rready || s_axi_rvalid !== 1'b1)
              read_state = 0;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Processes that wait on a clock edge drive the ports after the falling
  // edge of clk. In this Verilator a nonblocking assignment from such a
  // process reaches the design's registers on the same rising edge.

  function automatic logic [1:0] write_response(logic [11:0] address);
    case (register_kind(address))
      KIND_CONFIG, KIND_CONTROL : return OKAY;
      KIND_UNMAPPED             : return DECERR;
      default                   : return SLVERR;
    endcase
  endfunction

  // Records the effect of a write on its handshake edge
  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int handshake);
    register_change_t change;
    if (register_kind(address) == KIND_CONFIG) begin
      change.early = handshake;
      change.late = handshake;
      change.defaults = 1'b0;
      change.word = int'(address[11:2]);
      change.data = data;
      change.strobe = strobe;
      register_history.push_back(change);
    end
    if (register_kind(address) == KIND_CONTROL && strobe[0] && data[0]) begin
      clear_totals();
      expect_overrun = 1'b0;
    end
  endfunction

  axi_request write_requests [$];
  axi_request read_requests [$];
  event       axi_request_done;

  // One write on the bus. The handshake stays -1 when an AXI reset abandons
  // the transfer.
  task automatic serve_write(axi_request request);
    int generation;
    int waited;
    generation = axi_generation;
    if (!axi_rst_n)
      return;
    if (!request.driven) begin
      @(negedge clk);
      s_axi_awvalid <= 1'b1;
      s_axi_awaddr <= request.address;
      if (request.data_delay == 0) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= request.data;
        s_axi_wstrb <= request.strobe;
      end
    end

    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (generation != axi_generation || !axi_rst_n)
        return;
      waited++;
      if (s_axi_awvalid && s_axi_awready) begin
        request.handshake = edge_count;
        break;
      end
      if (waited == request.data_delay) begin
        @(negedge clk);
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= request.data;
        s_axi_wstrb <= request.strobe;
      end
      if (waited > 40 + request.data_delay) begin
        fail($sformatf("write to %03h never taken", request.address));
        return;
      end
    end
    note_write(request.address, request.data, request.strobe, request.handshake);

    // A queued write marked early raises its valids while this response is
    // still pending, which the slave must not take
    @(negedge clk);
    if (write_requests.size() > 0 && write_requests[0].early_valid) begin
      s_axi_awaddr <= write_requests[0].address;
      s_axi_wdata <= write_requests[0].data;
      s_axi_wstrb <= write_requests[0].strobe;
      write_requests[0].driven = 1'b1;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_awaddr <= 12'(junk.bits());
      s_axi_wdata <= junk.bits();
      s_axi_wstrb <= 4'(junk.bits());
    end
    s_axi_bready <= (request.response_delay == 0);

    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (generation != axi_generation || !axi_rst_n) begin
        request.handshake = -1;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        request.response = s_axi_bresp;
        break;
      end
      if (s_axi_bvalid) begin
        waited++;
        if (waited == request.response_delay) begin
          @(negedge clk);
          s_axi_bready <= 1'b1;
        end
      end
      if (waited > 40 + request.response_delay) begin
        fail($sformatf("no write response from %03h", request.address));
        request.handshake = -1;
        return;
      end
    end
    @(negedge clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic serve_read(axi_request request);
    int generation;
    int waited;
    generation = axi_generation;
    if (!axi_rst_n)
      return;
    if (!request.driven) begin
      @(negedge clk);
      s_axi_arvalid <= 1'b1;
      s_axi_araddr <= request.address;
    end

    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (generation != axi_generation || !axi_rst_n)
        return;
      if (s_axi_arvalid && s_axi_arready) begin
        request.handshake = edge_count;
        break;
      end
      if (++waited > 40) begin
        fail($sformatf("read of %03h never taken", request.address));
        return;
      end
    end
    @(negedge clk);
    if (read_requests.size() > 0 && read_requests[0].early_valid) begin
      s_axi_araddr <= read_requests[0].address;
      read_requests[0].driven = 1'b1;
    end else begin
      s_axi_arvalid <= 1'b0;
      s_axi_araddr <= 12'(junk.bits());
    end
    s_axi_rready <= (request.response_delay == 0);

    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (generation != axi_generation || !axi_rst_n) begin
        request.handshake = -1;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        request.read_data = s_axi_rdata;
        request.response = s_axi_rresp;
        break;
      end
      if (s_axi_rvalid) begin
        waited++;
        if (waited == request.response_delay) begin
          @(negedge clk);
          s_axi_rready <= 1'b1;
        end
      end
      if (waited > 40 + request.response_delay) begin
        fail($sformatf("no read data from %03h", request.address));
        request.handshake = -1;
        return;
      end
    end
    @(negedge clk);
    s_axi_rready <= 1'b0;
  endtask

  function automatic void finish_request(axi_request request);
    if (request.expected_handshake >= 0 && request.handshake != request.expected_handshake)
      fail($sformatf("%s of %03h taken on edge %0d, expected %0d", request.write ? "write" : "read", request.address,
                     request.handshake, request.expected_handshake));
    if (request.check != 0 && request.handshake >= 0) begin
      if (request.write && request.response !== write_response(request.address))
        fail($sformatf("write %03h: expected response %0d, seen %0d", request.address,
                       write_response(request.address), request.response));
      if (!request.write)
        check_read(request.address, request.read_data, request.response, request.handshake, request.check == 1);
    end
    request.done = 1'b1;
    -> axi_request_done;
  endfunction

  // The two channels are served by their own processes, so that a read and a
  // write can share a handshake edge
  initial begin : write_server
    axi_request request;
    forever begin
      @(posedge axi_clk);
      if (write_requests.size() == 0 || write_requests[0].start_edge > edge_count)
        continue;
      request = write_requests.pop_front();
      if (request.expected_handshake >= 0 && request.start_edge != edge_count)
        fail($sformatf("bench: write to %03h started late", request.address));
      serve_write(request);
      if (request.handshake < 0 && !axi_rst_n) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
      end
      finish_request(request);
    end
  end

  initial begin : read_server
    axi_request request;
    forever begin
      @(posedge axi_clk);
      if (read_requests.size() == 0 || read_requests[0].start_edge > edge_count)
        continue;
      request = read_requests.pop_front();
      if (request.expected_handshake >= 0 && request.start_edge != edge_count)
        fail($sformatf("bench: read of %03h started late", request.address));
      serve_read(request);
      if (request.handshake < 0 && !axi_rst_n) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
      end
      finish_request(request);
    end
  end

  function automatic axi_request new_request(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                             int check);
    axi_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.check = check;
    request.start_edge = edge_count + 1;
    return request;
  endfunction

  task automatic wait_request(axi_request request);
    if (request.write)
      write_requests.push_back(request);
    else
      read_requests.push_back(request);
    while (!request.done)
      @(axi_request_done);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int handshake);
    axi_request request;
    request = new_request(1'b1, address, data, strobe, 0);
    wait_request(request);
    response = request.response;
    handshake = request.handshake;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int handshake, input int response_delay = 0, input int handshake_edge = -1);
    axi_request request;
    request = new_request(1'b0, address, 32'h0, 4'h0, 0);
    request.response_delay = response_delay;
    if (handshake_edge >= 0)
      request.start_edge = handshake_edge - 4;
    wait_request(request);
    data = request.read_data;
    response = request.response;
    handshake = request.handshake;
  endtask

  // 0 running, 1 in reset, 2 too close to an edge of rst_n to tell. In test
  // mode the pin is the reset, so every edge can tell.
  function automatic int core_state(int at);
    bit low_now;
    bit steady_test;
    low_now = core_low_history[at % 64];
    steady_test = 1'b1;
    for (int back = 0; back <= 6; back++)
      steady_test &= test_mode_history[(at + 64 - back) % 64];
    if (steady_test)
      return low_now ? 1 : 0;
    if (low_now) begin
      for (int back = 1; back <= 3; back++)
        if (!core_low_history[(at + 64 - back) % 64])
          return 2;
      return 1;
    end
    for (int back = 1; back <= 6; back++)
      if (core_low_history[(at + 64 - back) % 64])
        return 2;
    return 0;
  endfunction

  function automatic logic [31:0] core_word_value(int word, bit previous);
    if (word == REG_CORE_STATUS)
      return {30'h0, 1'b0, expect_overrun};
    return previous ? totals_before_reset[word - REG_COUNTERS] : expected_totals[word - REG_COUNTERS];
  endfunction

  // Checks a read response. Core-domain values are checked only when the
  // caller knows them (no event in flight).
  function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response, int handshake,
                                     bit core_values_known);
    int          word;
    int          state;
    logic [31:0] value;
    word = int'(address[11:2]);
    if (handshake < 0)
      return;
    case (register_kind(address))
      KIND_ID: begin
        if (response !== OKAY || data !== ID_VALUE)
          fail($sformatf("read ID: expected OKAY %08h, seen resp %0d %08h", ID_VALUE, response, data));
      end
      KIND_CONTROL: begin
        if (response !== OKAY || data !== 32'h0)
          fail($sformatf("read CONTROL: expected OKAY 0, seen resp %0d %08h", response, data));
      end
      KIND_CONFIG: begin
        value = register_value(word, handshake, 1'b0);
        if (value !== register_value(word, handshake, 1'b1))
          return;
        if (response !== OKAY || data !== value)
          fail($sformatf("read %03h: expected OKAY %08h, seen resp %0d %08h", address, value, response, data));
      end
      KIND_UNMAPPED: begin
        if (response !== DECERR || data !== 32'h0)
          fail($sformatf("read unmapped %03h: expected DECERR 0, seen resp %0d %08h", address, response, data));
      end
      default: begin
        state = core_state(handshake);
        if (state == 1) begin
          if (response !== SLVERR || data !== 32'h0)
            fail($sformatf("read %03h in core reset: expected SLVERR 0, seen resp %0d %08h", address, response, data));
        end else if (response === SLVERR) begin
          if (state == 0)
            fail($sformatf("read %03h with the core running: SLVERR", address));
          else if (data !== 32'h0)
            fail($sformatf("read %03h: SLVERR with data %08h", address, data));
        end else if (response !== OKAY) begin
          fail($sformatf("read %03h: response %0d", address, response));
        end else if (core_values_known) begin
          value = core_word_value(word, totals_reset_edge > handshake);
          if (state == 2 && data !== value && data !== core_word_value(word, 1'b1) && data !== 32'h0)
            fail($sformatf("read %03h near a core reset: expected %08h, %08h or 0, seen %08h", address, value,
                           core_word_value(word, 1'b1), data));
          else if (state == 0 && data !== value)
            fail($sformatf("read %03h: expected %08h, seen %08h", address, value, data));
        end
      end
    endcase
  endfunction

  task automatic read_check(logic [11:0] address, bit core_values_known = 1'b1, int response_delay = 0,
                            bit early = 1'b0);
    axi_request request;
    request = new_request(1'b0, address, 32'h0, 4'h0, core_values_known ? 1 : 2);
    request.response_delay = response_delay;
    request.early_valid = early;
    wait_request(request);
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             int data_delay = 0, int response_delay = 0, bit early = 1'b0);
    axi_request request;
    request = new_request(1'b1, address, data, strobe, 1);
    request.early_valid = early;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    wait_request(request);
  endtask

  // Accesses whose handshake lands exactly on the given clk edge
  task automatic write_on_edge(logic [11:0] address, logic [31:0] data, int handshake_edge);
    axi_request request;
    if (handshake_edge % 2 != 0 || handshake_edge - 4 <= edge_count)
      fail($sformatf("bench: no write possible on edge %0d", handshake_edge));
    request = new_request(1'b1, address, data, 4'hF, 1);
    request.start_edge = handshake_edge - 4;
    request.expected_handshake = handshake_edge;
    wait_request(request);
  endtask

  task automatic read_on_edge(logic [11:0] address, int handshake_edge, output logic [31:0] data);
    axi_request request;
    if (handshake_edge % 2 != 0 || handshake_edge - 4 <= edge_count)
      fail($sformatf("bench: no read possible on edge %0d", handshake_edge));
    request = new_request(1'b0, address, 32'h0, 4'h0, 0);
    request.start_edge = handshake_edge - 4;
    request.expected_handshake = handshake_edge;
    wait_request(request);
    data = request.read_data;
    if (request.response !== OKAY)
      fail($sformatf("read of %03h: response %0d", address, request.response));
  endtask

  task automatic write_config(config_t cfg);
    write_check(12'h010, cfg.dphi_max);
    write_check(12'h014, cfg.dcot_max);
    write_check(12'h018, cfg.radius_min);
    write_check(12'h01C, cfg.radius_max);
    write_check(12'h020, cfg.match_phi);
    write_check(12'h024, cfg.match_cot);
    write_check(12'h028, cfg.et_frac_lo);
    write_check(12'h02C, cfg.et_frac_hi);
  endtask

  function automatic config_t current_config();
    return config_at(edge_count + 1, 1'b1);
  endfunction

  // Every register, with counters and status compared to the scoreboard
  task automatic check_registers();
    read_check(12'h000);
    read_check(12'h004);
    for (int address = 'h010; address <= 'h02C; address += 4)
      read_check(address[11:0]);
    for (int address = 'h100; address <= 'h11C; address += 4)
      read_check(address[11:0]);
  endtask

  task automatic clear_counters();
    write_check(12'h004, 32'h1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The first stream item after a core reset goes on the fifth edge after
  // rst_n rises
  task automatic core_reset(int cycles, bit junk_inputs = 1'b0);
    int low_edge;
    int release_edge;
    int quiet;
    @(posedge clk);
    low_edge = edge_count + 1;
    @(negedge clk);
    rst_n <= 1'b0;
    pos_items.delete();
    neg_items.delete();
    cluster_items.delete();
    release_edge = low_edge + cycles;

    // Test mode skips the synchronizer, and the streams may then be taken
    // two cycles sooner, so no junk goes into those two cycles
    quiet = (test_mode === 1'b1) ? RESET_QUIET - 2 : RESET_QUIET;
    if (junk_inputs)
      for (int at = low_edge + 1; at < release_edge + quiet; at++)
        for (int stream = 0; stream < STREAMS; stream++)
          if (junk.chance(60))
            schedule_raw(stream, at, junk.chance(70), junk.chance(40));
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    begin_epoch(release_edge + RESET_QUIET);
  endtask

  task automatic axi_reset(int axi_cycles, bit write_at_release = 1'b0, logic [11:0] address = '0,
                           logic [31:0] data = '0);
    axi_request request;
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    repeat (axi_cycles)
      @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n <= 1'b1;
    if (!write_at_release)
      return;

    // Valids raised with the release, so the first edge that sees
    // axi_rst_n high also sees the write
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    request = new_request(1'b1, address, data, 4'hF, 1);
    request.driven = 1'b1;
    request.start_edge = edge_count - 1;
    write_requests.push_front(request);
    while (!request.done)
      @(axi_request_done);
  endtask

  task automatic start_run();
    logic [31:0] data;
    logic [1:0]  response;
    int          handshake;
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    repeat (8)
      @(posedge axi_clk);
    begin_epoch(edge_count + 1 + RESET_QUIET);
    @(negedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    clear_totals();
    wait_edges(2);

    // Every size in the bench follows from N, so it must match the design's
    axi_read(12'h000, data, response, handshake);
    if (response !== OKAY || data[7:0] !== 8'(NEG_LANES))
      fail($sformatf("bench built for N = %0d, ID register reads %08h", NEG_LANES, data));
  endtask

  // ==========================================================================
  // Run helpers
  // ==========================================================================

  // Places each event with all streams ending on one edge, as early as the
  // stream order and the slot and half rules allow
  task automatic send_compact(pcr_event items [$], int gap = 14, bit wait_done = 1'b1);
    int close;
    int longest;
    close = edge_count + 24;
    foreach (items[number]) begin
      longest = 1;
      for (int stream = 0; stream < STREAMS; stream++)
        if (items[number].count(stream) > longest)
          longest = items[number].count(stream);
      if (close < edge_count + 24 + longest)
        close = edge_count + 24 + longest;
      forever begin
        for (int stream = 0; stream < STREAMS; stream++)
          items[number].place_tail(stream, close, 1);
        if (event_fits(items[number]))
          break;
        close++;
      end
      schedule(items[number]);
      close += gap;
    end
    if (wait_done)
      wait_idle();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  bit traffic_done = 1'b0;

  // Random events with random spacing, skew and lead, some outside the
  // input contract
  task automatic random_traffic(int count, int first_close);
    pcr_event item;
    config_t  cfg;
    int       close;
    int       spacing;
    int       lag;
    int       last_edge;
    int       first_edge;
    int       anchor;
    int       attempt;
    close = first_close;
    for (int number = 0; number < count; number++) begin
      cfg = current_config();
      item = conversion_event(stimulus, $sformatf("%0d", epoch.size()), cfg, random_count(stimulus, 32, 8),
                              random_count(stimulus, 32, 8), random_count(stimulus, 16, 4), stimulus.range(2, 10),
                              stimulus.chance(70));
      case (stimulus.range(0, 9))
        0, 1     : spacing = stimulus.range(12, INTERVAL - 1);
        2        : spacing = stimulus.range(INTERVAL + 25, 3 * INTERVAL);
        default  : spacing = INTERVAL + stimulus.range(0, 24);
      endcase
      anchor = stimulus.range(0, STREAMS - 1);
      for (attempt = 0; attempt < 12; attempt++) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          lag = (stream == anchor) ? 0 : stimulus.range(0, 12);
          last_edge = close + spacing - lag;
          if (stream == CLU)
            first_edge = stimulus.chance(85) ? last_edge - lag - stimulus.range(0, CLUSTER_LEAD - 2 * lag)
                                             : last_edge - stimulus.range(CLUSTER_LEAD - 4, CLUSTER_LEAD + 30);
          else
            first_edge = last_edge - stimulus.range(0, stimulus.chance(90) ? 2 * INTERVAL : TRACK_LEAD - 2 * INTERVAL);
          if (first_edge <= stream_last[stream])
            first_edge = stream_last[stream] + 1;
          if (last_edge < first_edge + item.count(stream) - 1)
            last_edge = first_edge + item.count(stream) - 1;
          if (last_edge < first_edge)
            last_edge = first_edge;
          item.place_spread(stimulus, stream, first_edge, last_edge);
        end
        if (event_fits(item, 1'b1))
          break;
        spacing += 20 + attempt * 10;
      end
      schedule(item);
      close = item.close_edge;
    end
  endtask

  // Register traffic beside the streams: config writes, reads and errors
  task automatic random_registers(random_source source);
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobe;
    config_t     cfg;
    while (!traffic_done) begin
      wait_edges(source.range(20, 200));
      if (traffic_done)
        break;
      case (source.range(0, 19))
        0, 1, 2, 3: begin
          cfg = random_config(source);
          case (source.range(0, 7))
            0       : begin address = 12'h010; value = cfg.dphi_max;   end
            1       : begin address = 12'h014; value = cfg.dcot_max;   end
            2       : begin address = 12'h018; value = cfg.radius_min; end
            3       : begin address = 12'h01C; value = cfg.radius_max; end
            4       : begin address = 12'h020; value = cfg.match_phi;  end
            5       : begin address = 12'h024; value = cfg.match_cot;  end
            6       : begin address = 12'h028; value = cfg.et_frac_lo; end
            default : begin address = 12'h02C; value = cfg.et_frac_hi; end
          endcase
          value = value | (source.bits() & 32'hFFFF_F000);
          strobe = source.chance(80) ? 4'hF : 4'(source.bits());
          write_check(address | 12'(source.range(0, 3)), value, strobe, source.range(0, 2), source.range(0, 2));
        end
        4, 5, 6, 7, 8, 9, 10, 11, 12: begin
          address = 12'h010 + 12'(4 * source.range(0, 7));
          read_check(address, 1'b0, source.range(0, 3));
        end
        13, 14, 15: begin
          address = 12'h100 + 12'(4 * source.range(0, 7));
          read_check(address, 1'b0, source.range(0, 2));
        end
        16, 17: begin
          address = source.chance(50) ? 12'(source.bits()) : 12'h000;
          read_check(address, 1'b0);
        end
        default: begin
          address = source.chance(50) ? 12'(source.bits()) : 12'h104;
          if (register_kind(address) == KIND_CONFIG || register_kind(address) == KIND_CONTROL)
            address = 12'h0F0;
          write_check(address, source.bits());
        end
      endcase
    end
  endtask

  // ==========================================================================
  // workload : worst-case events every interval
  // ==========================================================================

  task automatic run_workload();
    pcr_event item;
    config_t  cfg;
    int       first_close;
    int       count;
    idle_junk = 1'b0;
    check_registers();
    cfg = current_config();
    count = 30;
    first_close = edge_count + 90;
    for (int number = 0; number < count; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, MAX_TRACKS, MAX_TRACKS, MAX_CLUSTERS, 8);
      place_standard(item, first_close + number * INTERVAL);
      schedule(item);
    end
    measure_figures = 1'b1;
    wait_idle();
    measure_figures = 1'b0;
    check_registers();
    if (measured_events != count || expected_totals[COUNT_DROPPED] != 0)
      fail($sformatf("workload closed %0d of %0d events, %0d dropped", measured_events, count,
                     expected_totals[COUNT_DROPPED]));
    if (error_count == 0 && measured_events > 1) begin
      $display("workload: %0d events, %0d photons, widest output gap %0d cycles", measured_events,
               expected_totals[COUNT_PHOTON], widest_gap);
      $display("FIGURE interval_cycles %0d",
               (last_output_edge - first_output_edge + measured_events - 2) / (measured_events - 1));
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
  endtask

  // ==========================================================================
  // random : random events and configuration
  // ==========================================================================

  task automatic run_random();
    random_source register_stimulus;
    write_config(random_config(stimulus));
    register_stimulus = new(64'(stimulus.bits()));
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(48, edge_count + 60);
        wait_idle(6000);
        traffic_done = 1'b1;
      end
      random_registers(register_stimulus);
    join
    check_registers();
  endtask

  // ==========================================================================
  // contract : sparse, empty and skewed events at the contract's limits
  // ==========================================================================

  task automatic run_contract();
    pcr_event item;
    config_t  cfg;
    int       close;
    int       pattern [$];
    cfg = current_config();

    // Sparse and empty events after full ones, at exactly the interval
    pattern = '{0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0, 7, 1, 1, 5, 0, 8, 0};
    close = edge_count + 90;
    foreach (pattern[number]) begin
      case (pattern[number])
        0: item = conversion_event(stimulus, "full", cfg, 32, 32, 16, 7);
        1: item = conversion_event(stimulus, "empty", cfg, 0, 0, 0, 0);
        2: item = conversion_event(stimulus, "positive only", cfg, 12, 0, 5, 0);
        3: item = conversion_event(stimulus, "negative only", cfg, 0, 9, 3, 0);
        4: item = conversion_event(stimulus, "clusters only", cfg, 0, 0, 7, 0);
        5: item = conversion_event(stimulus, "one pair", cfg, 1, 1, 1, 1);
        6: item = conversion_event(stimulus, "five by three", cfg, 5, 3, 3, 2);
        7: item = conversion_event(stimulus, "no clusters", cfg, 32, 32, 0, 6);
        default: item = conversion_event(stimulus, "full, late clusters", cfg, 32, 32, 16, 7);
      endcase
      item.label = $sformatf("%0d %s", epoch.size(), item.label);
      case (number % 3)
        0: begin
          item.place_tail(POS, close, 2);
          item.place_tail(NEG, close - 3, 2);
          item.place_tail(CLU, close - 1, 3);
        end
        1: begin
          item.place_tail(POS, close - 5, 1);
          item.place_tail(NEG, close, 2);
          item.place_tail(CLU, close - CLUSTER_LEAD + item.cluster_words.size() - 1 + 4, 1);
        end
        default: begin
          item.place_tail(POS, close - 20, 1);
          item.place_tail(NEG, close - 9, 1);
          item.place_tail(CLU, close, 3);
        end
      endcase
      if (pattern[number] == 8)
        item.place_tail(CLU, close, 1);
      schedule(item);
      close += INTERVAL;
    end
    wait_idle();
    check_registers();

    // Streams at the limits: the track streams lead by exactly (R - 2)
    // intervals, and the clusters start exactly I - 12 cycles before the
    // last word
    close = edge_count + TRACK_LEAD + 80;
    for (int number = 0; number < 18; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d skewed", epoch.size()), cfg, 32, 32, 16, 7);
      item.place_tail(POS, close - TRACK_LEAD + 31, 1);
      item.place_tail(NEG, close - TRACK_LEAD + 3 * (number % 2) + 31, 1);
      item.place_spread(stimulus, CLU, close - CLUSTER_LEAD, close);
      schedule(item);
      close += INTERVAL;
    end
    wait_idle();
    check_registers();
  endtask

  // ==========================================================================
  // drop : events that find their half or slot held
  // ==========================================================================

  task automatic run_drop();
    pcr_event    item;
    conversion_t pair;
    config_t     cfg;
    word_queue_t none;
    word_queue_t positives;
    word_queue_t negatives;
    word_queue_t clusters;
    edge_queue_t cluster_edges;
    int          close;
    int          first;
    int          lead;
    int          release_edge;
    int          start;
    cfg = current_config();

    // Clusters exactly at the earliest edge, then one edge earlier
    close = edge_count + 90;
    for (int number = 0; number < 20; number++) begin
      if (number == 16)
        item = conversion_event(stimulus, $sformatf("%0d", epoch.size()), cfg, 32, 4, 16, 3);
      else
        item = conversion_event(stimulus, $sformatf("%0d", epoch.size()), cfg, 32, 32, 16, 6);
      first = close - CLUSTER_LEAD;
      case (number)
        4: begin
          item.label = {item.label, " clusters one edge early"};
          first = first - 1;
        end
        7: begin
          item.label = {item.label, " lone cluster eoe one edge early"};
          item.cluster_words.delete();
          first = first - 1;
        end
        8: begin
          item.label = {item.label, " lone cluster eoe at the earliest edge"};
          item.cluster_words.delete();
        end
        10: begin
          item.label = {item.label, " few positive tracks, sent early"};
          while (item.pos_words.size() > 8)
            void'(item.pos_words.pop_back());
        end
        11: begin
          item.label = {item.label, " dropped on the edge of its 33rd positive track"};
          repeat (8)
            item.pos_words.push_back(random_track(stimulus));
          first = first - 1;
        end
        15: begin
          item.label = {item.label, " clusters one edge early, beside a held half"};
          first = first - 1;
        end
        16: begin
          item.label = {item.label, " clusters one edge early, after a drop beside its half"};
          first = first - 1;
        end
        17: begin
          item.label = {item.label, " negative tracks across the cluster drop of the event before"};
          pair = conversion(stimulus, cfg);
          item.pos_words[3] = pair.pos;
          item.neg_words[24] = pair.neg;
          item.cluster_words[15] = pair.cluster;
        end
        19: begin
          item.label = {item.label, " dropped on the edge of its 33rd negative track"};
          repeat (8)
            item.neg_words.push_back(random_track(stimulus));
          first = first - 1;
        end
        default: ;
      endcase
      case (number)
        10      : item.place_tail(POS, close - 40, 1);
        11      : item.place_tail(POS, first + 7, 1);
        default : item.place_tail(POS, close, 2);
      endcase

      // Negative tracks of events 15 to 19 come early. Those of 17 cross the
      // edge on which event 16's clusters fail, and 18 makes room for the 40
      // of event 19.
      case (number)
        15, 18  : item.place_tail(NEG, close - 22, 1);
        16      : item.place_tail(NEG, close - CLUSTER_LEAD - 1 - 16, 1);
        17      : item.place_tail(NEG, close - INTERVAL - CLUSTER_LEAD - 1 + 16, 1);
        19      : item.place_tail(NEG, first + 7, 1);
        default : item.place_tail(NEG, close, 2);
      endcase
      item.place_tail(CLU, first + ((item.cluster_words.size() > 0) ? item.cluster_words.size() - 1 : 0), 1);
      schedule(item);
      expect_drop(item, number inside {4, 7, 11, 15, 16, 19});
      close += INTERVAL;
    end
    wait_idle();
    check_registers();

    // Track slots: both track streams lead by R - 1 intervals, so each first
    // word lands near the edge that frees its slot
    core_reset(4);
    wait_edges(RESET_QUIET);
    lead = (SLOTS - 1) * INTERVAL - 1;
    close = edge_count + lead + 140;
    for (int number = 0; number < SLOTS + 4; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, 32, 32, 16, 5);
      if (number < SLOTS) begin
        item.place_tail(POS, close - lead + 31, 1);
        item.place_tail(NEG, close - lead + 32 + 31, 1);
      end else begin
        release_edge = epoch[number - SLOTS].start_low + epoch[number - SLOTS].stored_cycles - 1;
        case (number - SLOTS)
          0: begin
            item.place_tail(POS, release_edge + 31, 1);
            item.place_tail(NEG, release_edge + 1 + 31, 1);
            item.label = {item.label, " tracks on the release edge"};
          end
          1: begin
            item.place_tail(POS, release_edge - 1 + 31, 1);
            item.place_tail(NEG, release_edge + 1 + 31, 1);
            item.label = {item.label, " positive track one edge early"};
          end
          2: begin
            item.place_tail(POS, release_edge + 4 + 31, 1);
            item.place_tail(NEG, release_edge - 1 + 31, 1);
            item.label = {item.label, " negative track one edge early"};
          end
          default: begin
            item.place_tail(POS, release_edge + 31, 1);
            item.place_tail(NEG, release_edge + 31, 1);
          end
        endcase
      end
      item.place_tail(CLU, close, 3);
      schedule(item);
      expect_drop(item, number == SLOTS + 1 || number == SLOTS + 2);
      close += INTERVAL;
    end
    wait_idle();
    check_registers();

    // Track streams R events ahead of a stalled cluster stream: the first
    // track words of events R and R + 1 find their slots held by events 0
    // and 1, which have not been read yet, and must not overwrite them. Each
    // failing first negative word shares its edge with the cluster word of
    // the event that holds the slot, which must still be stored.
    core_reset(4);
    wait_edges(RESET_QUIET);
    close = edge_count + 20;
    for (int number = 0; number < SLOTS + 2; number++) begin
      if (number < 2) begin
        item = conversion_event(stimulus, $sformatf("%0d waits for its clusters", number), cfg, 8, 8, 0, 0);
        pair = conversion(stimulus, cfg);
        item.pos_words[5 - 3 * number] = pair.pos;
        item.neg_words[6 + number] = pair.neg;
        item.cluster_words.push_back(pair.cluster);
      end else begin
        item = conversion_event(stimulus, $sformatf("%0d", number), cfg, 8, 8, 1, 2);
      end
      item.place_tail(POS, close + 10 * number, 1);
      if (number >= SLOTS) begin
        item.label = {item.label, " tracks while the slot is unread"};
        item.place_tail(NEG, close + 200 + 14 * (number - SLOTS) + 7, 1);
      end else begin
        item.place_tail(NEG, close + 10 * number + 1, 1);
      end
      item.place_tail(CLU, close + 200 + 14 * number, 1);
      schedule(item);
      expect_drop(item, number >= SLOTS);
    end
    wait_idle();
    check_registers();

    // Full events faster than the interval, until two are dropped
    close = edge_count + 90;
    for (int number = 0; number < 4; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d fast", epoch.size()), cfg, 32, 32, 16, 6);
      item.place_tail(POS, close, 1);
      item.place_tail(NEG, close, 1);
      item.place_tail(CLU, close, 2);
      schedule(item);
      close += 40;
    end
    wait_idle();
    check_registers();

    // Cluster stream 31 events ahead of the event being read. Events 1 and 2
    // hold the two halves while the lone cluster eoes of events 3 to 32 fail,
    // and event 33 opens while event 2 is read. Event 33 has event 1's number,
    // so its first cluster word must still find half 1 held, and the failing
    // eoe of event 32 must not free half 1.
    core_reset(4);
    wait_edges(RESET_QUIET);
    close = edge_count + 30;
    item = conversion_event(stimulus, "0", cfg, 8, 8, 4, 2);
    for (int stream = 0; stream < STREAMS; stream++)
      item.place_tail(stream, close, 1);
    schedule(item);

    item = conversion_event(stimulus, "1 holds half 1", cfg, 16, 12, 4, 3);
    item.place_tail(POS, close + 40, 1);
    item.place_tail(NEG, close + 40, 1);
    item.place_tail(CLU, close + 4, 1);
    schedule(item);

    // Event 2 starts right after event 1's 16 cycles, and event 1 holds
    // half 1 for 10 edges more
    item = conversion_event(stimulus, "2 holds half 0", cfg, 16, 12, 4, 3);
    item.place_tail(POS, epoch[1].start_low + 14, 1);
    item.place_tail(NEG, epoch[1].start_low + 14, 1);
    item.place_tail(CLU, close + 25, 1);
    schedule(item);
    start = epoch[2].start_low;

    for (int number = 3; number <= 32; number++) begin
      item = make_event($sformatf("%0d", number), none, none, none);
      item.place_tail(POS, start + number, 1);
      item.place_tail(NEG, start + number, 1);
      item.place_tail(CLU, (number < 32) ? close + 23 + number : start + 2, 1);
      schedule(item);
      expect_drop(item, 1'b1);
    end

    // First cluster word of event 33 before event 1's release, its eoe after
    // event 3 has started
    pair = conversion(stimulus, cfg);
    positives.push_back(pair.pos);
    negatives.push_back(pair.neg);
    clusters.push_back(pair.cluster);
    clusters.push_back(random_cluster(stimulus));
    item = make_event("33 opens while event 2 is read", positives, negatives, sorted_by_top_field(clusters));
    item.place_tail(POS, start + 40, 1);
    item.place_tail(NEG, start + 40, 1);
    cluster_edges.push_back(start + 4);
    cluster_edges.push_back(start + 40);
    item.set_edges(CLU, cluster_edges);
    item.eoe_edges[CLU] = start + 40;
    schedule(item);
    expect_drop(item, 1'b1);
    wait_idle();
    check_registers();
  endtask

  // ==========================================================================
  // windows : each window at its edge and one past, signs and rounding
  // ==========================================================================

  task automatic run_windows();
    pcr_event    items [$];
    pcr_event    item;
    config_t     cfg;
    logic [63:0] pos [$];
    logic [63:0] neg [$];
    logic [63:0] clusters [$];
    logic [63:0] fallback;
    int          dphi;
    int          dc;
    int          targets [$];

    // Default windows: every reciprocal entry, opening cuts and signs
    for (int mantissa = 0; mantissa < 64; mantissa++)
      items.push_back(pair_event(stimulus, $sformatf("mantissa %0d", mantissa), 64, 64 + mantissa));
    items.push_back(pair_event(stimulus, "dcot +64", 40, 60, 64));
    items.push_back(pair_event(stimulus, "dcot -64", 40, 60, -64));
    items.push_back(pair_event(stimulus, "dcot +65", 40, 60, 65));
    items.push_back(pair_event(stimulus, "dcot -65", 40, 60, -65));
    items.push_back(pair_event(stimulus, "dphi 64", 64, 100));
    items.push_back(pair_event(stimulus, "dphi 65", 65, 100));
    items.push_back(pair_event(stimulus, "dphi -3", -3, 10));
    items.push_back(pair_event(stimulus, "dphi 0", 0, 10));
    items.push_back(pair_event(stimulus, "dc 0", 30, 0));
    items.push_back(pair_event(stimulus, "dc -1", 30, -1));
    items.push_back(pair_event(stimulus, "dc -8000", 30, -8000));
    items.push_back(pair_event(stimulus, "dc 1", 1, 1));
    for (int power = 0; power < 14; power++) begin
      items.push_back(pair_event(stimulus, $sformatf("dc 2^%0d", power), 64, 1 << power));
      items.push_back(pair_event(stimulus, $sformatf("dc 2^%0d+", power), 64, (2 << power) - 1));
    end

    // Mirrored pair: the same legs swapped in phi, alone and together
    pos = '{track_word(900, 1210, 10, 20)};
    neg = '{track_word(800, 1200, 12, -18)};
    items.push_back(make_event("mirror plus", pos, neg, '{cluster_for(pos[0], neg[0])}));
    pos = '{track_word(900, 1190, 10, 20)};
    items.push_back(make_event("mirror minus", pos, neg, '{cluster_for(pos[0], neg[0])}));
    pos = '{track_word(900, 1190, 10, 20), track_word(900, 1210, 10, 20)};
    items.push_back(make_event("mirror both", pos, neg, '{cluster_for(pos[0], neg[0]), cluster_for(pos[1], neg[0])}));

    // Cluster position windows, with an odd negative cot sum and odd phi sum
    pos = '{track_word(1000, 1063, -1, 40)};
    neg = '{track_word(1001, 1000, -2, 0)};
    fallback = cluster_for(pos[0], neg[0], 100);
    targets = '{-34, -33, -32, -31, 31, 32, 33, 34};
    foreach (targets[index]) begin
      items.push_back(make_event($sformatf("cluster phi %0d", targets[index]), pos, neg,
                                 '{cluster_for(pos[0], neg[0], 128, targets[index], 0), fallback}));
      items.push_back(make_event($sformatf("cluster cot %0d", targets[index]), pos, neg,
                                 '{cluster_for(pos[0], neg[0], 128, 0, targets[index]), fallback}));
    end

    // ET window: pT sum 2001 gives 1500 to 2501 at the default fractions
    targets = '{1498, 1499, 1500, 1501, 2500, 2501, 2502, 2503};
    foreach (targets[index]) begin
      clusters = '{cluster_word(targets[index], 1031, -2), fallback};
      items.push_back(make_event($sformatf("cluster et %0d", targets[index]), pos, neg, clusters));
    end

    // Lowest index wins among several matches, sorted or not
    clusters = '{cluster_for(pos[0], neg[0], 150), cluster_for(pos[0], neg[0], 130), cluster_for(pos[0], neg[0], 110)};
    items.push_back(make_event("three matches", pos, neg, clusters));
    clusters = '{cluster_for(pos[0], neg[0], 110), cluster_for(pos[0], neg[0], 150), cluster_for(pos[0], neg[0], 130)};
    items.push_back(make_event("three matches unsorted", pos, neg, clusters));
    clusters.delete();
    items.push_back(make_event("no clusters", pos, neg, clusters));
    send_compact(items);
    check_registers();
    items.delete();

    // Radius window on exact radii
    cfg = default_config();
    cfg.radius_min = 100;
    cfg.radius_max = 200;
    write_config(cfg);
    targets = '{99, 100, 101, 199, 200, 201};
    foreach (targets[index]) begin
      if (!find_radius(targets[index], 64, dphi, dc))
        fail($sformatf("bench: no pair gives radius %0d", targets[index]));
      items.push_back(pair_event(stimulus, $sformatf("radius %0d", targets[index]), dphi, dc));
    end
    send_compact(items);
    items.delete();

    // Every lane group's window copies, at bounds whose bits alternate
    for (int pattern = 0; pattern < 5; pattern++) begin
      cfg = default_config();
      case (pattern)
        0: begin
          cfg.dphi_max = 12'hAAA;
          cfg.dcot_max = 12'h555;
        end
        1: begin
          cfg.dphi_max = 12'h555;
          cfg.dcot_max = 12'hAAA;
        end
        2: begin
          cfg.dphi_max = 4095;
          cfg.radius_min = 12'h555;
          cfg.radius_max = 12'hAAA;
        end
        3: begin
          cfg.dphi_max = 4095;
          cfg.radius_min = 12'hAAA;
          cfg.radius_max = 12'hD55;
        end
        default: begin
          cfg.dphi_max = 4095;
          cfg.radius_min = 12'h100;
          cfg.radius_max = 12'h555;
        end
      endcase
      write_config(cfg);
      for (int lane = 0; lane < NEG_LANES; lane++) begin
        if (pattern < 2) begin
          for (int past = 0; past <= 1; past++) begin
            dphi = int'(cfg.dphi_max) + past;
            items.push_back(lane_pair_event(stimulus, $sformatf("lane %0d dphi %0d", lane, dphi), lane, dphi,
                                            dphi / 3));
            items.push_back(lane_pair_event(stimulus, $sformatf("lane %0d dcot +%0d", lane, int'(cfg.dcot_max) + past),
                                            lane, 200, 50, int'(cfg.dcot_max) + past));
            items.push_back(lane_pair_event(stimulus, $sformatf("lane %0d dcot -%0d", lane, int'(cfg.dcot_max) + past),
                                            lane, 200, 50, -int'(cfg.dcot_max) - past));
          end
        end else begin
          targets = '{int'(cfg.radius_min) - 1, int'(cfg.radius_min), int'(cfg.radius_max), int'(cfg.radius_max) + 1};
          foreach (targets[index]) begin
            if (!find_radius(targets[index], 4095, dphi, dc))
              fail($sformatf("bench: no pair gives radius %0d", targets[index]));
            items.push_back(lane_pair_event(stimulus, $sformatf("lane %0d radius %0d", lane, targets[index]), lane,
                                            dphi, dc));
          end
        end
      end
      send_compact(items);
      items.delete();
    end

    // Open windows: every exponent, the 12-bit radius limit, negative radii
    // and field extremes
    cfg.dphi_max = 4095;
    cfg.dcot_max = 4095;
    cfg.radius_min = 0;
    cfg.radius_max = 4095;
    cfg.match_phi = 4095;
    cfg.match_cot = 4095;
    cfg.et_frac_lo = 0;
    cfg.et_frac_hi = 255;
    write_config(cfg);
    for (int power = 0; power < 14; power++) begin
      dc = 1 << power;
      items.push_back(pair_event(stimulus, $sformatf("open dc 2^%0d", power), clamp(dc * 15, 1, 4095), dc));
      dc = (2 << power) - 1;
      items.push_back(pair_event(stimulus, $sformatf("open dc 2^%0d+", power), clamp(dc * 15, 1, 4095), dc));
    end
    items.push_back(pair_event(stimulus, "radius 4096", 16, 1));
    items.push_back(pair_event(stimulus, "radius 3840", 15, 1));
    items.push_back(pair_event(stimulus, "radius far above 4095", 4095, 1));
    items.push_back(pair_event(stimulus, "radius -256", -1, 1));
    items.push_back(pair_event(stimulus, "radius -1", -1, 9000));
    items.push_back(pair_event(stimulus, "radius 0", 0, 5));
    if (find_radius(4095, 4095, dphi, dc))
      items.push_back(pair_event(stimulus, "radius 4095", dphi, dc));
    pos = '{track_word(16383, 4095, 2047, 8191)};
    neg = '{track_word(16383, 0, -2048, -8192)};
    items.push_back(make_event("extremes", pos, neg, '{cluster_word(16383, 4095, -2048), cluster_word(0, 0, 2047)}));
    pos = '{track_word(0, 0, -2048, 1)};
    neg = '{track_word(0, 0, -2048, 0)};
    items.push_back(make_event("zero pT", pos, neg, '{cluster_word(1, 0, 0), cluster_word(0, 4095, 2047)}));
    send_compact(items);
    items.delete();

    // Zero-width windows
    cfg.dphi_max = 64;
    cfg.dcot_max = 0;
    cfg.match_phi = 0;
    cfg.match_cot = 0;
    cfg.et_frac_lo = 0;
    cfg.et_frac_hi = 0;
    write_config(cfg);
    pos = '{track_word(500, 1063, -3, 40)};
    neg = '{track_word(500, 1000, -3, 0)};
    for (int offset = -1; offset <= 1; offset++) begin
      items.push_back(make_event($sformatf("zero window phi %0d", offset), pos, neg,
                                 '{cluster_word(0, 1031 + offset, -3), cluster_word(1, 1031, -3)}));
      items.push_back(make_event($sformatf("zero window cot %0d", offset), pos, neg,
                                 '{cluster_word(0, 1031, -3 + offset)}));
    end
    neg = '{track_word(500, 1000, -2, 0)};
    items.push_back(make_event("zero dcot 1", pos, neg, '{cluster_word(0, 1031, -3)}));
    send_compact(items);
    items.delete();

    // Fractions at the top of their range
    cfg = default_config();
    cfg.et_frac_lo = 255;
    cfg.et_frac_hi = 255;
    write_config(cfg);
    pos = '{track_word(1000, 1063, -1, 40)};
    neg = '{track_word(1001, 1000, -2, 0)};
    for (int et = 3985; et <= 3987; et++)
      items.push_back(make_event($sformatf("fraction 255 et %0d", et), pos, neg, '{cluster_word(et, 1031, -2)}));
    send_compact(items);
    check_registers();
  endtask

  // ==========================================================================
  // select : truncation, contention, overflow and masked lanes
  // ==========================================================================

  task automatic run_select();
    pcr_event    items [$];
    pcr_event    item;
    config_t     cfg;
    logic [63:0] pos [$];
    logic [63:0] neg [$];
    logic [63:0] clusters [$];
    logic [63:0] stale_pos [$];
    logic [63:0] stale_neg [$];
    int          base;
    cfg = current_config();

    // Every pair unit alone: only pair (p, n) is near in phi
    for (int lane = 0; lane < PAIR_UNITS; lane++) begin
      pos.delete();
      neg.delete();
      for (int index = 0; index < 4; index++)
        pos.push_back(track_word(1000 + index, 200 + 1000 * index, 0, 0));
      for (int index = 0; index < NEG_LANES; index++)
        neg.push_back(track_word(900, (index == lane / 4) ? 190 + 1000 * (lane % 4) : 700 + 1000 * index, 5, -30));
      items.push_back(make_event($sformatf("pair unit %0d", lane), pos, neg,
                                 '{cluster_for(pos[lane % 4], neg[lane / 4])}));
    end

    // Every compare unit alone: only cluster i matches
    pos = '{track_word(1000, 2063, 100, 40)};
    neg = '{track_word(1001, 2000, 98, 0)};
    for (int index = 0; index < MAX_CLUSTERS; index++) begin
      clusters.delete();
      for (int other = 0; other < MAX_CLUSTERS; other++)
        clusters.push_back((other == index) ? cluster_for(pos[0], neg[0], 120 - other)
                                            : cluster_for(pos[0], neg[0], 128, 40 + 3 * other, 0));
      items.push_back(make_event($sformatf("compare unit %0d", index), pos, neg, clusters));
    end

    // Every pair passes in one cycle
    pos.delete();
    neg.delete();
    for (int index = 0; index < 4; index++)
      pos.push_back(track_word(800 + index, 1500 + 2 * index, 0, 50 + index));
    for (int index = 0; index < NEG_LANES; index++)
      neg.push_back(track_word(700 + index, 1480 + index, 1, -20 - index));
    items.push_back(make_event("all pairs pass", pos, neg, '{cluster_for(pos[0], neg[0]), cluster_for(pos[1], neg[1])}));

    // Contention: one cluster for two pairs with disjoint legs, then legs
    // already used by an accepted pair
    pos = '{track_word(1000, 3010, 0, 30), track_word(1000, 3012, 0, -500)};
    neg = '{track_word(1000, 3000, 0, 0), track_word(1000, 3900, 0, 0), track_word(1000, 3900, 0, 0),
            track_word(1000, 3900, 0, 0), track_word(1000, 3002, 0, -530)};
    items.push_back(make_event("claimed cluster", pos, neg, '{cluster_word(2000, 3006, 0)}));
    items.push_back(make_event("second cluster", pos, neg, '{cluster_word(2000, 3006, 0), cluster_word(1990, 3007, 1)}));
    clusters.delete();
    for (int index = 0; index < MAX_CLUSTERS - 1; index++)
      clusters.push_back(cluster_word(2000, 3100 + index, 0));
    clusters.push_back(cluster_word(2000, 3006, 0));
    items.push_back(make_event("claimed cluster 15", pos, neg, clusters));
    pos = '{track_word(1000, 3010, 0, 30), track_word(1000, 3012, 0, 30), track_word(1000, 500, 0, 30),
            track_word(1000, 600, 0, 30), track_word(1000, 3011, 0, 30)};
    neg = '{track_word(1000, 3000, 0, 0), track_word(1000, 3900, 0, 0), track_word(1000, 3900, 0, 0),
            track_word(1000, 3900, 0, 0), track_word(1000, 3001, 0, 2)};
    items.push_back(make_event("used legs", pos, neg,
                               '{cluster_for(pos[0], neg[0]), cluster_for(pos[0], neg[4]), cluster_word(2000, 3006, 0)}));

    // The highest leg indices, used and then offered again
    pos.delete();
    neg.delete();
    for (int index = 0; index < 31; index++)
      pos.push_back(track_word(1000, 100 + 20 * index, 0, 30));
    pos.push_back(track_word(1000, 3010, 0, 30));
    for (int index = 0; index < 8; index++)
      neg.push_back(track_word(1000, (index == 0) ? 3000 : (index == 4) ? 3001 : 3900, 0, (index == 4) ? 2 : 0));
    items.push_back(make_event("positive leg 31 twice", pos, neg,
                               '{cluster_for(pos[31], neg[0]), cluster_for(pos[31], neg[4])}));
    pos.delete();
    neg.delete();
    for (int index = 0; index < 8; index++)
      pos.push_back(track_word(1000, (index == 0) ? 3010 : (index == 4) ? 3011 : 100, 0, 30));
    for (int index = 0; index < 32; index++)
      neg.push_back(track_word(1000, (index == 31) ? 3000 : 3900, 0, 0));
    items.push_back(make_event("negative leg 31 twice", pos, neg,
                               '{cluster_for(pos[0], neg[31]), cluster_for(pos[4], neg[31])}));

    // Dense events: many passing pairs and few clusters
    for (int number = 0; number < 24; number++) begin
      base = stimulus.range(100, 3900);
      pos.delete();
      neg.delete();
      clusters.delete();
      repeat (stimulus.range(2, 9))
        pos.push_back(track_word(stimulus.range(500, 2000), base + stimulus.range(-30, 40), stimulus.range(-40, 40),
                                 stimulus.range(-50, 150)));
      repeat (stimulus.range(2, 9))
        neg.push_back(track_word(stimulus.range(500, 2000), base + stimulus.range(-40, 30), stimulus.range(-40, 40),
                                 stimulus.range(-150, 50)));
      repeat (stimulus.range(1, 4))
        clusters.push_back(cluster_word(stimulus.range(1200, 4500), base + stimulus.range(-20, 20),
                                        stimulus.range(-20, 20)));
      items.push_back(make_event($sformatf("dense %0d", number), pos, neg, clusters));
    end
    send_compact(items, 14, 1'b0);
    items.delete();

    // Overflow: words past 32 tracks and 16 clusters would all match
    item = conversion_event(stimulus, "overflow", cfg, 32, 32, 16, 0);
    for (int index = 0; index < 8; index++) begin
      item.pos_words.push_back(track_word(1000, 3010, 0, 30));
      item.neg_words.push_back(track_word(1000, 3000, 0, 0));
    end
    item.neg_words.push_back(track_word(1000, 3000, 0, 0));
    repeat (4)
      item.cluster_words.push_back(cluster_word(2000, 3005, 0));
    items.push_back(item);
    item = conversion_event(stimulus, "overflow, 33 positive", cfg, 33, 20, 17, 4);
    items.push_back(item);
    send_compact(items, 14, 1'b1);
    items.delete();

    // Masked lanes: a slot's stale tracks would pass against the new event
    pos.delete();
    neg.delete();
    for (int index = 0; index < 8; index++) begin
      pos.push_back(track_word(1000, 2510 + index, 0, 30));
      neg.push_back(track_word(1000, 2500 + index, 0, 0));
    end
    clusters = '{cluster_word(2000, 2505, 0), cluster_word(2000, 2506, 0)};
    core_reset(4);
    wait_edges(RESET_QUIET);
    items.push_back(make_event("slot filler", pos, neg, clusters));
    for (int number = 1; number < SLOTS; number++)
      items.push_back(conversion_event(stimulus, $sformatf("%0d", number), cfg, 1, 1, 1, 0));
    stale_pos = pos[0:4];
    stale_neg = neg[1:4];
    stale_neg.push_front(track_word(1000, 100, 0, 0));
    items.push_back(make_event("stale positives", stale_pos, stale_neg, clusters));
    for (int number = 1; number < SLOTS; number++)
      items.push_back(conversion_event(stimulus, $sformatf("%0d", number), cfg, 1, 1, 1, 0));
    stale_pos = pos[1:4];
    stale_pos.push_front(track_word(1000, 100, 0, 30));
    stale_neg = neg[0:4];
    items.push_back(make_event("stale negatives", stale_pos, stale_neg, clusters));

    // Stale clusters: a half keeps the clusters of two events before
    clusters.delete();
    for (int index = 0; index < MAX_CLUSTERS; index++)
      clusters.push_back(cluster_word(2000 - index, 2505, 0));
    items.push_back(make_event("half filler", pos, neg, clusters));
    items.push_back(conversion_event(stimulus, "between", cfg, 1, 1, 1, 0));
    clusters = '{cluster_word(100, 100, 0)};
    items.push_back(make_event("stale clusters", pos[0:0], neg[0:0], clusters));
    items.push_back(conversion_event(stimulus, "between", cfg, 1, 1, 1, 0));
    clusters.delete();
    items.push_back(make_event("stale clusters, none stored", pos[1:1], neg[1:1], clusters));
    send_compact(items, 14, 1'b1);
    check_registers();
  endtask

  // ==========================================================================
  // output : the hold register and the end marker
  // ==========================================================================

  task automatic run_output();
    pcr_event    items [$];
    pcr_event    item;
    config_t     cfg;
    int          close;
    cfg = current_config();

    // Only the first candidate is accepted: later pairs pass but find no
    // cluster, so the word waits for the whole event
    close = edge_count + 90;
    for (int number = 0; number < 12; number++) begin
      item = new();
      item.label = $sformatf("%0d", epoch.size());
      case (number % 4)
        0: begin
          item.label = {item.label, " early accept only"};
          for (int index = 0; index < 32; index++) begin
            item.pos_words.push_back(track_word(1000, 2010 + index % 3, 0, 30 + index));
            item.neg_words.push_back(track_word(1000, 2000 + index % 5, 0, -index));
          end
          item.cluster_words.push_back(cluster_for(item.pos_words[0], item.neg_words[0]));
        end
        1: begin
          item.label = {item.label, " accepts in the last two cycles"};
          for (int index = 0; index < 32; index++) begin
            item.pos_words.push_back(track_word(1000, 500 + 100 * index, 0, 30));
            item.neg_words.push_back(track_word(1000, 100, 0, 0));
          end
          item.pos_words[30] = track_word(1000, 3993, 0, -100);
          item.pos_words[31] = track_word(1000, 3995, 0, 30);
          item.neg_words[31 - NEG_LANES] = track_word(1000, 3982, 0, -130);
          item.neg_words[31] = track_word(1000, 3984, 0, 0);
          item.cluster_words = '{cluster_for(item.pos_words[30], item.neg_words[31 - NEG_LANES]),
                              cluster_for(item.pos_words[31], item.neg_words[31])};
        end
        2: begin
          item = conversion_event(stimulus, {item.label, " no photons"}, cfg, 32, 32, 0, 4);
        end
        default: begin
          item = conversion_event(stimulus, {item.label, " many photons"}, cfg, 32, 32, 16, 16, 1'b0);
        end
      endcase
      place_standard(item, close);
      schedule(item);
      close += INTERVAL;
    end
    wait_idle();

    // Short events back to back, closer than the interval
    for (int number = 0; number < 24; number++) begin
      case (number % 4)
        0       : items.push_back(pair_event(stimulus, $sformatf("short %0d photon", number), 40, 60));
        1       : items.push_back(pair_event(stimulus, $sformatf("short %0d no cluster", number), 40, 60, 0, 1'b0));
        2       : items.push_back(conversion_event(stimulus, $sformatf("short %0d empty", number), cfg, 0, 0, 0, 0));
        default : items.push_back(conversion_event(stimulus, $sformatf("short %0d four by four", number), cfg, 4, 4, 4, 3));
      endcase
    end
    send_compact(items, 1);
    items.delete();
    for (int number = 0; number < 12; number++)
      items.push_back(conversion_event(stimulus, $sformatf("medium %0d", number), cfg, stimulus.range(4, 12),
                                       stimulus.range(4, 12), 6, 4));
    send_compact(items, 20);
    check_registers();
  endtask

  // ==========================================================================
  // config : register writes across event boundaries
  // ==========================================================================

  task automatic run_config();
    pcr_event    item;
    conversion_t pair;
    config_t     wide;
    logic [63:0] pos [$];
    logic [63:0] neg [$];
    logic [63:0] clusters [$];
    int          close;
    int          offset;
    int          word;
    int          target;
    bit          state [REG_DPHI_MAX:REG_ET_FRAC_HI];
    int          dphi;
    int          dc;

    for (word = REG_DPHI_MAX; word <= REG_ET_FRAC_HI; word++)
      state[word] = 1'b0;
    for (word = REG_DPHI_MAX; word <= REG_ET_FRAC_HI; word++)
      write_check(12'(4 * word), narrow_value(word, 1'b0));
    wide = current_config();

    // Full events every interval, one write per event, its handshake swept
    // from 16 edges before the next event's first read to 12 after it
    close = edge_count + 120;
    for (int number = 0; number < 30; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d", number), wide, 32, 32, 16, 12, 1'b0);
      for (int index = 0; index < 3; index++) begin
        pair = conversion(stimulus, wide);
        item.pos_words[28 + index] = pair.pos;
        item.neg_words[31 - 4 * index] = pair.neg;
        item.cluster_words.push_back(pair.cluster);
      end
      while (item.cluster_words.size() > MAX_CLUSTERS)
        void'(item.cluster_words.pop_front());
      offset = number - 17;
      if (number > 0 && ((close + 2 + offset) % 2 != 0))
        close++;
      place_standard(item, close);
      schedule(item);
      close += INTERVAL;
    end
    for (int number = 1; number < 30; number++) begin
      offset = number - 17;
      target = epoch[number].close_edge + 2 + offset;
      word = REG_DPHI_MAX + number % 8;
      state[word] = !state[word];
      write_on_edge(12'(4 * word), narrow_value(word, state[word]), target);
    end
    wait_idle();
    check_registers();

    // Two short events one edge apart: the second starts 12 edges after the
    // first, and a write between their first reads splits them
    if (!find_radius(400, 64, dphi, dc))
      fail("bench: no pair gives radius 400");
    write_check(12'h018, 16);
    write_check(12'h01C, 2000);
    write_check(12'h010, 64);
    write_check(12'h014, 64);
    for (offset = 0; offset <= 13; offset++) begin
      item = pair_event(stimulus, $sformatf("short pair A, write at +%0d", offset), dphi, dc);
      close = edge_count + 40;
      if ((close + 2 + offset) % 2 != 0)
        close++;
      item.place_tail(POS, close, 1);
      item.place_tail(NEG, close, 1);
      item.place_tail(CLU, close, 1);
      schedule(item);
      item = pair_event(stimulus, $sformatf("short pair B, write at +%0d", offset - 12), dphi, dc);
      item.place_tail(POS, close + 1, 1);
      item.place_tail(NEG, close + 1, 1);
      item.place_tail(CLU, close + 1, 1);
      schedule(item);
      write_on_edge(12'h01C, (offset % 2 == 0) ? 300 : 2000, close + 2 + offset);
      wait_idle();
    end

    // A full event and a short one right behind it
    for (offset = 0; offset < 2; offset++) begin
      item = conversion_event(stimulus, "full ahead", current_config(), 32, 32, 16, 10);
      close = edge_count + 100;
      if (close % 2 != 0)
        close++;
      place_standard(item, close);
      schedule(item);
      item = pair_event(stimulus, "short behind", dphi, dc);
      item.place_tail(POS, close + 1, 1);
      item.place_tail(NEG, close + 1, 1);
      item.place_tail(CLU, close + 1, 1);
      schedule(item);
      write_on_edge(12'h01C, (offset == 0) ? 300 : 2000, close + 2 + 40);
      wait_idle();
    end
    check_registers();
  endtask

  // ==========================================================================
  // registers : access, responses and counters
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] patterns [$];
    logic [31:0] data;
    logic [31:0] sampled;
    logic [1:0]  response;
    int          handshake;
    int          close;
    int          middle;
    pcr_event    item;
    config_t     cfg;

    // Reset values, then every configuration bit both ways
    check_registers();
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0F0F};
    foreach (patterns[index])
      for (int address = 'h010; address <= 'h02C; address += 4) begin
        write_check(address[11:0], patterns[index] ^ (32'h0000_0111 * (address >> 2)));
        read_check(address[11:0]);
      end

    // Byte strobes, unaligned addresses and late data or ready
    write_check(12'h01C, 32'h0000_0000);
    write_check(12'h01C, 32'hFFFF_FFFF, 4'b0001);
    read_check(12'h01C);
    write_check(12'h01C, 32'hFFFF_FFFF, 4'b0010);
    read_check(12'h01C);
    write_check(12'h028, 32'h0000_0000, 4'b1110);
    read_check(12'h028);
    write_check(12'h028, 32'h0000_0033, 4'b0000);
    read_check(12'h028);
    write_check(12'h013, 32'h0000_0123);
    read_check(12'h012);
    write_check(12'h025, 32'h0000_0456, 4'hF, 3, 0);
    read_check(12'h027, 1'b1, 3);
    write_check(12'h02D, 32'h0000_0077, 4'hF, 1, 4);
    read_check(12'h02C, 1'b1, 1);

    // Read-only and unmapped addresses
    write_check(12'h000, 32'h1234_5678);
    read_check(12'h000);
    write_check(12'h100, 32'h1234_5678);
    write_check(12'h11C, 32'hFFFF_FFFF);
    foreach (patterns[index]) begin
      read_check(12'h008 + 12'(index * 4 % 8));
      write_check(12'h008 + 12'(index * 4 % 8), patterns[index]);
    end
    for (int address = 'h030; address < 'h1000; address += 'h0F4) begin
      read_check(address[11:0]);
      write_check(address[11:0], 32'hFFFF_FFFF);
    end
    read_check(12'h120);
    read_check(12'hFFC);
    check_registers();

    // A second access raised while the first one's response waits
    fork
      write_check(12'h014, 32'd91, 4'hF, 0, 4);
      begin
        wait_edges(1);
        write_check(12'h018, 32'd92, 4'hF, 0, 0, 1'b1);
      end
      read_check(12'h014, 1'b1, 5);
      begin
        wait_edges(1);
        read_check(12'h018, 1'b1, 0, 1'b1);
      end
    join
    read_check(12'h014);
    read_check(12'h018);

    // Read and write of one register on one edge: the read sees the old value
    for (int index = 0; index < 3; index++) begin
      fork
        write_check(12'h020, 32'h10 + index);
        read_check(12'h020);
      join
      read_check(12'h020);
    end

    // Restore the defaults by register, then run events so counters move
    cfg = default_config();
    write_config(cfg);
    for (int number = 0; number < 6; number++) begin
      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, stimulus.range(8, 36), stimulus.range(8, 36),
                              stimulus.range(6, 18), 6);
      item.place_tail(POS, edge_count + 90 + number * INTERVAL, 1);
      item.place_tail(NEG, edge_count + 90 + number * INTERVAL, 1);
      item.place_tail(CLU, edge_count + 90 + number * INTERVAL, 2);
      schedule(item);
    end
    wait_idle();
    check_registers();

    // CONTROL writes that clear nothing, then a clear
    write_check(12'h004, 32'h0000_0001, 4'b1110);
    write_check(12'h004, 32'hFFFF_FFFE);
    check_registers();
    clear_counters();
    check_registers();

    // BUSY while an event is open, or closed, on one stream only
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int closed = 0; closed < 2; closed++) begin
        item = conversion_event(stimulus, $sformatf("busy on stream %0d", stream), cfg, 8, 8, 4, 2);
        close = edge_count + 200;
        for (int other = 0; other < STREAMS; other++)
          item.place_tail(other, close, 1);
        if (closed == 0)
          item.place_spread(stimulus, stream, close - 150, close);
        else
          item.place_tail(stream, close - 150, 1);
        schedule(item);
        while (edge_count < close - 100)
          @(posedge axi_clk);
        axi_read(12'h11C, data, response, handshake);
        if (response !== OKAY || data !== 32'h2)
          fail($sformatf("CORE_STATUS with an event started on stream %0d only: expected OKAY 00000002, seen resp %0d %08h",
                         stream, response, data));
        wait_idle();
      end
    end
    check_registers();

    // A clear on the edge of an increment: 200 overflow words, one an edge,
    // with a counter read and the clear on one handshake edge mid-burst
    for (int streams = 1; streams <= 2; streams++) begin
      clear_counters();
      item = conversion_event(stimulus, $sformatf("overflow burst %0d", streams), cfg, 32, 32, 4, 4);
      repeat (200 / streams) begin
        item.pos_words.push_back(random_track(stimulus));
        if (streams == 2)
          item.neg_words.push_back(random_track(stimulus));
      end
      close = edge_count + 320;
      item.place_tail(POS, close, 1);
      item.place_tail(NEG, close, 1);
      item.place_tail(CLU, close, 1);
      schedule(item);
      middle = close - 60;
      if (middle % 2 != 0)
        middle++;
      fork
        read_on_edge(12'h110, middle, sampled);
        write_on_edge(12'h004, 32'h1, middle);
      join
      wait_idle();
      expected_totals[COUNT_TRACK_OVF] = 200 - streams - sampled;
      check_registers();
      if (sampled < 32'd50)
        fail($sformatf("TRACK_OVF_COUNT read %0d mid-burst, expected well over 50", sampled));
    end

    // Accesses during a long core reset
    fork
      core_reset(40);
      begin
        wait_edges(8);
        read_check(12'h100);
        read_check(12'h11C);
        read_check(12'h000);
        read_check(12'h014);
        write_check(12'h014, 32'd77);
        read_check(12'h014);
        write_check(12'h004, 32'h1);
        write_check(12'h104, 32'h1);
        read_check(12'h3F0);
      end
    join
    wait_edges(12);
    check_registers();

    // Overrun: one stream runs 31, then 33 events ahead of the event being
    // read. The output is undefined until the next core reset.
    for (int stream = 0; stream < STREAMS; stream++) begin
      outputs_undefined = 1'b1;
      close = edge_count + 20;
      for (int number = 0; number < 33; number++)
        schedule_raw(stream, close + number + ((number < 31) ? 0 : 30), 1'b0, 1'b1);
      wait_until(close + 40);
      axi_read(12'h11C, data, response, handshake);
      if (response !== OKAY || data !== 32'h2)
        fail($sformatf("CORE_STATUS with stream %0d 31 events ahead: expected OKAY 00000002, seen resp %0d %08h",
                       stream, response, data));
      wait_until(close + 80);
      axi_read(12'h11C, data, response, handshake);
      if (response !== OKAY || data !== 32'h3)
        fail($sformatf("CORE_STATUS with stream %0d 33 events ahead: expected OKAY 00000003, seen resp %0d %08h",
                       stream, response, data));
      core_reset(4);
      wait_edges(10);
      check_registers();
    end
    item = conversion_event(stimulus, "after overrun", cfg, 10, 10, 6, 3);
    send_compact('{item});
    check_registers();
  endtask

  // ==========================================================================
  // reset : each reset alone and together, in traffic and across reads
  // ==========================================================================

  // Small event whose streams start on the first edge allowed
  function automatic void schedule_first_allowed(pcr_event item);
    int first;
    first = stream_last[POS] + 1;
    for (int stream = 0; stream < STREAMS; stream++)
      item.place_tail(stream, first + ((item.count(stream) > 0) ? item.count(stream) - 1 : 0), 1);
    schedule(item);
  endfunction

  // A counter read taken on edge h, with the first low edge of rst_n from
  // h + first to h + last
  task automatic core_reset_across_reads(logic [11:0] address, int first, int last);
    pcr_event    item;
    logic [31:0] data;
    logic [1:0]  response;
    int          handshake;
    int          issue;
    for (int offset = first; offset <= last; offset++) begin
      item = conversion_event(stimulus, $sformatf("before reset at %0d", offset), default_config(), 2, 2, 2, 1);
      send_compact('{item});
      issue = edge_count + 20;
      if (issue % 2 != 0)
        issue++;
      fork
        begin
          axi_read(address, data, response, handshake, 0, issue + 6);
          check_read(address, data, response, handshake, 1'b1);
        end
        begin
          wait_until(issue + 6 + offset - 2);
          core_reset(4);
        end
      join
      wait_edges(RESET_QUIET + 4);
      read_check(12'h100);
    end
  endtask

  // The same with axi_rst_n, and every other time with both resets
  task automatic axi_reset_across_reads(int first, int last);
    pcr_event    item;
    logic [31:0] data;
    logic [1:0]  response;
    int          handshake;
    int          issue;
    for (int offset = first; offset <= last; offset += 2) begin
      item = conversion_event(stimulus, $sformatf("before axi reset at %0d", offset), default_config(), 2, 2, 2, 1);
      send_compact('{item});
      issue = edge_count + 20;
      if (issue % 2 != 0)
        issue++;
      fork
        begin
          axi_read(12'h104, data, response, handshake, 2, issue + 6);
          check_read(12'h104, data, response, handshake, 1'b1);
        end
        begin
          while (edge_count < issue + 6 + offset - 2)
            @(posedge axi_clk);
          if (offset % 4 == 0)
            fork
              axi_reset(4);
              core_reset(4);
            join
          else
            axi_reset(4);
        end
      join
      read_check(12'h104, 1'b1, 0);
      wait_edges(RESET_QUIET + 4);
      read_check(12'h000);
    end
  endtask

  task automatic run_reset();
    pcr_event    item;
    pcr_event    again;
    config_t     cfg;

    // Random traffic and registers, then a core reset of minimum length with
    // junk on the streams until the first edge allowed
    phase("core reset in traffic");
    cfg = random_config(stimulus);
    write_config(cfg);
    random_traffic(10, edge_count + 60);
    wait_edges(stimulus.range(300, 500));
    core_reset(4, 1'b1);
    item = conversion_event(stimulus, "first after core reset", cfg, 6, 6, 4, 3);
    schedule_first_allowed(item);
    random_traffic(4, edge_count + 90);
    wait_idle();
    check_registers();

    // AXI reset alone in the middle of a write, with events in flight, and
    // an access raised on the first edge after it
    phase("axi reset in a write");
    random_traffic(6, edge_count + 60);
    wait_edges(stimulus.range(100, 200));
    fork
      write_check(12'h018, 32'd33, 4'hF, 0, 6);
      begin
        wait_edges(6);
        axi_reset(4, 1'b1, 12'h01C, 32'd1900);
      end
    join
    read_check(12'h018);
    read_check(12'h01C);
    wait_idle();
    check_registers();

    // Both resets together in traffic, at minimum length
    phase("both resets in traffic");
    write_config(random_config(stimulus));
    random_traffic(6, edge_count + 60);
    wait_edges(stimulus.range(150, 250));
    item = conversion_event(stimulus, "first after both resets", default_config(), 5, 7, 3, 3);
    fork
      begin
        core_reset(4, 1'b1);
        schedule_first_allowed(item);
      end
      axi_reset(4);
    join
    read_check(12'h010);
    wait_idle();
    check_registers();

    // Core reset with the cluster stream mid-event, then the same event again
    phase("core reset mid-event");
    item = conversion_event(stimulus, "cut by core reset", default_config(), 10, 10, 12, 4);
    item.place_tail(POS, edge_count + 40, 1);
    item.place_tail(NEG, edge_count + 45, 1);
    item.place_tail(CLU, edge_count + 60, 2);
    schedule(item);
    wait_until(item.cluster_edges[5]);
    core_reset(4);
    again = make_event("repeated after core reset", item.pos_words, item.neg_words, item.cluster_words);
    schedule_first_allowed(again);
    wait_idle();
    check_registers();

    // rst_n in each cycle of a counter read, then axi_rst_n, then both
    phase("core reset across a read");
    core_reset_across_reads(12'h100, -8, 7);
    core_reset_across_reads(12'h11C, -8, 7);
    phase("axi reset across a read");
    axi_reset_across_reads(-6, 8);
    check_registers();

    // Test mode with scan_en low: both resets come straight from their pins,
    // so each acts on the first edge that samples it low and ends on the
    // first edge that samples it high
    phase("test mode");
    @(negedge clk);
    test_mode <= 1'b1;
    wait_edges(8);
    random_traffic(6, edge_count + 60);
    wait_edges(stimulus.range(150, 250));
    core_reset(4, 1'b1);
    item = conversion_event(stimulus, "first after a test mode core reset", current_config(), 6, 6, 4, 3);
    schedule_first_allowed(item);
    wait_idle();
    check_registers();
    core_reset_across_reads(12'h100, -3, 2);
    axi_reset_across_reads(-4, 4);
    fork
      write_check(12'h018, 32'd45, 4'hF, 0, 6);
      begin
        wait_edges(6);
        axi_reset(4, 1'b1, 12'h01C, 32'd1700);
      end
    join
    read_check(12'h018);
    read_check(12'h01C);
    @(negedge clk);
    test_mode <= 1'b0;
    wait_edges(8);
    check_registers();
  endtask


  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    seed_stimulus(seed, test_name);
    junk = new(64'(seed) * 64'd977 + 64'd13);
    if (test_name == "random")
      test_name = $sformatf("random/%0d", seed);

    start_run();
    if (test_name == "workload")
      run_workload();
    else if (test_name.substr(0, 5) == "random")
      run_random();
    else if (test_name == "contract")
      run_contract();
    else if (test_name == "drop")
      run_drop();
    else if (test_name == "windows")
      run_windows();
    else if (test_name == "select")
      run_select();
    else if (test_name == "output")
      run_output();
    else if (test_name == "config")
      run_config();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "reset")
      run_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    end_run();
  end

endmodule
