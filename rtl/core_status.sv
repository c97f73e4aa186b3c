// ==========================================================================
// core_status.sv : event counters and core status bits
// ==========================================================================

module core_status (
  input  logic        clk,
  input  logic        reset,

  // Clear from the register port
  input  logic        clear_request,
  input  logic        axi_phase,

  // Increments
  input  logic        event_closed,
  input  logic        word_sent,
  input  logic        candidate,
  input  logic [4:0]  truncated,
  input  logic        pos_overflow,
  input  logic        neg_overflow,
  input  logic        cluster_overflow,
  input  logic        dropped,
  input  logic        overrun_set,

  // Busy
  input  logic [2:0]  stream_open,
  input  logic [4:0]  pos_event,
  input  logic [4:0]  neg_event,
  input  logic [4:0]  cluster_event,

  output logic [31:0] event_count,
  output logic [31:0] photon_count,
  output logic [31:0] candidate_count,
  output logic [31:0] truncated_count,
  output logic [31:0] track_overflow_count,
  output logic [31:0] cluster_overflow_count,
  output logic [31:0] dropped_count,
  output logic        overrun,
  output logic        busy
);

  // The request lasts a whole axi_clk cycle. It is applied only on the clk
  // edge that is also an axi_clk edge, the write handshake edge, so that a
  // read handshake on that edge still returns the counts before the clear.
  logic phase_sample;
  logic clear;

  always_ff @(posedge clk) begin
    phase_sample <= axi_phase;
  end

  assign clear = clear_request && (axi_phase == phase_sample);

  // Increments are registered once, so that no counter carry chain hangs on
  // the logic that raises them. The clear leaves this register alone, so
  // that a clear loses the increments of exactly one edge.
  logic       event_closed_step;
  logic       word_sent_step;
  logic       candidate_step;
  logic [4:0] truncated_step;
  logic [1:0] track_overflow_step;
  logic       cluster_overflow_step;
  logic       dropped_step;
  logic       overrun_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_closed_step     <= 1'b0;
      word_sent_step        <= 1'b0;
      candidate_step        <= 1'b0;
      truncated_step        <= '0;
      track_overflow_step   <= '0;
      cluster_overflow_step <= 1'b0;
      dropped_step          <= 1'b0;
      overrun_step          <= 1'b0;
    end else begin
      event_closed_step     <= event_closed;
      word_sent_step        <= word_sent;
      candidate_step        <= candidate;
      truncated_step        <= truncated;
      track_overflow_step   <= 2'(pos_overflow) + 2'(neg_overflow);
      cluster_overflow_step <= cluster_overflow;
      dropped_step          <= dropped;
      overrun_step          <= overrun_set;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      event_count            <= '0;
      photon_count           <= '0;
      candidate_count        <= '0;
      truncated_count        <= '0;
      track_overflow_count   <= '0;
      cluster_overflow_count <= '0;
      dropped_count          <= '0;
      overrun                <= 1'b0;
    end else begin
      event_count            <= event_count + 32'(event_closed_step);
      photon_count           <= photon_count + 32'(word_sent_step);
      candidate_count        <= candidate_count + 32'(candidate_step);
      truncated_count        <= truncated_count + 32'(truncated_step);
      track_overflow_count   <= track_overflow_count + 32'(track_overflow_step);
      cluster_overflow_count <= cluster_overflow_count + 32'(cluster_overflow_step);
      dropped_count          <= dropped_count + 32'(dropped_step);
      overrun                <= overrun || overrun_step;
    end
  end

  // Events started on a stream and not yet closed at the output
  logic [4:0] output_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_event <= '0;
      busy         <= 1'b0;
    end else begin
      if (event_closed)
        output_event <= output_event + 5'd1;
      busy <= (stream_open != 3'd0) || (pos_event != output_event)
              || (neg_event != output_event) || (cluster_event != output_event);
    end
  end

endmodule
