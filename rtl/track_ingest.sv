// ==========================================================================
// track_ingest.sv : track stream input, slot test and bank write
// ==========================================================================

module track_ingest #(
  parameter int LANES      = 4,
  parameter int SLOT_WORDS = 8,
  parameter int SLOTS      = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             input_hold,
  input  logic             track_valid,
  input  logic             track_eoe,
  input  logic [63:0]      track_data,
  input  logic [4:0]       read_event,
  input  logic             read_done,
  input  logic             dropped,
  input  logic [2:0]       drop_fail,
  input  logic [2:0][4:0]  drop_event,
  output logic [4:0]       event_number,
  output logic             event_open,
  output logic             closing,
  output logic             slot_fail,
  output logic [5:0]       read_count,
  output logic [LANES-1:0] write_enable,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data,
  output logic             overflow
);

  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int WORD_BITS  = $clog2(SLOT_WORDS);
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int MAX_TRACKS = 32;

  // Input register
  logic        input_valid;
  logic        input_eoe;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (reset || input_hold) begin
      input_valid <= 1'b0;
      input_eoe   <= 1'b0;
    end else begin
      input_valid <= track_valid;
      input_eoe   <= track_eoe;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= track_data;
  end

  // Slot test on the first word or eoe of an event
  logic                 first_word;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOTS-1:0]     slot_held;
  logic [SLOTS-1:0]     slot_release;
  logic [4:0]           slot_holder [SLOTS];

  assign first_word = (input_valid || input_eoe) && !event_open;
  assign slot       = event_number[SLOT_BITS-1:0];
  assign slot_fail  = first_word && slot_held[slot];
  assign closing    = input_eoe;

  // A slot is held from its event's first item until that event's last read,
  // or until the event is dropped
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_release[index] = read_done && (slot_holder[index] == read_event);
      for (int stream = 0; stream < 3; stream++)
        if (drop_fail[stream] && (slot_holder[index] == drop_event[stream]))
          slot_release[index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_held <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++)
        if (first_word && !dropped && (slot == SLOT_BITS'(index)))
          slot_held[index] <= 1'b1;
        else if (slot_release[index])
          slot_held[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_word && !dropped)
      slot_holder[slot] <= event_number;
  end

  // Word position
  logic [5:0]           count;
  logic [LANE_BITS-1:0] lane;
  logic [WORD_BITS-1:0] word;
  logic [5:0]           count_now;
  logic [LANE_BITS-1:0] lane_now;
  logic [WORD_BITS-1:0] word_now;
  logic                 store;

  assign count_now = first_word ? 6'd0 : count;
  assign lane_now  = first_word ? '0 : lane;
  assign word_now  = first_word ? '0 : word;
  assign store     = input_valid && !dropped && (count_now < 6'(MAX_TRACKS));
  assign overflow  = input_valid && !dropped && (count_now == 6'(MAX_TRACKS));

  // Bank write
  always_comb begin
    write_enable = '0;
    if (store)
      write_enable[lane_now] = 1'b1;
  end

  assign write_address = (7'(slot) << WORD_BITS) | 7'(word_now);
  assign write_data    = input_data;

  // Event state
  always_ff @(posedge clk) begin
    if (reset) begin
      event_number <= '0;
      event_open   <= 1'b0;
      count        <= '0;
      lane         <= '0;
      word         <= '0;
    end else if (input_valid || input_eoe) begin
      event_open <= !input_eoe;
      count      <= count_now + 6'(store);
      if (input_eoe)
        event_number <= event_number + 5'd1;
      if (store && (lane_now == LANE_BITS'(LANES - 1))) begin
        lane <= '0;
        word <= word_now + 1'b1;
      end else if (store) begin
        lane <= lane_now + 1'b1;
        word <= word_now;
      end else begin
        lane <= lane_now;
        word <= word_now;
      end
    end
  end

  // Track count of each closed event, read by the sequencer
  logic [5:0] slot_count [SLOTS];

  always_ff @(posedge clk) begin
    if (input_eoe && !dropped)
      slot_count[slot] <= count_now + 6'(store);
  end

  assign read_count = slot_count[read_event[SLOT_BITS-1:0]];

endmodule
