// ==========================================================================
// pcr_bench_pkg.sv : events, timing model and stimulus of the bench
// ==========================================================================

package pcr_bench_pkg;
  import pcr_model_pkg::*;

  // ==========================================================================
  // Sizes and names
  // ==========================================================================

  localparam int NEG_LANES     = 3;
  localparam int NEG_READS     = (MAX_TRACKS + NEG_LANES - 1) / NEG_LANES;
  localparam int INTERVAL      = 8 * NEG_READS;
  localparam int LATENCY_BOUND = INTERVAL + 16;
  localparam int NEG_SLOT      = 1 << $clog2(NEG_READS);
  localparam int SLOTS         = (128 / NEG_SLOT < 16) ? 128 / NEG_SLOT : 16;
  localparam int PAIR_UNITS    = 4 * NEG_LANES;
  localparam int HALVES        = 2;
  localparam int CLUSTER_LEAD  = INTERVAL - 12;
  localparam int TRACK_LEAD    = (SLOTS - 2) * INTERVAL;
  localparam int RESET_QUIET   = 4;
  localparam int NEVER         = 32'h3FFF_FFFF;

  localparam int POS      = 0;
  localparam int NEG      = 1;
  localparam int CLU      = 2;
  localparam int STREAMS  = 3;

  localparam logic [31:0] ID_VALUE = 32'h5043_5200 | NEG_LANES;

  // Register words (byte address / 4)
  localparam int REG_ID          = 'h000 / 4;
  localparam int REG_CONTROL     = 'h004 / 4;
  localparam int REG_DPHI_MAX    = 'h010 / 4;
  localparam int REG_DCOT_MAX    = 'h014 / 4;
  localparam int REG_RADIUS_MIN  = 'h018 / 4;
  localparam int REG_RADIUS_MAX  = 'h01C / 4;
  localparam int REG_MATCH_PHI   = 'h020 / 4;
  localparam int REG_MATCH_COT   = 'h024 / 4;
  localparam int REG_ET_FRAC_LO  = 'h028 / 4;
  localparam int REG_ET_FRAC_HI  = 'h02C / 4;
  localparam int REG_COUNTERS    = 'h100 / 4;
  localparam int REG_CORE_STATUS = 'h11C / 4;

  // Counters in register order
  localparam int COUNT_EVENT       = 0;
  localparam int COUNT_PHOTON      = 1;
  localparam int COUNT_CANDIDATE   = 2;
  localparam int COUNT_TRUNCATED   = 3;
  localparam int COUNT_TRACK_OVF   = 4;
  localparam int COUNT_CLUSTER_OVF = 5;
  localparam int COUNT_DROPPED     = 6;
  localparam int COUNTERS          = 7;

  localparam int KIND_ID       = 0;
  localparam int KIND_CONTROL  = 1;
  localparam int KIND_CONFIG   = 2;
  localparam int KIND_CORE     = 3;
  localparam int KIND_UNMAPPED = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats exactly whatever $urandom is seeded
  // with. Most functions here carry Verilator's no_inline_task, because the
  // bench builds several times faster when each is compiled once.
  typedef class random_source;

  function automatic int unsigned random_bits(random_source source);
    /*verilator no_inline_task*/
    source.state = source.state ^ (source.state >> 12);
    source.state = source.state ^ (source.state << 25);
    source.state = source.state ^ (source.state >> 27);
    return int'((source.state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(random_source source, int low, int high);
    /*verilator no_inline_task*/
    longint span;
    if (high <= low)
      return low;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'({32'h0, random_bits(source)} % span));
  endfunction

  function automatic bit random_chance(random_source source, int percent);
    /*verilator no_inline_task*/
    return random_range(source, 0, 99) < percent;
  endfunction

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(random_bits(this));
    endfunction

    function int unsigned bits();
      return random_bits(this);
    endfunction

    function int range(int low, int high);
      return random_range(this, low, high);
    endfunction

    function bit chance(int percent);
      return random_chance(this, percent);
    endfunction
  endclass

  random_source stimulus = new(64'd1);

  function automatic void seed_stimulus(int unsigned seed, string salt);
    longint unsigned mix;
    mix = 64'hCBF2_9CE4_8422_2325 ^ {32'h0, seed};
    foreach (salt[index])
      mix = (mix ^ salt[index]) * 64'h0000_0100_0000_01B3;
    stimulus = new(mix);
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic int register_kind(logic [11:0] address);
    /*verilator no_inline_task*/
    int word;
    word = int'(address[11:2]);
    if (word == REG_ID)
      return KIND_ID;
    if (word == REG_CONTROL)
      return KIND_CONTROL;
    if (word >= REG_DPHI_MAX && word <= REG_ET_FRAC_HI)
      return KIND_CONFIG;
    if (word >= REG_COUNTERS && word <= REG_CORE_STATUS)
      return KIND_CORE;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] register_mask(int word);
    /*verilator no_inline_task*/
    if (word == REG_ET_FRAC_LO || word == REG_ET_FRAC_HI)
      return 32'h0000_00FF;
    return 32'h0000_0FFF;
  endfunction

  function automatic logic [31:0] register_default(int word);
    /*verilator no_inline_task*/
    case (word)
      REG_DPHI_MAX   : return 32'd64;
      REG_DCOT_MAX   : return 32'd64;
      REG_RADIUS_MIN : return 32'd16;
      REG_RADIUS_MAX : return 32'd2048;
      REG_MATCH_PHI  : return 32'd32;
      REG_MATCH_COT  : return 32'd32;
      REG_ET_FRAC_LO : return 32'd96;
      REG_ET_FRAC_HI : return 32'd160;
      default        : return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        value[8 * lane +: 8] = data[8 * lane +: 8];
    return value;
  endfunction

  function automatic config_t config_from_words(logic [31:0] values [REG_DPHI_MAX:REG_ET_FRAC_HI]);
    /*verilator no_inline_task*/
    config_t cfg;
    cfg.dphi_max   = values[REG_DPHI_MAX];
    cfg.dcot_max   = values[REG_DCOT_MAX];
    cfg.radius_min = values[REG_RADIUS_MIN];
    cfg.radius_max = values[REG_RADIUS_MAX];
    cfg.match_phi  = values[REG_MATCH_PHI];
    cfg.match_cot  = values[REG_MATCH_COT];
    cfg.et_frac_lo = values[REG_ET_FRAC_LO];
    cfg.et_frac_hi = values[REG_ET_FRAC_HI];
    return cfg;
  endfunction

  function automatic bit same_config(config_t a, config_t b);
    /*verilator no_inline_task*/
    return a.dphi_max == b.dphi_max && a.dcot_max == b.dcot_max &&
           a.radius_min == b.radius_min && a.radius_max == b.radius_max &&
           a.match_phi == b.match_phi && a.match_cot == b.match_cot &&
           a.et_frac_lo == b.et_frac_lo && a.et_frac_hi == b.et_frac_hi;
  endfunction

  function automatic string config_text(config_t cfg);
    /*verilator no_inline_task*/
    return $sformatf("dphi %0d dcot %0d radius %0d..%0d match %0d/%0d et %0d..%0d",
                     cfg.dphi_max, cfg.dcot_max, cfg.radius_min, cfg.radius_max,
                     cfg.match_phi, cfg.match_cot, cfg.et_frac_lo, cfg.et_frac_hi);
  endfunction

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    /*verilator no_inline_task*/
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [63:0] track_word(int pt, int phi, int cot, int curv);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word[63:50] = pt[13:0];
    word[49:38] = phi[11:0];
    word[37:26] = cot[11:0];
    word[25:12] = curv[13:0];
    word[11:0]  = 12'(pt * 7 + phi * 13 + cot * 29 + curv * 31);
    return word;
  endfunction

  function automatic logic [63:0] cluster_word(int et, int phi, int cot);
    /*verilator no_inline_task*/
    logic [63:0] word;
    word[63:50] = et[13:0];
    word[49:38] = phi[11:0];
    word[37:26] = cot[11:0];
    word[25:0]  = 26'(et * 977 + phi * 131 + cot * 17);
    return word;
  endfunction

  typedef logic [63:0] word_queue_t [$];

  // Sort words by decreasing value of the field at 63:50 (pT or ET)
  function automatic word_queue_t sorted_by_top_field(word_queue_t words);
    /*verilator no_inline_task*/
    logic [63:0] item;
    int          position;
    for (int index = 1; index < words.size(); index++) begin
      item = words[index];
      position = index;
      while (position > 0 && words[position - 1][63:50] < item[63:50]) begin
        words[position] = words[position - 1];
        position--;
      end
      words[position] = item;
    end
    return words;
  endfunction

  function automatic word_queue_t shuffled(random_source source, word_queue_t words);
    /*verilator no_inline_task*/
    logic [63:0] item;
    int          other;
    for (int index = words.size() - 1; index > 0; index--) begin
      other = random_range(source, 0, index);
      item = words[index];
      words[index] = words[other];
      words[other] = item;
    end
    return words;
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  typedef int edge_queue_t [$];

  // Each stream has its own named queues, because this Verilator mixes up
  // the elements of an unpacked array of queues indexed in a loop
  class pcr_event;
    string       label = "";
    logic [63:0] pos_words [$];
    logic [63:0] neg_words [$];
    logic [63:0] cluster_words [$];
    int          pos_edges [$];
    int          neg_edges [$];
    int          cluster_edges [$];
    int          eoe_edges [STREAMS] = '{-1, -1, -1};

    // Prediction
    int          first_edges [STREAMS];
    int          close_edge;
    int          stored_cycles;
    bit          dropped;
    int          drop_edge;
    int          start_low;
    int          start_high;
    bit          in_contract;
    bit          ambiguous;
    string       problem = "";

    bit          mode_dropped [2];
    int          mode_drop_edge [2];
    int          mode_start [2];
    int          mode_cycles [2];
    string       mode_problem [2];

    // Observation
    int          output_edge = -1;

    function word_queue_t words(int stream);
      case (stream)
        POS     : return pos_words;
        NEG     : return neg_words;
        default : return cluster_words;
      endcase
    endfunction

    function edge_queue_t edges(int stream);
      case (stream)
        POS     : return pos_edges;
        NEG     : return neg_edges;
        default : return cluster_edges;
      endcase
    endfunction

    function void set_words(int stream, word_queue_t values);
      case (stream)
        POS     : pos_words = values;
        NEG     : neg_words = values;
        default : cluster_words = values;
      endcase
    endfunction

    function void set_edges(int stream, edge_queue_t values);
      case (stream)
        POS     : pos_edges = values;
        NEG     : neg_edges = values;
        default : cluster_edges = values;
      endcase
    endfunction

    function int count(int stream);
      case (stream)
        POS     : return pos_words.size();
        NEG     : return neg_words.size();
        default : return cluster_words.size();
      endcase
    endfunction

    function int limit(int stream);
      return (stream == CLU) ? MAX_CLUSTERS : MAX_TRACKS;
    endfunction

    function int stored(int stream);
      return (count(stream) < limit(stream)) ? count(stream) : limit(stream);
    endfunction

    function int overflow(int stream);
      return count(stream) - stored(stream);
    endfunction

    // Words at a fixed spacing, the last one (or a lone eoe) on last_edge
    function void place_tail(int stream, int last_edge, int spacing = 1);
      edge_queue_t placed;
      for (int index = 0; index < count(stream); index++)
        placed.push_back(last_edge - (count(stream) - 1 - index) * spacing);
      set_edges(stream, placed);
      eoe_edges[stream] = last_edge;
    endfunction

    // Words spread at random over first_edge to last_edge, first and last pinned
    function void place_spread(random_source source, int stream, int first_edge, int last_edge);
      edge_queue_t placed;
      int          free_edges;
      int          edge_index;
      if (count(stream) <= 1 || last_edge - first_edge + 1 <= count(stream)) begin
        place_tail(stream, last_edge, 1);
        return;
      end
      placed.push_back(first_edge);
      edge_index = first_edge;
      for (int index = 1; index < count(stream) - 1; index++) begin
        free_edges = (last_edge - (count(stream) - 1 - index)) - (edge_index + 1);
        edge_index = edge_index + 1 + random_range(source, 0, free_edges / 2);
        placed.push_back(edge_index);
      end
      placed.push_back(last_edge);
      set_edges(stream, placed);
      eoe_edges[stream] = last_edge;
    endfunction

    function int first_item(int stream);
      edge_queue_t placed;
      placed = edges(stream);
      return (placed.size() > 0) ? placed[0] : eoe_edges[stream];
    endfunction

    function word_queue_t stored_words(int stream);
      word_queue_t kept;
      kept = words(stream);
      while (kept.size() > limit(stream))
        void'(kept.pop_back());
      return kept;
    endfunction
  endclass

  // ==========================================================================
  // Register port requests
  // ==========================================================================

  class axi_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          data_delay;
    int          response_delay;
    int          start_edge;
    int          expected_handshake;
    bit          driven;
    bit          early_valid;
    int          check;
    bit          done;
    logic [31:0] read_data;
    logic [1:0]  response;
    int          handshake;

    function new();
      expected_handshake = -1;
      handshake = -1;
      response = 2'bxx;
      read_data = 'x;
    endfunction
  endclass

  // ==========================================================================
  // Timing model
  // ==========================================================================

  function automatic int words_in(pcr_event item, int stream);
    /*verilator no_inline_task*/
    case (stream)
      POS     : return item.pos_words.size();
      NEG     : return item.neg_words.size();
      default : return item.cluster_words.size();
    endcase
  endfunction

  function automatic int edge_in(pcr_event item, int stream, int index);
    /*verilator no_inline_task*/
    case (stream)
      POS     : return item.pos_edges[index];
      NEG     : return item.neg_edges[index];
      default : return item.cluster_edges[index];
    endcase
  endfunction

  // Slot, half and sequencer rules over the events since the last core
  // reset, in one of two modes. An event holds its half and slots from its
  // first item on that stream until its last cycle passes the loop (half) or
  // its last read (slots); a dropped event holds nothing. Mode 0 gives a
  // dropped event one empty sequencer cycle, mode 1 none, and the bench
  // trusts only what both modes agree on.
  function automatic void predict_mode(pcr_event epoch [$], int mode);
    /*verilator no_inline_task*/
    int       taker [STREAMS][SLOTS];
    int       previous;
    int       resource;
    int       holder;
    int       release_edge;
    int       first;
    int       drop_edge;
    int       start;
    int       limit;
    bit       fail [STREAMS];
    bit       dropped;
    pcr_event item;
    pcr_event held_by;

    foreach (taker[stream, slot])
      taker[stream][slot] = -1;
    previous = -1;

    for (int number = 0; number < epoch.size(); number++) begin
      item = epoch[number];
      item.mode_problem[mode] = "";
      drop_edge = NEVER;

      // First-item checks against the latest event that took the resource
      for (int stream = 0; stream < STREAMS; stream++) begin
        resource = (stream == CLU) ? number % HALVES : number % SLOTS;
        holder = taker[stream][resource];
        first = item.first_edges[stream];
        fail[stream] = 0;
        if (holder < 0)
          continue;
        held_by = epoch[holder];
        if (held_by.mode_dropped[mode]) begin
          release_edge = held_by.mode_drop_edge[mode];
          if (first >= release_edge && first <= release_edge + 2)
            item.mode_problem[mode] = "first item near the drop of the holder";
        end else if (stream == CLU) begin
          release_edge = held_by.mode_start[mode] + held_by.mode_cycles[mode] + 10;
        end else begin
          release_edge = held_by.mode_start[mode] + held_by.mode_cycles[mode] - 1;
        end
        if (first < release_edge) begin
          fail[stream] = 1;
          if (words_in(held_by, stream) == 0)
            item.mode_problem[mode] = "resource held by an event without words";
          if (first < drop_edge)
            drop_edge = first;
        end
      end
      dropped = fail[POS] || fail[NEG] || fail[CLU];
      item.mode_dropped[mode] = dropped;
      item.mode_drop_edge[mode] = drop_edge;

      for (int stream = 0; stream < STREAMS; stream++) begin
        resource = (stream == CLU) ? number % HALVES : number % SLOTS;
        first = item.first_edges[stream];
        if (!fail[stream] && (!dropped || first < drop_edge))
          taker[stream][resource] = number;
        limit = (stream == CLU) ? MAX_CLUSTERS : MAX_TRACKS;
        if (dropped && words_in(item, stream) > limit && edge_in(item, stream, limit) < drop_edge)
          item.mode_problem[mode] = "overflow words before the drop";
      end

      // Event numbers alias once a stream is 32 events ahead of the event
      // being read. The eoe of event k moves its stream on to event k + 1, so
      // event k - 30 must have started two edges before it.
      if (number >= 30 && epoch[number - 30].mode_start[mode] >= 0)
        for (int stream = 0; stream < STREAMS; stream++)
          if (item.eoe_edges[stream] < epoch[number - 30].mode_start[mode] + 2)
            item.mode_problem[mode] = "a stream runs 32 events ahead";

      // Sequencer start
      item.mode_cycles[mode] = dropped ? 1 : item.stored_cycles;
      if (dropped && mode == 1) begin
        item.mode_start[mode] = -1;
        continue;
      end
      start = item.close_edge + 2;
      if (previous >= 0) begin
        if (epoch[previous].mode_start[mode] + epoch[previous].mode_cycles[mode] > start)
          start = epoch[previous].mode_start[mode] + epoch[previous].mode_cycles[mode];
        if (epoch[previous].mode_start[mode] + 12 > start)
          start = epoch[previous].mode_start[mode] + 12;
      end
      item.mode_start[mode] = start;
      previous = number;
    end
  endfunction

  // The other reading of the rules: event k - 2 (k - SLOTS) holds the half
  // (slot) whether or not it was dropped, until its one empty cycle passes
  // the loop. Returns the events whose drop this reading decides otherwise.
  function automatic void predict_literal(pcr_event epoch [$], ref bit disagree [$]);
    /*verilator no_inline_task*/
    int  start [$];
    int  cycles [$];
    bit  dropped;
    int  holder;
    int  release_edge;
    int  begin_edge;
    disagree.delete();
    foreach (epoch[number]) begin
      dropped = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        holder = number - ((stream == CLU) ? HALVES : SLOTS);
        if (holder < 0)
          continue;
        release_edge = start[holder] + cycles[holder] + ((stream == CLU) ? 10 : -1);
        if (epoch[number].first_edges[stream] < release_edge)
          dropped = 1;
      end
      disagree.push_back(dropped != epoch[number].mode_dropped[0]);
      cycles.push_back(dropped ? 1 : epoch[number].stored_cycles);
      begin_edge = epoch[number].close_edge + 2;
      if (number > 0) begin
        if (start[number - 1] + cycles[number - 1] > begin_edge)
          begin_edge = start[number - 1] + cycles[number - 1];
        if (start[number - 1] + 12 > begin_edge)
          begin_edge = start[number - 1] + 12;
      end
      start.push_back(begin_edge);
    end
  endfunction

  function automatic void predict(pcr_event epoch [$]);
    /*verilator no_inline_task*/
    bit       disagree [$];
    pcr_event item;
    int       positives;
    int       negatives;

    foreach (epoch[number]) begin
      item = epoch[number];
      item.close_edge = -1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        item.first_edges[stream] = (words_in(item, stream) > 0) ? edge_in(item, stream, 0) : item.eoe_edges[stream];
        if (item.eoe_edges[stream] > item.close_edge)
          item.close_edge = item.eoe_edges[stream];
      end
      positives = (item.pos_words.size() < MAX_TRACKS) ? item.pos_words.size() : MAX_TRACKS;
      negatives = (item.neg_words.size() < MAX_TRACKS) ? item.neg_words.size() : MAX_TRACKS;
      item.stored_cycles = event_cycles(positives, negatives, NEG_LANES);
    end

    predict_mode(epoch, 0);
    predict_mode(epoch, 1);
    predict_literal(epoch, disagree);

    foreach (epoch[number]) begin
      item = epoch[number];
      item.dropped = item.mode_dropped[0];
      item.drop_edge = item.mode_drop_edge[0];
      item.ambiguous = 0;
      item.problem = "";
      if (item.mode_problem[0] != "" || item.mode_problem[1] != "") begin
        item.ambiguous = 1;
        item.problem = (item.mode_problem[0] != "") ? item.mode_problem[0] : item.mode_problem[1];
      end
      if (item.mode_dropped[0] != item.mode_dropped[1]) begin
        item.ambiguous = 1;
        item.problem = "drop depends on whether a dropped event takes a sequencer cycle";
      end
      if (disagree[number]) begin
        item.ambiguous = 1;
        item.problem = "drop depends on whether a dropped event holds its half and slots";
      end
      if (item.dropped) begin
        item.start_low = item.mode_start[0];
        item.start_high = NEVER;
      end else begin
        item.start_low = (item.mode_start[0] < item.mode_start[1]) ? item.mode_start[0] : item.mode_start[1];
        item.start_high = (item.mode_start[0] > item.mode_start[1]) ? item.mode_start[0] : item.mode_start[1];
      end

      // Input contract, judged against the two events before, which must
      // have started on time themselves
      item.in_contract = 1;
      if (number > 0 && item.close_edge < epoch[number - 1].close_edge + INTERVAL)
        item.in_contract = 0;
      for (int back = 1; back <= 2 && back <= number; back++)
        if (epoch[number - back].dropped || epoch[number - back].start_high != epoch[number - back].close_edge + 2)
          item.in_contract = 0;
      if (item.first_edges[CLU] < item.close_edge - CLUSTER_LEAD)
        item.in_contract = 0;
      if (item.first_edges[POS] < item.close_edge - TRACK_LEAD ||
          item.first_edges[NEG] < item.close_edge - TRACK_LEAD)
        item.in_contract = 0;
    end
  endfunction

  // ==========================================================================
  // Event contents
  // ==========================================================================

  // One conversion: a pair that passes the windows and a cluster that matches
  typedef struct {
    logic [63:0] pos;
    logic [63:0] neg;
    logic [63:0] cluster;
  } conversion_t;

  function automatic conversion_t conversion(random_source source, config_t cfg);
    /*verilator no_inline_task*/
    conversion_t result;
    int dphi_limit;
    int dcot_limit;
    int radius_low;
    int radius_high;
    int dphi;
    int dcot;
    int target;
    int dc;
    int phi_pos;
    int phi_neg;
    int cot_pos;
    int cot_neg;
    int curv_neg;
    int pt_pos;
    int pt_neg;
    int sum_pt;
    int et;
    int fraction_low;
    int fraction_high;

    dphi_limit = clamp(int'(cfg.dphi_max), 2, 400);
    dcot_limit = clamp(int'(cfg.dcot_max), 0, 400);
    radius_low = clamp(int'(cfg.radius_min), 1, 4095);
    radius_high = clamp(int'(cfg.radius_max), radius_low, 4095);

    dphi = random_range(source, 2, dphi_limit);
    dcot = random_range(source, -dcot_limit, dcot_limit);
    target = random_range(source, radius_low, radius_high);
    if (target < 1)
      target = 1;
    dc = clamp((256 * dphi) / target, 1, 6000);
    phi_neg = random_range(source, 0, 4095 - dphi);
    phi_pos = phi_neg + dphi;
    cot_neg = random_range(source, -1800, 1800);
    cot_pos = clamp(cot_neg + dcot, -2048, 2047);
    curv_neg = random_range(source, -2000, 1000);
    pt_pos = random_range(source, 50, 6000);
    pt_neg = random_range(source, 50, 6000);
    result.pos = track_word(pt_pos, phi_pos, cot_pos, curv_neg + dc);
    result.neg = track_word(pt_neg, phi_neg, cot_neg, curv_neg);

    sum_pt = pt_pos + pt_neg;
    fraction_low = int'(cfg.et_frac_lo);
    fraction_high = (int'(cfg.et_frac_hi) < fraction_low) ? fraction_low : int'(cfg.et_frac_hi);
    et = clamp((random_range(source, fraction_low, fraction_high) * sum_pt) >> 7, 0, 16383);
    result.cluster = cluster_word(et,
                                    clamp(((phi_pos + phi_neg) >> 1) + random_range(source, -int'(cfg.match_phi), int'(cfg.match_phi)), 0, 4095),
                                    clamp(((cot_pos + cot_neg) >>> 1) + random_range(source, -int'(cfg.match_cot), int'(cfg.match_cot)), -2048, 2047));
    return result;
  endfunction

  function automatic logic [63:0] random_track(random_source source);
    /*verilator no_inline_task*/
    return track_word(random_range(source, 0, 16383), random_range(source, 0, 4095), random_range(source, -2048, 2047),
                      random_range(source, -8192, 8191));
  endfunction

  function automatic logic [63:0] random_cluster(random_source source);
    /*verilator no_inline_task*/
    return cluster_word(random_range(source, 0, 16383), random_range(source, 0, 4095), random_range(source, -2048, 2047));
  endfunction

  // Track near an earlier track, so that it may pass the opening cuts by chance
  function automatic logic [63:0] nearby_track(random_source source, logic [63:0] near, int spread);
    /*verilator no_inline_task*/
    track_t seed;
    seed = unpack_track(near);
    return track_word(random_range(source, 20, 8000),
                      clamp(int'(seed.phi) + random_range(source, -spread, spread), 0, 4095),
                      clamp(seed.cot + random_range(source, -spread, spread), -2048, 2047),
                      clamp(seed.curv + random_range(source, -300, 300), -8192, 8191));
  endfunction

  // Event with the given counts, conversions placed at random positions
  function automatic pcr_event conversion_event(random_source source, string label, config_t cfg, int pos_count, int neg_count,
                                                int cluster_count, int conversions, bit sorted = 1);
    /*verilator no_inline_task*/
    pcr_event    item;
    conversion_t pair;
    logic [63:0] pos [$];
    logic [63:0] neg [$];
    logic [63:0] clusters [$];

    item = new();
    item.label = label;
    for (int index = 0; index < conversions && pos.size() < pos_count && neg.size() < neg_count; index++) begin
      pair = conversion(source, cfg);
      pos.push_back(pair.pos);
      neg.push_back(pair.neg);
      if (clusters.size() < cluster_count)
        clusters.push_back(pair.cluster);
    end
    while (pos.size() < pos_count)
      pos.push_back((pos.size() > 0 && random_chance(source, 50)) ? nearby_track(source, pos[random_range(source, 0, pos.size() - 1)], 80)
                                                            : random_track(source));
    while (neg.size() < neg_count)
      neg.push_back((pos.size() > 0 && random_chance(source, 50)) ? nearby_track(source, pos[random_range(source, 0, pos.size() - 1)], 80)
                                                            : random_track(source));
    while (clusters.size() < cluster_count)
      clusters.push_back(random_cluster(source));
    pos = shuffled(source, pos);
    neg = shuffled(source, neg);
    if (sorted) begin
      pos = sorted_by_top_field(pos);
      neg = sorted_by_top_field(neg);
      clusters = sorted_by_top_field(clusters);
    end else begin
      clusters = shuffled(source, clusters);
    end
    item.pos_words = pos;
    item.neg_words = neg;
    item.cluster_words = clusters;
    return item;
  endfunction

  function automatic config_t random_config(random_source source);
    /*verilator no_inline_task*/
    config_t cfg;
    cfg.dphi_max   = random_chance(source, 5) ? 4095 : random_range(source, 8, 400);
    cfg.dcot_max   = random_chance(source, 5) ? 0 : random_range(source, 8, 400);
    cfg.radius_min = random_chance(source, 10) ? 0 : random_range(source, 1, 300);
    cfg.radius_max = random_chance(source, 10) ? 4095 : random_range(source, 300, 4000);
    cfg.match_phi  = random_range(source, 2, 150);
    cfg.match_cot  = random_range(source, 2, 150);
    cfg.et_frac_lo = random_chance(source, 5) ? 0 : random_range(source, 32, 128);
    cfg.et_frac_hi = random_chance(source, 5) ? 255 : random_range(source, 128, 250);
    return cfg;
  endfunction

  // ==========================================================================
  // Hand-made events
  // ==========================================================================

  function automatic pcr_event make_event(string label, logic [63:0] pos [$], logic [63:0] neg [$],
                                          logic [63:0] clusters [$]);
    /*verilator no_inline_task*/
    pcr_event item;
    item = new();
    item.label = label;
    item.pos_words = pos;
    item.neg_words = neg;
    item.cluster_words = clusters;
    return item;
  endfunction

  // Cluster on the legs' mean position with ET a fraction of their pT sum
  function automatic logic [63:0] cluster_for(logic [63:0] pos, logic [63:0] neg, int fraction = 128,
                                              int phi_offset = 0, int cot_offset = 0);
    /*verilator no_inline_task*/
    pair_t pair;
    pair = eval_pair(unpack_track(pos), unpack_track(neg), default_config());
    return cluster_word(clamp((fraction * int'(pair.sum_pt)) >> 7, 0, 16383),
                        clamp(int'(pair.mean_phi) + phi_offset, 0, 4095),
                        clamp(pair.mean_cot + cot_offset, -2048, 2047));
  endfunction

  // A pair with the given phi difference and curvature difference
  function automatic pcr_event pair_event(random_source source, string label, int dphi, int dc, int dcot = 0, bit with_cluster = 1);
    /*verilator no_inline_task*/
    logic [63:0] pos [$];
    logic [63:0] neg [$];
    logic [63:0] clusters [$];
    int          phi_neg;
    int          curv_neg;
    phi_neg = (dphi >= 0) ? random_range(source, 0, 4095 - dphi) : random_range(source, -dphi, 4095);
    curv_neg = clamp(random_range(source, -4000, 4000), -8192, 8191 - dc);
    if (curv_neg + dc < -8192)
      curv_neg = -8192 - dc;
    pos.push_back(track_word(random_range(source, 100, 3000), phi_neg + dphi, dcot / 2, curv_neg + dc));
    neg.push_back(track_word(random_range(source, 100, 3000), phi_neg, dcot / 2 - dcot, curv_neg));
    if (with_cluster)
      clusters.push_back(cluster_for(pos[0], neg[0]));
    return make_event(label, pos, neg, clusters);
  endfunction

  // The same pair in negative lane `lane`, behind negative tracks whose
  // curvature equals the positive track's, so that they never pass
  function automatic pcr_event lane_pair_event(random_source source, string label, int lane, int dphi, int dc,
                                               int dcot = 0);
    /*verilator no_inline_task*/
    pcr_event    item;
    logic [63:0] filler;
    item = pair_event(source, label, dphi, dc, dcot);
    filler = item.neg_words[0];
    filler[25:12] = item.pos_words[0][25:12];
    repeat (lane)
      item.neg_words.push_front(filler);
    return item;
  endfunction

  // Finds a phi and curvature difference that give exactly the radius
  function automatic bit find_radius(int target, int dphi_limit, output int dphi, output int dc);
    /*verilator no_inline_task*/
    track_t pos;
    track_t neg;
    pair_t  pair;
    int     guess;
    pos = unpack_track(64'h0);
    neg = unpack_track(64'h0);
    for (dc = 1; dc < 8000; dc++) begin
      guess = (target * dc) / 256;
      for (dphi = guess - 4; dphi <= guess + 4; dphi++) begin
        if (dphi < -4095 || dphi > 4095 || dphi > dphi_limit || (dphi < 0) != (target < 0))
          continue;
        pos.phi = (dphi >= 0) ? dphi : 0;
        neg.phi = (dphi >= 0) ? 0 : -dphi;
        pos.curv = dc;
        neg.curv = 0;
        pair = eval_pair(pos, neg, default_config());
        if (pair.rho == target)
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic int random_count(random_source source, int limit, int overflow);
    /*verilator no_inline_task*/
    int draw;
    draw = random_range(source, 0, 99);
    if (draw < 8)
      return 0;
    if (draw < 25)
      return random_range(source, 1, 4);
    if (draw < 85)
      return random_range(source, 5, limit);
    return random_range(source, limit + 1, limit + overflow);
  endfunction

  function automatic logic [31:0] narrow_value(int word, bit narrow);
    /*verilator no_inline_task*/
    case (word)
      REG_DPHI_MAX   : return narrow ? 45  : 120;
      REG_DCOT_MAX   : return narrow ? 40  : 120;
      REG_RADIUS_MIN : return narrow ? 120 : 10;
      REG_RADIUS_MAX : return narrow ? 700 : 3000;
      REG_MATCH_PHI  : return narrow ? 12  : 60;
      REG_MATCH_COT  : return narrow ? 12  : 60;
      REG_ET_FRAC_LO : return narrow ? 115 : 70;
      default        : return narrow ? 140 : 200;
    endcase
  endfunction

  // Printing and comparing words
  function automatic string word_text(logic [63:0] word);
    /*verilator no_inline_task*/
    return $sformatf("%016h (et %0d phi %0d cot %0d rho %0d legs %0d/%0d)", word, word[63:50], word[49:38],
                     $signed(word[37:26]), word[25:14], word[13:9], word[8:4]);
  endfunction

  function automatic bit same_words(logic [63:0] a [$], logic [63:0] b [$]);
    /*verilator no_inline_task*/
    if (a.size() != b.size())
      return 0;
    foreach (a[index])
      if (a[index] !== b[index])
        return 0;
    return 1;
  endfunction

endpackage
