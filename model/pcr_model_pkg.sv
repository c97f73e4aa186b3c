// ==========================================================================
// pcr_model_pkg.sv : bit-exact reference model of bowhead_pcr
// ==========================================================================

package pcr_model_pkg;

  localparam int POS_LANES    = 4;
  localparam int MAX_TRACKS   = 32;
  localparam int MAX_CLUSTERS = 16;

  typedef struct {
    int unsigned pt;
    int unsigned phi;
    int          cot;
    int          curv;
  } track_t;

  typedef struct {
    int unsigned et;
    int unsigned phi;
    int          cot;
  } cluster_t;

  typedef struct {
    int unsigned dphi_max;
    int unsigned dcot_max;
    int unsigned radius_min;
    int unsigned radius_max;
    int unsigned match_phi;
    int unsigned match_cot;
    int unsigned et_frac_lo;
    int unsigned et_frac_hi;
  } config_t;

  typedef struct {
    bit          pass;
    int          rho;
    int unsigned sum_pt;
    int unsigned mean_phi;
    int          mean_cot;
  } pair_t;

  typedef struct {
    int          candidates;
    int          truncated;
    logic [63:0] photons[$];
    int          photon_cycles[$];
  } result_t;

  // Sequencer cycles of an event with the stored track counts
  function automatic int event_cycles(int positives, int negatives, int neg_lanes);
    if (positives == 0 || negatives == 0)
      return 1;
    return ((positives + POS_LANES - 1) / POS_LANES) * ((negatives + neg_lanes - 1) / neg_lanes);
  endfunction

  // Register defaults
  function automatic config_t default_config();
    config_t c;
    c.dphi_max   = 64;
    c.dcot_max   = 64;
    c.radius_min = 16;
    c.radius_max = 2048;
    c.match_phi  = 32;
    c.match_cot  = 32;
    c.et_frac_lo = 96;
    c.et_frac_hi = 160;
    return c;
  endfunction

  // Word fields
  function automatic int signed_field(logic [63:0] word, int low, int width);
    logic [63:0] shifted;
    int          value;
    shifted = word >> low;
    value = int'(shifted[31:0] & ((32'd1 << width) - 1));
    if (value >= (1 << (width - 1)))
      value = value - (1 << width);
    return value;
  endfunction

  function automatic int unsigned unsigned_field(logic [63:0] word, int low, int width);
    logic [63:0] shifted;
    shifted = word >> low;
    return int'(shifted[31:0] & ((32'd1 << width) - 1));
  endfunction

  function automatic track_t unpack_track(logic [63:0] word);
    track_t t;
    t.pt   = unsigned_field(word, 50, 14);
    t.phi  = unsigned_field(word, 38, 12);
    t.cot  = signed_field(word, 26, 12);
    t.curv = signed_field(word, 12, 14);
    return t;
  endfunction

  function automatic cluster_t unpack_cluster(logic [63:0] word);
    cluster_t c;
    c.et  = unsigned_field(word, 50, 14);
    c.phi = unsigned_field(word, 38, 12);
    c.cot = signed_field(word, 26, 12);
    return c;
  endfunction

  // Reciprocal table
  function automatic int recip(int mantissa);
    return 8192 / (64 + mantissa);
  endfunction

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Arithmetic shift right that rounds toward minus infinity
  function automatic int shift_floor(int value, int amount);
    return value >>> amount;
  endfunction

  // Pair unit
  function automatic pair_t eval_pair(track_t pos, track_t neg, config_t cfg);
    pair_t pair;
    int    dphi;
    int    dcot;
    int    dc;
    int    lead;
    int    mantissa;
    pair.pass     = 0;
    pair.rho      = 0;
    dphi          = int'(pos.phi) - int'(neg.phi);
    dcot          = pos.cot - neg.cot;
    dc            = pos.curv - neg.curv;
    pair.sum_pt   = pos.pt + neg.pt;
    pair.mean_phi = (pos.phi + neg.phi) >> 1;
    pair.mean_cot = shift_floor(pos.cot + neg.cot, 1);
    if (dc <= 0)
      return pair;

    lead = 0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if ((dc >> bit_index) & 1)
        lead = bit_index;
    if (lead >= 6)
      mantissa = (dc >> (lead - 6)) & 63;
    else
      mantissa = (dc << (6 - lead)) & 63;
    pair.rho = shift_floor(2 * dphi * recip(mantissa), lead);

    pair.pass = (abs_value(dphi) <= int'(cfg.dphi_max)) &&
                (abs_value(dcot) <= int'(cfg.dcot_max)) &&
                (pair.rho >= 0) &&
                (pair.rho >= int'(cfg.radius_min)) &&
                (pair.rho <= int'(cfg.radius_max));
    return pair;
  endfunction

  // Cluster windows
  function automatic bit cluster_match(pair_t pair, cluster_t cluster, config_t cfg);
    int unsigned et_lo;
    int unsigned et_hi;
    et_lo = (cfg.et_frac_lo * pair.sum_pt) >> 7;
    et_hi = (cfg.et_frac_hi * pair.sum_pt) >> 7;
    return (abs_value(int'(cluster.phi) - int'(pair.mean_phi)) <= int'(cfg.match_phi)) &&
           (abs_value(cluster.cot - pair.mean_cot) <= int'(cfg.match_cot)) &&
           (cluster.et >= et_lo) &&
           (cluster.et <= et_hi);
  endfunction

  function automatic logic [63:0] photon_word(cluster_t cluster, int rho, int pos_index, int neg_index);
    logic [63:0] word;
    word        = '0;
    word[63:50] = cluster.et[13:0];
    word[49:38] = cluster.phi[11:0];
    word[37:26] = cluster.cot[11:0];
    word[25:14] = rho[11:0];
    word[13:9]  = pos_index[4:0];
    word[8:4]   = neg_index[4:0];
    return word;
  endfunction

  // One event, in sequencer order. Tracks and clusters past the limits must
  // already be removed by the caller. Each photon also records the sequencer
  // cycle of its candidate, counted from the event's first read.
  function automatic result_t process_event(logic [63:0] pos_words[$], logic [63:0] neg_words[$],
                                            logic [63:0] cluster_words[$], config_t cfg,
                                            int neg_lanes);
    result_t  result;
    bit       used_pos[MAX_TRACKS];
    bit       used_neg[MAX_TRACKS];
    bit       claimed[MAX_CLUSTERS];
    int       groups;
    int       reads;
    int       passing;
    int       chosen_pos;
    int       chosen_neg;
    pair_t    chosen;
    pair_t    pair;
    int       pos_index;
    int       neg_index;
    cluster_t cluster;

    result.candidates = 0;
    result.truncated  = 0;
    foreach (used_pos[i]) used_pos[i] = 0;
    foreach (used_neg[i]) used_neg[i] = 0;
    foreach (claimed[i]) claimed[i] = 0;

    groups = (pos_words.size() + POS_LANES - 1) / POS_LANES;
    reads  = (neg_words.size() + neg_lanes - 1) / neg_lanes;

    for (int group = 0; group < groups; group++) begin
      for (int read = 0; read < reads; read++) begin

        // Select by matrix index
        passing    = 0;
        chosen_pos = -1;
        chosen_neg = -1;
        for (int neg_lane = 0; neg_lane < neg_lanes; neg_lane++) begin
          for (int pos_lane = 0; pos_lane < POS_LANES; pos_lane++) begin
            pos_index = POS_LANES * group + pos_lane;
            neg_index = neg_lanes * read + neg_lane;
            if (pos_index >= pos_words.size() || neg_index >= neg_words.size())
              continue;
            pair = eval_pair(unpack_track(pos_words[pos_index]), unpack_track(neg_words[neg_index]), cfg);
            if (!pair.pass)
              continue;
            passing++;
            if (chosen_pos < 0) begin
              chosen_pos = pos_index;
              chosen_neg = neg_index;
              chosen     = pair;
            end
          end
        end
        if (passing == 0)
          continue;
        result.candidates++;
        result.truncated += passing - 1;

        // Accept loop
        if (used_pos[chosen_pos] || used_neg[chosen_neg])
          continue;
        for (int index = 0; index < cluster_words.size(); index++) begin
          cluster = unpack_cluster(cluster_words[index]);
          if (claimed[index] || !cluster_match(chosen, cluster, cfg))
            continue;
          claimed[index]       = 1;
          used_pos[chosen_pos] = 1;
          used_neg[chosen_neg] = 1;
          result.photons.push_back(photon_word(cluster, chosen.rho, chosen_pos, chosen_neg));
          result.photon_cycles.push_back(group * reads + read);
          break;
        end
      end
    end
    return result;
  endfunction

endpackage
