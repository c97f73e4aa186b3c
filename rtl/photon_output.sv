// ==========================================================================
// photon_output.sv : output hold register and east-edge photon port
// ==========================================================================

module photon_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        result_valid,
  input  logic        result_last,
  input  logic        result_accept,
  input  logic [63:0] result_word,
  output logic        photon_valid,
  output logic        photon_eoe,
  output logic [63:0] photon_data,
  output logic        word_sent,
  output logic        event_closed
);

  // Hold register, holding a word, an event's end, or both
  logic        hold_word_valid;
  logic        hold_end;
  logic [63:0] hold_word;
  logic        accepted;
  logic        ended;
  logic        send;
  logic        hold_free;

  assign accepted  = result_valid && result_accept;
  assign ended     = result_valid && result_last;
  assign send      = hold_end || (hold_word_valid && accepted);
  assign hold_free = send || !hold_word_valid;

  assign word_sent    = send && hold_word_valid;
  assign event_closed = hold_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_word_valid <= 1'b0;
      hold_end        <= 1'b0;
    end else if (hold_free) begin
      hold_word_valid <= accepted;
      hold_end        <= ended;
    end else begin
      hold_end <= ended;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_free && accepted)
      hold_word <= result_word;
  end

  // East-edge register, data forced to zero without a word
  always_ff @(posedge clk) begin
    if (reset) begin
      photon_valid <= 1'b0;
      photon_eoe   <= 1'b0;
      photon_data  <= '0;
    end else begin
      photon_valid <= word_sent;
      photon_eoe   <= event_closed;
      photon_data  <= word_sent ? hold_word : 64'd0;
    end
  end

endmodule
