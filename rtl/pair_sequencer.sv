// ==========================================================================
// pair_sequencer.sv : event start, drop table and matrix read walk
// ==========================================================================

module pair_sequencer #(
  parameter int NEG_LANES      = 4,
  parameter int NEG_SLOT_WORDS = 8,
  parameter int SLOTS          = 16
) (
  input  logic                 clk,
  input  logic                 reset,

  // Stream state
  input  logic [4:0]           pos_event,
  input  logic [4:0]           neg_event,
  input  logic [4:0]           cluster_event,
  input  logic                 pos_closing,
  input  logic                 neg_closing,
  input  logic                 cluster_closing,
  input  logic                 pos_fail,
  input  logic                 neg_fail,
  input  logic                 cluster_fail,
  input  logic [5:0]           pos_count,
  input  logic [5:0]           neg_count,
  output logic [4:0]           read_event,
  output logic                 read_done,
  output logic                 pos_dropped,
  output logic                 neg_dropped,
  output logic                 cluster_dropped,

  // Bank reads
  output logic                 pos_read_enable,
  output logic [6:0]           pos_read_address,
  output logic                 neg_read_enable,
  output logic [6:0]           neg_read_address,

  // Cycle token on the bank read edge and one edge later
  output logic                 start,
  output logic                 bank_pos_load,
  output logic                 token_valid,
  output logic                 token_first,
  output logic                 token_last,
  output logic                 token_half,
  output logic                 token_pos_load,
  output logic [3:0]           token_pos_mask,
  output logic [NEG_LANES-1:0] token_neg_mask,
  output logic [4:0]           token_pos_base,
  output logic [4:0]           token_neg_base,

  // Status
  output logic                 dropped_start,
  output logic                 overrun
);

  localparam int POS_LANES      = 4;
  localparam int POS_SLOT_WORDS = 8;
  localparam int START_SPACING  = 12;
  localparam int SLOT_BITS      = $clog2(SLOTS);
  localparam int READ_BITS      = $clog2(NEG_SLOT_WORDS);

  // Drop table, one bit per event number
  logic [31:0] drop_table;
  logic        pos_same_neg;
  logic        pos_same_cluster;
  logic        neg_same_cluster;

  assign pos_same_neg     = pos_event == neg_event;
  assign pos_same_cluster = pos_event == cluster_event;
  assign neg_same_cluster = neg_event == cluster_event;

  // Another stream's failing first word drops the event in the same cycle
  assign pos_dropped = drop_table[pos_event] || pos_fail
                       || (neg_fail && pos_same_neg) || (cluster_fail && pos_same_cluster);
  assign neg_dropped = drop_table[neg_event] || neg_fail
                       || (pos_fail && pos_same_neg) || (cluster_fail && neg_same_cluster);
  assign cluster_dropped = drop_table[cluster_event] || cluster_fail
                           || (pos_fail && pos_same_cluster) || (neg_fail && neg_same_cluster);

  // Start rule
  logic       active;
  logic [3:0] spacing;
  logic       closed;

  assign closed = (pos_event != read_event) && (neg_event != read_event)
                  && (cluster_event != read_event);
  assign start  = closed && !active && (spacing == 4'd0) && !reset;

  // Walk state
  logic [5:0]           pos_total;
  logic [5:0]           neg_total;
  logic [2:0]           group;
  logic [4:0]           pos_base;
  logic [READ_BITS-1:0] read_index;
  logic [4:0]           neg_base;

  // Cycle issued on this edge
  logic                 issue;
  logic                 pairs;
  logic [5:0]           pos_limit;
  logic [5:0]           neg_limit;
  logic [2:0]           issue_group;
  logic [4:0]           issue_pos_base;
  logic [READ_BITS-1:0] issue_read;
  logic [4:0]           issue_neg_base;
  logic                 last_group;
  logic                 last_read;
  logic                 issue_last;
  logic                 issue_pos_load;
  logic [3:0]           pos_mask;
  logic [NEG_LANES-1:0] neg_mask;
  logic [SLOT_BITS-1:0] slot;

  assign issue          = start || active;
  assign pairs          = active || (!drop_table[read_event] && (pos_count != 6'd0) && (neg_count != 6'd0));
  assign pos_limit      = active ? pos_total : pos_count;
  assign neg_limit      = active ? neg_total : neg_count;
  assign issue_group    = active ? group : 3'd0;
  assign issue_pos_base = active ? pos_base : 5'd0;
  assign issue_read     = active ? read_index : '0;
  assign issue_neg_base = active ? neg_base : 5'd0;
  assign last_group     = 6'(issue_pos_base) + 6'(POS_LANES) >= pos_limit;
  assign last_read      = 6'(issue_neg_base) + 6'(NEG_LANES) >= neg_limit;
  assign issue_last     = !pairs || (last_group && last_read);
  assign issue_pos_load = issue && pairs && (issue_read == '0);
  assign slot           = read_event[SLOT_BITS-1:0];

  always_comb begin
    for (int lane = 0; lane < POS_LANES; lane++)
      pos_mask[lane] = pairs && (6'(issue_pos_base) + 6'(lane) < pos_limit);
    for (int lane = 0; lane < NEG_LANES; lane++)
      neg_mask[lane] = pairs && (6'(issue_neg_base) + 6'(lane) < neg_limit);
  end

  // Reads do not wait for the track counts, to keep the table lookup off the
  // macro pins. A read of an empty or dropped event's own slot is harmless.
  assign pos_read_enable  = issue && (issue_read == '0);
  assign pos_read_address = 7'(slot) * 7'(POS_SLOT_WORDS) + 7'(issue_group);
  assign neg_read_enable  = issue;
  assign neg_read_address = 7'(slot) * 7'(NEG_SLOT_WORDS) + 7'(issue_read);

  // Sequencer state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_event <= '0;
      active     <= 1'b0;
      spacing    <= '0;
      drop_table <= '0;
      group      <= '0;
      pos_base   <= '0;
      read_index <= '0;
      neg_base   <= '0;
    end else begin
      if (start)
        spacing <= 4'(START_SPACING - 1);
      else if (spacing != 4'd0)
        spacing <= spacing - 4'd1;

      if (pos_fail)
        drop_table[pos_event] <= 1'b1;
      if (neg_fail)
        drop_table[neg_event] <= 1'b1;
      if (cluster_fail)
        drop_table[cluster_event] <= 1'b1;
      if (start)
        drop_table[read_event] <= 1'b0;

      if (issue && issue_last) begin
        active     <= 1'b0;
        read_event <= read_event + 5'd1;
      end else if (issue) begin
        active <= 1'b1;
        if (last_read) begin
          group      <= issue_group + 3'd1;
          pos_base   <= issue_pos_base + 5'(POS_LANES);
          read_index <= '0;
          neg_base   <= '0;
        end else begin
          group      <= issue_group;
          pos_base   <= issue_pos_base;
          read_index <= issue_read + 1'b1;
          neg_base   <= issue_neg_base + 5'(NEG_LANES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pos_total <= pos_count;
      neg_total <= neg_count;
    end
  end

  // Token, registered beside the read address and once more by the banks
  logic                 issued_valid;
  logic                 issued_first;
  logic                 issued_last;
  logic                 issued_half;
  logic                 issued_pos_load;
  logic [3:0]           issued_pos_mask;
  logic [NEG_LANES-1:0] issued_neg_mask;
  logic [4:0]           issued_pos_base;
  logic [4:0]           issued_neg_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid    <= 1'b0;
      issued_first    <= 1'b0;
      issued_last     <= 1'b0;
      issued_pos_load <= 1'b0;
      token_valid     <= 1'b0;
      token_first     <= 1'b0;
      token_last      <= 1'b0;
      token_pos_load  <= 1'b0;
    end else begin
      issued_valid    <= issue;
      issued_first    <= start;
      issued_last     <= issue && issue_last;
      issued_pos_load <= issue_pos_load;
      token_valid     <= issued_valid;
      token_first     <= issued_first;
      token_last      <= issued_last;
      token_pos_load  <= issued_pos_load;
    end
  end

  always_ff @(posedge clk) begin
    issued_half     <= read_event[0];
    issued_pos_mask <= pos_mask;
    issued_neg_mask <= neg_mask;
    issued_pos_base <= issue_pos_base;
    issued_neg_base <= issue_neg_base;
    token_half      <= issued_half;
    token_pos_mask  <= issued_pos_mask;
    token_neg_mask  <= issued_neg_mask;
    token_pos_base  <= issued_pos_base;
    token_neg_base  <= issued_neg_base;
  end

  // Status
  logic pos_alias;
  logic neg_alias;
  logic cluster_alias;

  assign bank_pos_load = issued_pos_load;
  assign read_done     = issue && issue_last;
  assign dropped_start = start && drop_table[read_event];
  assign pos_alias     = pos_closing && (pos_event + 5'd1 == read_event);
  assign neg_alias     = neg_closing && (neg_event + 5'd1 == read_event);
  assign cluster_alias = cluster_closing && (cluster_event + 5'd1 == read_event);
  assign overrun       = pos_alias || neg_alias || cluster_alias;

endmodule
