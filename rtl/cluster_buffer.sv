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
  input  logic [2:0]             drop_fail,
  input  logic [2:0][4:0]        drop_event,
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

  // A half is held from its event's first item until that event's last
  // cycle has passed the accept loop, or until the event is dropped
  logic [4:0]      loop_event;
  logic            first_word;
  logic            half;
  logic [1:0]      half_held;
  logic [1:0][4:0] half_holder;
  logic [1:0]      half_release;

  assign first_word = (input_valid || input_eoe) && !event_open;
  assign half       = event_number[0];
  assign half_fail  = first_word && half_held[half];
  assign closing    = input_eoe;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      half_release[side] = release_half && (half_holder[side] == loop_event);
      for (int stream = 0; stream < 3; stream++)
        if (drop_fail[stream] && (half_holder[side] == drop_event[stream]))
          half_release[side] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_held  <= '0;
      loop_event <= '0;
    end else begin
      for (int side = 0; side < 2; side++)
        if (first_word && !dropped && (half == 1'(side)))
          half_held[side] <= 1'b1;
        else if (half_release[side])
          half_held[side] <= 1'b0;
      if (release_half)
        loop_event <= loop_event + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word && !dropped)
      half_holder[half] <= event_number;
  end

  // Entry position
  logic [4:0] count_now;
  logic       store;

  assign count_now = first_word ? 5'd0 : half_count[half];
  assign store     = input_valid && !dropped && (count_now < 5'(HALF_ENTRIES));
  assign overflow  = input_valid && !dropped && (count_now == 5'(HALF_ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      event_number <= '0;
      event_open   <= 1'b0;
      half_count   <= '0;
    end else begin
      if (input_valid || input_eoe) begin
        event_open <= !input_eoe;
        if (input_eoe)
          event_number <= event_number + 5'd1;
        if (!dropped)
          half_count[half] <= count_now + 5'(store);
      end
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
