# ==========================================================================
# eco1_truncation_flag.patch : TRUNCATED flag in bit 0 of the photon word
# ==========================================================================

diff --git a/doc/interface.rst b/doc/interface.rst
index d7c9417..5c3f2e3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -71,7 +71,9 @@ ignored while valid is low. The word formats and the input contract are in
 the specification, sections 4 and 6.
 
 ``photon_valid`` and ``photon_eoe`` follow the same rules. ``photon_data``
-is zero in every cycle in which ``photon_valid`` is low.
+is zero in every cycle in which ``photon_valid`` is low. Bit 0 of a photon
+word is the TRUNCATED flag and bits 3:1 are zero (specification, section
+4.4).
 
 2 Register port
 ===============
diff --git a/doc/specification.rst b/doc/specification.rst
index 12e4997..56d4ad4 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -85,6 +85,9 @@ counts are masked and never pass.
 Section 3 defines when a pair passes. Of the pairs that pass in one cycle,
 the one with the lowest matrix index becomes the cycle's candidate. The other
 passing pairs of that cycle are discarded and added to the truncated count.
+A photon word from a candidate whose cycle discarded at least one passing pair
+carries the TRUNCATED flag (section 4.4), whether or not a discarded pair has a
+matching cluster, because a discarded pair might have claimed the same one.
 
 2.4 Cluster match and acceptance
 --------------------------------
@@ -231,9 +234,16 @@ Cluster cot      37:26    the claimed cluster
 Vertex radius    25:14    rho[11:0] of the accepted pair
 Positive leg     13:9     positive index
 Negative leg     8:4      negative index
-Reserved         3:0      zero
+Reserved         3:1      zero
+TRUNCATED        0        1 when the candidate's cycle discarded
+                          at least one passing pair (section 2.3)
 ===============  =======  ===================================
 
+TRUNCATED travels with the candidate from the global select, where the
+cycle's truncated count is registered, to the photon output register. It
+follows the candidate's own cycle only and is independent of earlier cycles
+and events.
+
 5 Pipeline
 ==========
 
diff --git a/model/pcr_model_pkg.sv b/model/pcr_model_pkg.sv
index 7f0a851..df524a9 100644
--- a/model/pcr_model_pkg.sv
+++ b/model/pcr_model_pkg.sv
@@ -165,7 +165,8 @@ package pcr_model_pkg;
            (cluster.et <= et_hi);
   endfunction
 
-  function automatic logic [63:0] photon_word(cluster_t cluster, int rho, int pos_index, int neg_index);
+  function automatic logic [63:0] photon_word(cluster_t cluster, int rho, int pos_index, int neg_index,
+                                              bit truncated);
     logic [63:0] word;
     word        = '0;
     word[63:50] = cluster.et[13:0];
@@ -174,6 +175,7 @@ package pcr_model_pkg;
     word[25:14] = rho[11:0];
     word[13:9]  = pos_index[4:0];
     word[8:4]   = neg_index[4:0];
+    word[0]     = truncated;
     return word;
   endfunction
 
@@ -246,7 +248,7 @@ package pcr_model_pkg;
           claimed[index]       = 1;
           used_pos[chosen_pos] = 1;
           used_neg[chosen_neg] = 1;
-          result.photons.push_back(photon_word(cluster, chosen.rho, chosen_pos, chosen_neg));
+          result.photons.push_back(photon_word(cluster, chosen.rho, chosen_pos, chosen_neg, passing > 1));
           result.photon_cycles.push_back(group * reads + read);
           break;
         end
diff --git a/rtl/accept_loop.sv b/rtl/accept_loop.sv
index 951f3a4..684ba04 100644
--- a/rtl/accept_loop.sv
+++ b/rtl/accept_loop.sv
@@ -18,6 +18,7 @@ module accept_loop (
   input  logic [4:0]             match_pos_index,
   input  logic [4:0]             match_neg_index,
   input  logic [11:0]            match_rho,
+  input  logic                   match_truncated,
 
   // Cluster buffer
   input  logic [1:0][15:0][13:0] entry_et,
@@ -106,7 +107,7 @@ module accept_loop (
   end
 
   always_ff @(posedge clk) begin
-    result_word <= {claim_et, claim_phi, claim_cot, match_rho, match_pos_index, match_neg_index, 4'd0};
+    result_word <= {claim_et, claim_phi, claim_cot, match_rho, match_pos_index, match_neg_index, 3'd0, match_truncated};
   end
 
   // The half is free for the next event but one from this edge on
diff --git a/rtl/bowhead_pcr.sv b/rtl/bowhead_pcr.sv
index 5fac343..cc9a0f8 100644
--- a/rtl/bowhead_pcr.sv
+++ b/rtl/bowhead_pcr.sv
@@ -536,6 +536,7 @@ module bowhead_pcr #(
   logic [4:0]  match_pos_index;
   logic [4:0]  match_neg_index;
   logic [11:0] match_rho;
+  logic        match_truncated;
 
   cluster_match u_cluster_match (
     .clk                   (clk),
@@ -553,6 +554,7 @@ module bowhead_pcr #(
     .candidate_sum_pt      (candidate_sum_pt),
     .candidate_mean_phi    (candidate_mean_phi),
     .candidate_mean_cot    (candidate_mean_cot),
+    .candidate_truncated   (truncated),
     .et_frac_lo            (snapshot_et_frac_lo),
     .et_frac_hi            (snapshot_et_frac_hi),
     .match_phi             (snapshot_match_phi),
@@ -571,7 +573,8 @@ module bowhead_pcr #(
     .match_neg_leg         (match_neg_leg),
     .match_pos_index       (match_pos_index),
     .match_neg_index       (match_neg_index),
-    .match_rho             (match_rho)
+    .match_rho             (match_rho),
+    .match_truncated       (match_truncated)
   );
 
   // ==========================================================================
@@ -598,6 +601,7 @@ module bowhead_pcr #(
     .match_pos_index       (match_pos_index),
     .match_neg_index       (match_neg_index),
     .match_rho             (match_rho),
+    .match_truncated       (match_truncated),
     .entry_et              (entry_et),
     .entry_phi             (entry_phi),
     .entry_cot             (entry_cot),
diff --git a/rtl/cluster_match.sv b/rtl/cluster_match.sv
index 7c18977..66e8ad6 100644
--- a/rtl/cluster_match.sv
+++ b/rtl/cluster_match.sv
@@ -20,6 +20,7 @@ module cluster_match (
   input  logic [14:0]            candidate_sum_pt,
   input  logic [11:0]            candidate_mean_phi,
   input  logic [11:0]            candidate_mean_cot,
+  input  logic [4:0]             candidate_truncated,
 
   // Configuration snapshot
   input  logic [7:0]             et_frac_lo,
@@ -44,7 +45,8 @@ module cluster_match (
   output logic [31:0]            match_neg_leg,
   output logic [4:0]             match_pos_index,
   output logic [4:0]             match_neg_index,
-  output logic [11:0]            match_rho
+  output logic [11:0]            match_rho,
+  output logic                   match_truncated
 );
 
   localparam int ENTRIES = 16;
@@ -94,6 +96,7 @@ module cluster_match (
   logic [4:0]  product_pos_index;
   logic [4:0]  product_neg_index;
   logic [11:0] product_rho;
+  logic        product_truncated;
   logic [22:0] low_product;
   logic [22:0] high_product;
   logic        candidate_clock;
@@ -120,6 +123,7 @@ module cluster_match (
     product_pos_index <= candidate_pos_index;
     product_neg_index <= candidate_neg_index;
     product_rho       <= candidate_rho;
+    product_truncated <= candidate_truncated != '0;
   end
 
   // Candidate copies inside the compare units
@@ -197,6 +201,7 @@ module cluster_match (
     match_pos_index <= product_pos_index;
     match_neg_index <= product_neg_index;
     match_rho       <= product_rho;
+    match_truncated <= product_truncated;
   end
 
 endmodule
diff --git a/tb/bowhead_pcr_tb.sv b/tb/bowhead_pcr_tb.sv
index ea4f5a5..2944e60 100644
--- a/tb/bowhead_pcr_tb.sv
+++ b/tb/bowhead_pcr_tb.sv
@@ -129,6 +129,9 @@ module bowhead_pcr_tb;
       $finish;
     $display("%s: %0d events checked (%0d dropped, %0d outside the contract, %0d with two possible starts), %0d photons",
              test_name, checked_events, checked_dropped, checked_outside, checked_loose, checked_photons);
+    $display("%s: TRUNCATED set on %0d of %0d photons; first photon after %0d core resets: %0d with TRUNCATED 1, %0d with 0",
+             test_name, checked_truncated, checked_photons, first_after_reset[0] + first_after_reset[1],
+             first_after_reset[1], first_after_reset[0]);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -312,6 +315,9 @@ module bowhead_pcr_tb;
   int          checked_photons   = 0;
   int          checked_outside   = 0;
   int          checked_loose     = 0;
+  int          checked_truncated = 0;
+  int          first_after_reset [2] = '{0, 0};
+  bit          awaiting_first    = 1'b0;
   int          worst_latency     = 0;
   int          first_output_edge = -1;
   int          last_output_edge  = -1;
@@ -323,6 +329,23 @@ module bowhead_pcr_tb;
     result = process_event(item.stored_words(POS), item.stored_words(NEG), item.stored_words(CLU), cfg, NEG_LANES);
   endfunction
 
+  // A directed case against the photon words it was built to give: legs and
+  // TRUNCATED flag of each word, from the design (source "seen") or the model
+  function automatic void check_stated(pcr_event item, string name, string source, logic [63:0] words [$]);
+    if (words.size() != item.stated_pos.size()) begin
+      fail($sformatf("%s: %s %0d photon words, the case gives %0d", name, source, words.size(), item.stated_pos.size()));
+      return;
+    end
+    foreach (words[index])
+      if (words[index][13:9] !== 5'(item.stated_pos[index]) || words[index][8:4] !== 5'(item.stated_neg[index]) ||
+          words[index][0] !== item.stated_flags[index]) begin
+        fail($sformatf("%s: word %0d %s legs %0d/%0d TRUNCATED %b, the case gives legs %0d/%0d TRUNCATED %0d", name,
+                       index, source, words[index][13:9], words[index][8:4], words[index][0], item.stated_pos[index],
+                       item.stated_neg[index], item.stated_flags[index]));
+        return;
+      end
+  endfunction
+
   function automatic void check_event(pcr_event item, int eoe_edge);
     config_t     early_config;
     config_t     late_config;
@@ -350,6 +373,11 @@ module bowhead_pcr_tb;
                edge_count, name, item.close_edge, item.start_low, item.start_high, item.stored_cycles, item.dropped,
                seen_words.size());
 
+    foreach (seen_words[index])
+      checked_truncated += (seen_words[index][0] === 1'b1);
+    if (item.photons_stated && item.dropped)
+      fail($sformatf("bench: %s is a directed case and was dropped", name));
+
     // Dropped events close with a lone eoe
     if (item.dropped) begin
       expected_totals[COUNT_DROPPED]++;
@@ -367,6 +395,10 @@ module bowhead_pcr_tb;
       if (same_words(other.photons, seen_words))
         result = other;
     end
+    if (item.photons_stated) begin
+      check_stated(item, name, "seen", seen_words);
+      check_stated(item, name, "model gives", result.photons);
+    end
     if (!same_words(result.photons, seen_words)) begin
       fail($sformatf("%s: expected %0d photon words, seen %0d (%s)", name, result.photons.size(), seen_words.size(),
                      config_text(early_config)));
@@ -438,18 +470,27 @@ module bowhead_pcr_tb;
       expect_overrun = 1'b0;
       outputs_undefined = 1'b0;
       core_judging = 1'b1;
+      awaiting_first = 1'b1;
     end
     if (rst_n && core_reset_edge >= 0 && edge_count > core_reset_edge + reset_settle()) begin
       core_reset_edge = -1;
       core_release_edge = edge_count;
     end
 
+    // Bits 3:1 of every photon word are zero, also on the edges after a
+    // core reset on which a word can still leave
+    if (core_judging && !outputs_undefined && photon_valid === 1'b1 && photon_data[3:1] !== 3'b000)
+      fail($sformatf("photon_data %016h: bits 3:1 not zero", photon_data));
+
     if (core_judging && !outputs_undefined && !(core_reset_edge >= 0 && edge_count < core_reset_edge + reset_settle())) begin
       if (photon_valid !== 1'b1 && photon_data !== 64'h0)
         fail($sformatf("photon_data %016h while photon_valid is low", photon_data));
       if (photon_valid === 1'b1) begin
         seen_words.push_back(photon_data);
         seen_edges.push_back(edge_count);
+        if (awaiting_first && (photon_data[0] === 1'b0 || photon_data[0] === 1'b1))
+          first_after_reset[photon_data[0]]++;
+        awaiting_first = 1'b0;
       end
       if (photon_valid === 1'b1 || photon_eoe === 1'b1) begin
         if (!rst_n || edge_count <= core_release_edge + RESET_QUIET)
@@ -1781,6 +1822,158 @@ module bowhead_pcr_tb;
     expect_drop(item, 1'b1);
     wait_idle();
     check_registers();
+
+    // Track slots freed by a drop, held far ahead of the event being read,
+    // and freed by a read while a later holder waits, on each track stream
+    slot_freed_by_drop(POS);
+    slot_freed_by_drop(NEG);
+    tracks_far_ahead(POS);
+    tracks_far_ahead(NEG);
+    tracks_ahead_of_two_stalls(POS);
+    tracks_ahead_of_two_stalls(NEG);
+  endtask
+
+  // Event 2 takes its slot on the stream that runs ahead and is then dropped
+  // by its cluster, which finds half 0 still held by event 0. Event 2 closes
+  // late on the other track stream, so its empty cycle comes about 70 edges
+  // after event 10 has taken the same slot on the stream ahead.
+  task automatic slot_freed_by_drop(int ahead);
+    pcr_event item;
+    config_t  cfg;
+    int       behind;
+    int       base;
+    int       offset;
+    behind = (ahead == POS) ? NEG : POS;
+    cfg = current_config();
+    core_reset(4);
+    wait_edges(RESET_QUIET);
+    base = edge_count + 30;
+    for (int number = 0; number <= SLOTS + 2; number++) begin
+      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, 2, 2, 1, 1);
+      offset = 16 * (number - 3);
+      case (number)
+        0, 1: begin
+          for (int stream = 0; stream < STREAMS; stream++)
+            item.place_tail(stream, base + 3 * number, 1);
+        end
+        2: begin
+          item.label = {item.label, " dropped by its cluster after taking its slot"};
+          item.place_tail(ahead, base + 7, 1);
+          item.place_tail(CLU, base + 10, 1);
+          item.place_tail(behind, base + 100, 1);
+        end
+        default: begin
+          item.place_tail(ahead, base + 20 + 2 * (number - 3), 1);
+          item.place_tail(behind, base + 120 + offset, 1);
+          item.place_tail(CLU, base + 120 + offset, 1);
+        end
+      endcase
+      if (number == SLOTS + 2) begin
+        item.label = {item.label, " takes the slot of dropped event 2"};
+        item.freed_by_drop = 1'b1;
+      end
+      schedule(item);
+      expect_drop(item, number == 2);
+    end
+    wait_idle();
+    check_registers();
+  endtask
+
+  // Both track streams run 29 events ahead of a cluster stream stalled at
+  // event 1, the lead stream 3 edges ahead of the other in each event.
+  // Events 2 to 8 take their slots and events 9 to 30 find them held, which
+  // must free none of the slots held by events 1 to 8.
+  task automatic tracks_far_ahead(int lead);
+    pcr_event item;
+    config_t  cfg;
+    int       other;
+    int       base;
+    int       stall;
+    other = (lead == POS) ? NEG : POS;
+    cfg = current_config();
+    core_reset(4);
+    wait_edges(RESET_QUIET);
+    base = edge_count + 30;
+    stall = base + 200;
+    for (int number = 0; number <= 30; number++) begin
+      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, 2, 2, 1, (number <= SLOTS) ? 1 : 0);
+      if (number < 2) begin
+        item.place_tail(lead, base + 3 * number, 1);
+        item.place_tail(other, base + 3 * number, 1);
+        item.place_tail(CLU, (number == 0) ? base : stall, 1);
+      end else begin
+        item.place_tail(lead, base + 3 * number + 4, 1);
+        item.place_tail(other, base + 3 * number + 7, 1);
+        item.place_tail(CLU, stall + 14 * (number - 1), 1);
+      end
+      if (number > SLOTS)
+        item.label = {item.label, " finds its slots held"};
+      schedule(item);
+      expect_drop(item, number > SLOTS);
+    end
+    wait_idle();
+    check_registers();
+  endtask
+
+  // Event 2 waits for its cluster until the first stall ends, and event 8
+  // until the second. Events 10 to 17 find their slots held on the stream
+  // ahead. Event 18 takes slot 2 there once event 2 is read, and only then
+  // does event 16 find its slot held by event 8 on the other track stream,
+  // which must not free slot 2. Event 26 finds slot 2 held by event 18.
+  task automatic tracks_ahead_of_two_stalls(int ahead);
+    pcr_event item;
+    config_t  cfg;
+    int       behind;
+    int       base;
+    int       first_stall;
+    int       second_stall;
+    behind = (ahead == POS) ? NEG : POS;
+    cfg = current_config();
+    core_reset(4);
+    wait_edges(RESET_QUIET);
+    base = edge_count + 30;
+    first_stall = base + 100;
+    second_stall = base + 400;
+    for (int number = 0; number <= 26; number++) begin
+      item = conversion_event(stimulus, $sformatf("%0d", number), cfg, 2, 2, 1,
+                              (number < 10 || number == 18) ? 1 : 0);
+
+      // Stream ahead
+      if (number < 2)
+        item.place_tail(ahead, base + 3 * number, 1);
+      else if (number < 18)
+        item.place_tail(ahead, base + 3 * number + 4, 1);
+      else if (number < 26)
+        item.place_tail(ahead, base + 106 + 2 * (number - 18), 1);
+      else
+        item.place_tail(ahead, base + 140, 1);
+
+      // Stream behind
+      if (number < 2)
+        item.place_tail(behind, base + 3 * number, 1);
+      else if (number < 16)
+        item.place_tail(behind, base + 3 * number + 7, 1);
+      else
+        item.place_tail(behind, base + 125 + 3 * (number - 16), 1);
+
+      // Clusters
+      if (number < 2)
+        item.place_tail(CLU, base + 3 * number, 1);
+      else if (number < 8)
+        item.place_tail(CLU, first_stall + 14 * (number - 2), 1);
+      else
+        item.place_tail(CLU, second_stall + 14 * (number - 8), 1);
+
+      // Event 10 never took slot 2, so event 18 may
+      if (number == 18) begin
+        item.label = {item.label, " takes slot 2 after event 2 is read"};
+        item.freed_by_drop = 1'b1;
+      end
+      schedule(item);
+      expect_drop(item, number >= 10 && number != 18);
+    end
+    wait_idle();
+    check_registers();
   endtask
 
   // ==========================================================================
@@ -1858,6 +2051,28 @@ module bowhead_pcr_tb;
     check_registers();
     items.delete();
 
+    // Every pair unit at the opening cuts and the radius bounds, with dc 0
+    // and with dc -16383, whose low 14 bits make a radius of 1024. Radius
+    // 2080 is the lowest above 2048 that a phi difference of 64 or less
+    // gives.
+    for (int unit = 0; unit < PAIR_UNITS; unit++) begin
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dc 0", unit), unit, 4, 0));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dc -16383", unit), unit, 4, -16383));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dcot +64", unit), unit, 40, 60, 64));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dcot +65", unit), unit, 40, 60, 65));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dcot -64", unit), unit, 40, 60, -64));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dcot -65", unit), unit, 40, 60, -65));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dphi 64", unit), unit, 64, 100));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d dphi 65", unit), unit, 65, 100));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d radius 15", unit), unit, 1, 17));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d radius 16", unit), unit, 1, 16));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d radius 2048", unit), unit, 8, 1));
+      items.push_back(unit_pair_event(stimulus, $sformatf("unit %0d radius 2080", unit), unit, 57, 7));
+    end
+    send_compact(items, 14, 1'b0);
+    wait_idle(6000);
+    items.delete();
+
     // Radius window on exact radii
     cfg = default_config();
     cfg.radius_min = 100;
@@ -2152,6 +2367,160 @@ module bowhead_pcr_tb;
     items.push_back(make_event("stale clusters, none stored", pos[1:1], neg[1:1], clusters));
     send_compact(items, 14, 1'b1);
     check_registers();
+    items.delete();
+
+    // Entry counts in both halves. After 16 matching clusters in each half,
+    // 0 to 15 clusters that do not match leave stale matches behind them,
+    // and then 1 to 16 clusters end on the only match.
+    clusters.delete();
+    for (int index = 0; index < MAX_CLUSTERS; index++)
+      clusters.push_back(cluster_word(2000 - index, 2505, 0));
+    repeat (HALVES)
+      items.push_back(make_event("count filler", pos[0:0], neg[0:0], clusters));
+    for (int count = 0; count < MAX_CLUSTERS; count++) begin
+      clusters.delete();
+      for (int index = 0; index < count; index++)
+        clusters.push_back(cluster_word(2000 - index, 100, 0));
+      repeat (HALVES)
+        items.push_back(make_event($sformatf("%0d stored, stale match behind", count), pos[0:0], neg[0:0], clusters));
+    end
+    for (int count = 1; count <= MAX_CLUSTERS; count++) begin
+      clusters.delete();
+      for (int index = 0; index < count - 1; index++)
+        clusters.push_back(cluster_word(2000 - index, 100, 0));
+      clusters.push_back(cluster_word(1900, 2505, 0));
+      repeat (HALVES)
+        items.push_back(make_event($sformatf("%0d stored, last one matches", count), pos[0:0], neg[0:0], clusters));
+    end
+    send_compact(items, 14, 1'b1);
+    check_registers();
+
+    // TRUNCATED flag, default windows. Each case states its photon words
+    // (legs and flag), checked on the port and in the model.
+    select_flags();
+    check_registers();
+  endtask
+
+  typedef pcr_event event_queue_t [$];
+
+  // TRUNCATED flag cases of the select test, in four parts
+  function automatic event_queue_t select_flag_cases(int part);
+    pcr_event items [$];
+    pcr_event item;
+    int       pos_regions [$];
+    int       neg_regions [$];
+    int       band;
+    case (part)
+
+      // Every pair unit as the candidate, alone (flag 0) and with each pair
+      // unit of higher matrix index passing too (flag 1)
+      0: begin
+        for (int first = 0; first < PAIR_UNITS; first++)
+          for (int second = first; second < PAIR_UNITS; second++) begin
+            pos_regions = '{NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR};
+            neg_regions.delete();
+            repeat (NEG_LANES)
+              neg_regions.push_back(NO_PAIR);
+            pos_regions[first % 4] = 0;
+            neg_regions[first / 4] = 0;
+            if (second != first) begin
+              band = (first % 4 == second % 4 || first / 4 == second / 4) ? 0 : 1;
+              pos_regions[second % 4] = band;
+              neg_regions[second / 4] = band;
+            end
+            item = region_event((second == first) ? $sformatf("flag, pair unit %0d alone", first)
+                                                  : $sformatf("flag, pair unit %0d with %0d", first, second),
+                                pos_regions, neg_regions, '{0});
+            item.expect_photon(first % 4, first / 4, second != first);
+            items.push_back(item);
+          end
+      end
+
+      // One event, four cycles: two passing pairs, one, two (the lower index
+      // in the other lane group), one: flags 1, 0, 1, 0. Then a cycle with
+      // two passing pairs whose candidate is refused, and a cycle with one
+      // passing pair that is accepted: flag 0. Refused for a used leg, for a
+      // claimed cluster (the claimed cluster's band at level 1), and for no
+      // matching cluster, accepted in the next cycle or three cycles later.
+      1: begin
+        item = region_event("flag, mixed", '{1, 2, NO_PAIR, 1, NO_PAIR, 3, 4, 5}, '{1, 4, 3, NO_PAIR, 2, 5},
+                            '{1, 2, 3, 4, 5});
+        item.expect_photon(0, 0, 1'b1);
+        item.expect_photon(1, 4, 1'b0);
+        item.expect_photon(6, 1, 1'b1);
+        item.expect_photon(7, 5, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, refused for a used leg", '{1, 2, 3, NO_PAIR},
+                            '{1, NO_PAIR, NO_PAIR, 1, 2, NO_PAIR, 3, NO_PAIR, NO_PAIR}, '{1, 1, 3});
+        item.expect_photon(0, 0, 1'b0);
+        item.expect_photon(2, 6, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, refused for a claimed cluster", '{1, region(1, 1), 3, 2},
+                            '{1, NO_PAIR, NO_PAIR, region(1, 1), NO_PAIR, 2, NO_PAIR, 3, NO_PAIR}, '{1, 3});
+        item.expect_photon(0, 0, 1'b0);
+        item.expect_photon(2, 7, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, refused for no cluster", '{1, 1, 2, NO_PAIR},
+                            '{1, NO_PAIR, NO_PAIR, NO_PAIR, 2, NO_PAIR}, '{2});
+        item.expect_photon(2, 4, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, refused for no cluster, accepted three cycles later", '{1, 1, 2, NO_PAIR},
+                            '{1, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, NO_PAIR, 2,
+                              NO_PAIR}, '{2});
+        item.expect_photon(2, 10, 1'b0);
+        items.push_back(item);
+      end
+
+      // Events back to back: one passing pair after an event that ends on a
+      // flagged photon, and after one that ends on a refused candidate of
+      // two passing pairs; two passing pairs after an unflagged photon
+      2: begin
+        items.push_back(two_flag_event("flag, ends on flag 1", 1'b0));
+        item = region_event("flag, one pair after flag 1", '{1}, '{1}, '{1});
+        item.expect_photon(0, 0, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, ends on a refused candidate of two pairs", '{1, 2, 2, NO_PAIR},
+                            '{1, NO_PAIR, NO_PAIR, 2, NO_PAIR, NO_PAIR}, '{1});
+        item.expect_photon(0, 0, 1'b0);
+        items.push_back(item);
+        item = region_event("flag, one pair after a refused candidate", '{3}, '{3}, '{3});
+        item.expect_photon(0, 0, 1'b0);
+        items.push_back(item);
+        items.push_back(two_flag_event("flag, ends on flag 0", 1'b1));
+        item = region_event("flag, two pairs after flag 0", '{1, 1}, '{1}, '{1});
+        item.expect_photon(0, 0, 1'b1);
+        items.push_back(item);
+      end
+
+      // Masked lanes, from a core reset: 8 events after an event whose 12
+      // pairs all pass, one real pair in the same slot, beside stale tracks
+      // that would pass
+      default: begin
+        item = region_event("flag, slot filler", '{1, 1, 1, 1}, '{1, 1, 1}, '{1});
+        item.expect_photon(0, 0, 1'b1);
+        items.push_back(item);
+        for (int number = 1; number < SLOTS; number++)
+          items.push_back(conversion_event(stimulus, $sformatf("%0d", number), default_config(), 1, 1, 1, 0));
+        item = region_event("flag, one pair beside stale lanes", '{1}, '{1}, '{1});
+        item.expect_photon(0, 0, 1'b0);
+        items.push_back(item);
+      end
+    endcase
+    return items;
+  endfunction
+
+  task automatic select_flags();
+    pcr_event items [$];
+    if (!same_config(current_config(), default_config()))
+      fail("bench: the flag cases need the default configuration");
+    for (int part = 0; part < 4; part++) begin
+      if (part == 3) begin
+        core_reset(4);
+        wait_edges(RESET_QUIET);
+      end
+      items = select_flag_cases(part);
+      send_compact(items, (part == 2) ? 1 : 14, 1'b1);
+    end
   endtask
 
   // ==========================================================================
@@ -2365,6 +2734,45 @@ module bowhead_pcr_tb;
     write_check(12'h02D, 32'h0000_0077, 4'hF, 1, 4);
     read_check(12'h02C, 1'b1, 1);
 
+    // Byte strobes on every register, each kept byte all zeros, then all ones
+    for (int address = 'h010; address <= 'h02C; address += 4) begin
+      write_check(address[11:0], 32'h0000_0000);
+      write_check(address[11:0], 32'hFFFF_FFFF, 4'b0010);
+      read_check(address[11:0]);
+      write_check(address[11:0], 32'h0000_0000, 4'b0001);
+      read_check(address[11:0]);
+      write_check(address[11:0], 32'hFFFF_FFFF, 4'b0001);
+      read_check(address[11:0]);
+      write_check(address[11:0], 32'h0000_0000, 4'b0010);
+      read_check(address[11:0]);
+      write_check(address[11:0], 32'hFFFF_FFFF, 4'b0001);
+      read_check(address[11:0]);
+      write_check(address[11:0], 32'hFFFF_FFFF, 4'b0000);
+      read_check(address[11:0]);
+    end
+
+    // Every word address one bit away from a configuration register
+    for (int word = REG_DPHI_MAX; word <= REG_ET_FRAC_HI; word++) begin
+      write_check(12'(4 * word), 32'h0000_0A5A);
+      for (int flip = 0; flip < 10; flip++) begin
+        write_check(12'(4 * (word ^ (1 << flip))), 32'h0000_05A5);
+        read_check(12'(4 * word));
+        read_check(12'(4 * (word ^ (1 << flip))));
+      end
+    end
+
+    // A register's address and new data on the write channel with both
+    // valids low change nothing
+    for (int address = 'h010; address <= 'h02C; address += 4) begin
+      write_check(address[11:0], 32'h0000_0A5A);
+      @(negedge clk);
+      s_axi_awaddr <= address[11:0];
+      s_axi_wdata <= 32'h0000_05A5;
+      s_axi_wstrb <= 4'hF;
+      wait_edges(6);
+      read_check(address[11:0]);
+    end
+
     // Read-only and unmapped addresses
     write_check(12'h000, 32'h1234_5678);
     read_check(12'h000);
@@ -2603,6 +3011,35 @@ module bowhead_pcr_tb;
     end
   endtask
 
+  // TRUNCATED flag across a core reset, with axi_rst_n too if both is set.
+  // The event before ends on a photon with flag !first_flag, and rst_n is
+  // first sampled low offset edges after its last input word, so that it is
+  // cut at each stage or completes. The first event after the reset starts
+  // on a photon with flag first_flag.
+  task automatic flag_across_reset(int offset, bit first_flag, bit both);
+    pcr_event ending;
+    pcr_event opening;
+    int       close;
+    if (!same_config(current_config(), default_config()))
+      fail("bench: the flag cases need the default configuration");
+    ending = two_flag_event($sformatf("ends on flag %0d, rst_n low at +%0d", !first_flag, offset), first_flag, 1);
+    close = edge_count + 30;
+    for (int stream = 0; stream < STREAMS; stream++)
+      ending.place_tail(stream, close, 1);
+    schedule(ending);
+    opening = two_flag_event($sformatf("first after rst_n at +%0d, flag %0d first", offset, first_flag), first_flag, 5);
+    wait_until(close + offset - 2);
+    fork
+      begin
+        core_reset(4);
+        schedule_first_allowed(opening);
+      end
+      if (both)
+        axi_reset(4);
+    join
+    wait_idle();
+  endtask
+
   task automatic run_reset();
     pcr_event    item;
     pcr_event    again;
@@ -2678,6 +3115,16 @@ module bowhead_pcr_tb;
     axi_reset_across_reads(-6, 8);
     check_registers();
 
+    // TRUNCATED flag across core resets, every fourth with axi_rst_n too.
+    // Up to offset 17 the reset discards the event before it (from 15 its
+    // last word falls on the edges after the reset that the bench does not
+    // judge), and from 18 that event closes before the reset.
+    phase("flag across core resets");
+    for (int offset = 0; offset <= 20; offset++)
+      for (int first_flag = 0; first_flag < 2; first_flag++)
+        flag_across_reset(offset, first_flag[0], offset % 4 == 2);
+    check_registers();
+
     // Test mode with scan_en low: both resets come straight from their pins,
     // so each acts on the first edge that samples it low and ends on the
     // first edge that samples it high
@@ -2694,6 +3141,9 @@ module bowhead_pcr_tb;
     check_registers();
     core_reset_across_reads(12'h100, -3, 2);
     axi_reset_across_reads(-4, 4);
+    for (int index = 0; index < 4; index++)
+      flag_across_reset((index < 2) ? 8 : 18, index[0], index == 1 || index == 2);
+    check_registers();
     fork
       write_check(12'h018, 32'd45, 4'hF, 0, 6);
       begin
diff --git a/tb/pcr_bench_pkg.sv b/tb/pcr_bench_pkg.sv
index 85924aa..cf1d526 100644
--- a/tb/pcr_bench_pkg.sv
+++ b/tb/pcr_bench_pkg.sv
@@ -304,6 +304,11 @@ package pcr_bench_pkg;
     bit          ambiguous;
     string       problem = "";
 
+    // Set by a case whose first item takes a slot or half that the other
+    // reading keeps for a dropped event until its empty cycle. A dropped
+    // event holds nothing from the edge after its drop.
+    bit          freed_by_drop = 0;
+
     bit          mode_dropped [2];
     int          mode_drop_edge [2];
     int          mode_start [2];
@@ -313,6 +318,20 @@ package pcr_bench_pkg;
     // Observation
     int          output_edge = -1;
 
+    // Photon words that a directed case is built to give, in output order,
+    // stated apart from the model: legs and TRUNCATED flag of each
+    bit          photons_stated = 0;
+    int          stated_pos [$];
+    int          stated_neg [$];
+    bit          stated_flags [$];
+
+    function void expect_photon(int pos_index, int neg_index, bit truncated);
+      photons_stated = 1;
+      stated_pos.push_back(pos_index);
+      stated_neg.push_back(neg_index);
+      stated_flags.push_back(truncated);
+    endfunction
+
     function word_queue_t words(int stream);
       case (stream)
         POS     : return pos_words;
@@ -631,7 +650,7 @@ package pcr_bench_pkg;
         item.ambiguous = 1;
         item.problem = "drop depends on whether a dropped event takes a sequencer cycle";
       end
-      if (disagree[number]) begin
+      if (disagree[number] && !item.freed_by_drop) begin
         item.ambiguous = 1;
         item.problem = "drop depends on whether a dropped event holds its half and slots";
       end
@@ -863,6 +882,26 @@ package pcr_bench_pkg;
     return item;
   endfunction
 
+  // The same pair on pair unit `unit`, behind tracks that are 1000 or more
+  // away in phi from every other track of the event
+  function automatic pcr_event unit_pair_event(random_source source, string label, int unit, int dphi, int dc,
+                                               int dcot = 0);
+    /*verilator no_inline_task*/
+    pcr_event    item;
+    logic [63:0] pos_filler;
+    logic [63:0] neg_filler;
+    item = pair_event(source, label, dphi, dc, dcot);
+    pos_filler = item.pos_words[0];
+    neg_filler = item.neg_words[0];
+    pos_filler[49:38] = pos_filler[49:38] + 12'd2048;
+    neg_filler[49:38] = neg_filler[49:38] + 12'd1024;
+    repeat (unit % 4)
+      item.pos_words.push_front(pos_filler);
+    repeat (unit / 4)
+      item.neg_words.push_front(neg_filler);
+    return item;
+  endfunction
+
   // Finds a phi and curvature difference that give exactly the radius
   function automatic bit find_radius(int target, int dphi_limit, output int dphi, output int dc);
     /*verilator no_inline_task*/
@@ -916,11 +955,87 @@ package pcr_bench_pkg;
     endcase
   endfunction
 
+  // ==========================================================================
+  // TRUNCATED flag cases
+  // ==========================================================================
+
+  // Tracks in regions, for the default windows. A region is a phi band (0 to
+  // 23) and a curvature level (0 to 3). A positive and a negative track pass
+  // together exactly when they share band and level: other bands are 140 or
+  // more apart in phi, and a higher level on the positive side puts the
+  // radius under 16. A region's cluster matches every pair of its band.
+  // NO_PAIR holds tracks that pass with no track.
+  localparam int NO_PAIR = -1;
+
+  function automatic int region(int band, int level = 0);
+    /*verilator no_inline_task*/
+    return band + 32 * level;
+  endfunction
+
+  // offset (0 to 2) moves a positive track in phi within its region
+  function automatic logic [63:0] region_track(int where, bit positive, int offset = 0);
+    /*verilator no_inline_task*/
+    int phi;
+    int curv;
+    if (where < 0)
+      return track_word(1000, positive ? 3820 : 3950, 0, positive ? 30 : 0);
+    phi = 200 + 150 * (where % 32) + (positive ? 10 + offset : 0);
+    curv = 1000 * (where / 32) + (positive ? 30 : 0);
+    return track_word(1000, phi, 0, curv);
+  endfunction
+
+  function automatic logic [63:0] region_cluster(int where, int et = 2000);
+    /*verilator no_inline_task*/
+    return cluster_word(et, 200 + 150 * (where % 32) + 5, 0);
+  endfunction
+
+  // Event from the region of each track and of each cluster. Positive tracks
+  // of one region get offsets 0, 1, 2, and clusters decreasing ET.
+  function automatic pcr_event region_event(string label, int pos_regions [$], int neg_regions [$],
+                                            int cluster_regions [$]);
+    /*verilator no_inline_task*/
+    logic [63:0] pos [$];
+    logic [63:0] neg [$];
+    logic [63:0] clusters [$];
+    int          earlier;
+    foreach (pos_regions[index]) begin
+      earlier = 0;
+      for (int other = 0; other < index; other++)
+        earlier += (pos_regions[other] == pos_regions[index]);
+      pos.push_back(region_track(pos_regions[index], 1'b1, earlier % 3));
+    end
+    foreach (neg_regions[index])
+      neg.push_back(region_track(neg_regions[index], 1'b0));
+    foreach (cluster_regions[index])
+      clusters.push_back(region_cluster(cluster_regions[index], 2000 - index));
+    return make_event(label, pos, neg, clusters);
+  endfunction
+
+  // Two cycles, two accepted photons: the first with flag first_flag, the
+  // second with the other flag. Regions in bands band and band + 1.
+  function automatic pcr_event two_flag_event(string label, bit first_flag, int band = 1);
+    pcr_event item;
+    if (first_flag) begin
+      // Cycle 0: (0, 0) and (1, 0) pass. Cycle 1: (2, 3) alone.
+      item = region_event(label, '{band, band, band + 1, NO_PAIR}, '{band, NO_PAIR, NO_PAIR, band + 1, NO_PAIR, NO_PAIR},
+                          '{band, band + 1});
+      item.expect_photon(0, 0, 1'b1);
+      item.expect_photon(2, 3, 1'b0);
+    end else begin
+      // Cycle 0: (0, 0) alone. Cycle 1: (1, 3) and (2, 3) pass.
+      item = region_event(label, '{band, band + 1, band + 1, NO_PAIR},
+                          '{band, NO_PAIR, NO_PAIR, band + 1, NO_PAIR, NO_PAIR}, '{band, band + 1});
+      item.expect_photon(0, 0, 1'b0);
+      item.expect_photon(1, 3, 1'b1);
+    end
+    return item;
+  endfunction
+
   // Printing and comparing words
   function automatic string word_text(logic [63:0] word);
     /*verilator no_inline_task*/
-    return $sformatf("%016h (et %0d phi %0d cot %0d rho %0d legs %0d/%0d)", word, word[63:50], word[49:38],
-                     $signed(word[37:26]), word[25:14], word[13:9], word[8:4]);
+    return $sformatf("%016h (et %0d phi %0d cot %0d rho %0d legs %0d/%0d flag %0d)", word, word[63:50], word[49:38],
+                     $signed(word[37:26]), word[25:14], word[13:9], word[8:4], word[0]);
   endfunction
 
   function automatic bit same_words(logic [63:0] a [$], logic [63:0] b [$]);
