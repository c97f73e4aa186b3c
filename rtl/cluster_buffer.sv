// ==========================================================================
// cluster_buffer.sv : double-buffered cluster store of two halves
// ==========================================================================

module cluster_buffer (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   input_hold,
  input  logic                   cluster_valid,
  input  logic                   cluster_eoe,
  // Shape bits are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            cluster_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   dropped,
  input  logic                   release_half,
  output logic [4:0]             event_number,
  output logic                   event_open,
  output logic                   closing,
  output logic                   half_fail,
  output logic [1:0][4:0]        half_count,
  output logic [1:0][15:0][13:0] entry_et,
  output logic [1:0][15:0][11:0] entry_phi,
  output logic [1:0][15:0][11:0] entry_cot,
  output logic                   overflow
);

  localparam int HALF_ENTRIES = 16;

  // Input register
  logic        input_valid;
  logic        input_eoe;
  logic [37:0] input_fields;

  always_ff @(posedge clk) begin
    if (reset || input_hold) begin
      input_valid <= 1'b0;
      input_eoe   <= 1'b0;
    end else begin
      input_valid <= cluster_valid;
      input_eoe   <= cluster_eoe;
    end
  end

  always_ff @(posedge clk) begin
    input_fields <= cluster_data[63:26];
  end

  // Half test against the events that have left the accept loop
  logic [4:0] released_event;
  logic [4:0] events_ahead;
  logic       first_word;
  logic       half;

  assign first_word   = (input_valid || input_eoe) && !event_open;
  assign events_ahead = event_number - released_event;
  assign half_fail    = first_word && (events_ahead >= 5'd2);
  assign half         = event_number[0];
  assign closing      = input_eoe;

  // Entry position
  logic [4:0] count_now;
  logic       store;

  assign count_now = first_word ? 5'd0 : half_count[half];
  assign store     = input_valid && !dropped && (count_now < 5'(HALF_ENTRIES));
  assign overflow  = input_valid && !dropped && (count_now == 5'(HALF_ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      event_number   <= '0;
      event_open     <= 1'b0;
      released_event <= '0;
      half_count     <= '0;
    end else begin
      if (input_valid || input_eoe) begin
        event_open <= !input_eoe;
        if (input_eoe)
          event_number <= event_number + 5'd1;
        if (!dropped)
          half_count[half] <= count_now + 5'(store);
      end
      if (release_half)
        released_event <= released_event + 5'd1;
    end
  end

  // Entries
  for (genvar side = 0; side < 2; side++) begin : g_half
    for (genvar index = 0; index < HALF_ENTRIES; index++) begin : g_entry
      logic        entry_clock;
      logic [37:0] fields;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((store && (half == 1'(side)) && (count_now == 5'(index))) || reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        fields <= input_fields;
      end

      assign entry_et[side][index]  = fields[37:24];
      assign entry_phi[side][index] = fields[23:12];
      assign entry_cot[side][index] = fields[11:0];
    end
  end

endmodule
