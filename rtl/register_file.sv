// ==========================================================================
// register_file.sv : AXI4-Lite slave and configuration registers
// ==========================================================================

module register_file #(
  parameter int NEG_LANES = 4
) (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        core_reset,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // No register is wider than 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Configuration
  output logic [11:0] dphi_max,
  output logic [11:0] dcot_max,
  output logic [11:0] radius_min,
  output logic [11:0] radius_max,
  output logic [11:0] match_phi,
  output logic [11:0] match_cot,
  output logic [7:0]  et_frac_lo,
  output logic [7:0]  et_frac_hi,

  // Core domain, read as synchronous data
  output logic        clear_request,
  output logic        axi_phase,
  input  logic [31:0] event_count,
  input  logic [31:0] photon_count,
  input  logic [31:0] candidate_count,
  input  logic [31:0] truncated_count,
  input  logic [31:0] track_overflow_count,
  input  logic [31:0] cluster_overflow_count,
  input  logic [31:0] dropped_count,
  input  logic        overrun,
  input  logic        busy
);

  // ------------------------------------------------------------------------
  // Address map, word addresses
  // ------------------------------------------------------------------------
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL     = 10'h001;
  localparam logic [9:0] ADDRESS_DPHI_MAX    = 10'h004;
  localparam logic [9:0] ADDRESS_DCOT_MAX    = 10'h005;
  localparam logic [9:0] ADDRESS_RADIUS_MIN  = 10'h006;
  localparam logic [9:0] ADDRESS_RADIUS_MAX  = 10'h007;
  localparam logic [9:0] ADDRESS_MATCH_PHI   = 10'h008;
  localparam logic [9:0] ADDRESS_MATCH_COT   = 10'h009;
  localparam logic [9:0] ADDRESS_ET_FRAC_LO  = 10'h00A;
  localparam logic [9:0] ADDRESS_ET_FRAC_HI  = 10'h00B;
  localparam logic [9:0] ADDRESS_CORE_FIRST  = 10'h040;
  localparam logic [9:0] ADDRESS_CORE_LAST   = 10'h047;

  localparam logic [31:0] BLOCK_ID = {24'h504352, 8'(NEG_LANES)};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Phase reference for the clk domain
  always_ff @(posedge axi_clk) begin
    if (reset)
      axi_phase <= 1'b0;
    else
      axi_phase <= !axi_phase;
  end

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------
  // Address, data and strobes are taken on the edge the write is accepted,
  // and they stay stable until the handshake as the protocol requires.
  logic [9:0]  write_address;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_config;
  logic        write_okay;
  logic [1:0]  write_response;
  logic        write_handshake;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
    end else begin
      if (write_handshake) begin
        s_axi_awready <= 1'b0;
        s_axi_wready  <= 1'b0;
        s_axi_bvalid  <= 1'b1;
        s_axi_bresp   <= write_response;
      end else if (!s_axi_awready && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid) begin
        s_axi_awready <= 1'b1;
        s_axi_wready  <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_awready) begin
      write_address <= s_axi_awaddr[11:2];
      write_data    <= s_axi_wdata[11:0];
      write_strobe  <= s_axi_wstrb[1:0];
    end
  end

  assign write_handshake = s_axi_awready;
  assign write_config    = (write_address >= ADDRESS_DPHI_MAX) && (write_address <= ADDRESS_ET_FRAC_HI);
  assign write_okay      = write_config || (write_address == ADDRESS_CONTROL);

  always_comb begin
    if (write_okay)
      write_response = OKAY;
    else if ((write_address == ADDRESS_ID)
             || ((write_address >= ADDRESS_CORE_FIRST) && (write_address <= ADDRESS_CORE_LAST)))
      write_response = SLVERR;
    else
      write_response = DECERR;
  end

  assign clear_request = write_handshake && (write_address == ADDRESS_CONTROL)
                         && write_strobe[0] && write_data[0];

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
  function automatic logic [11:0] merge_12(logic [11:0] current, logic [11:0] data, logic [1:0] strobe);
    logic [11:0] merged;
    merged[7:0]  = strobe[0] ? data[7:0] : current[7:0];
    merged[11:8] = strobe[1] ? data[11:8] : current[11:8];
    return merged;
  endfunction

  function automatic logic [7:0] merge_8(logic [7:0] current, logic [7:0] data, logic strobe);
    return strobe ? data : current;
  endfunction

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      dphi_max   <= 12'd64;
      dcot_max   <= 12'd64;
      radius_min <= 12'd16;
      radius_max <= 12'd2048;
      match_phi  <= 12'd32;
      match_cot  <= 12'd32;
      et_frac_lo <= 8'd96;
      et_frac_hi <= 8'd160;
    end else if (write_handshake) begin
      case (write_address)
        ADDRESS_DPHI_MAX:   dphi_max   <= merge_12(dphi_max, write_data, write_strobe);
        ADDRESS_DCOT_MAX:   dcot_max   <= merge_12(dcot_max, write_data, write_strobe);
        ADDRESS_RADIUS_MIN: radius_min <= merge_12(radius_min, write_data, write_strobe);
        ADDRESS_RADIUS_MAX: radius_max <= merge_12(radius_max, write_data, write_strobe);
        ADDRESS_MATCH_PHI:  match_phi  <= merge_12(match_phi, write_data, write_strobe);
        ADDRESS_MATCH_COT:  match_cot  <= merge_12(match_cot, write_data, write_strobe);
        ADDRESS_ET_FRAC_LO: et_frac_lo <= merge_8(et_frac_lo, write_data[7:0], write_strobe[0]);
        ADDRESS_ET_FRAC_HI: et_frac_hi <= merge_8(et_frac_hi, write_data[7:0], write_strobe[0]);
        default:            ;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------
  logic [9:0]  read_address;
  logic        read_handshake;
  logic        read_core;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      if (read_handshake) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid  <= 1'b1;
        s_axi_rresp   <= read_response;
        s_axi_rdata   <= (read_response == OKAY) ? read_value : 32'd0;
      end else if (!s_axi_arready && !s_axi_rvalid && s_axi_arvalid) begin
        s_axi_arready <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!s_axi_arready)
      read_address <= s_axi_araddr[11:2];
  end

  assign read_handshake = s_axi_arready;
  assign read_core      = (read_address >= ADDRESS_CORE_FIRST) && (read_address <= ADDRESS_CORE_LAST);

  always_comb begin
    read_value    = 32'd0;
    read_response = OKAY;
    case (read_address)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_CONTROL:     read_value = 32'd0;
      ADDRESS_DPHI_MAX:    read_value = 32'(dphi_max);
      ADDRESS_DCOT_MAX:    read_value = 32'(dcot_max);
      ADDRESS_RADIUS_MIN:  read_value = 32'(radius_min);
      ADDRESS_RADIUS_MAX:  read_value = 32'(radius_max);
      ADDRESS_MATCH_PHI:   read_value = 32'(match_phi);
      ADDRESS_MATCH_COT:   read_value = 32'(match_cot);
      ADDRESS_ET_FRAC_LO:  read_value = 32'(et_frac_lo);
      ADDRESS_ET_FRAC_HI:  read_value = 32'(et_frac_hi);
      10'h040:             read_value = event_count;
      10'h041:             read_value = photon_count;
      10'h042:             read_value = candidate_count;
      10'h043:             read_value = truncated_count;
      10'h044:             read_value = track_overflow_count;
      10'h045:             read_value = cluster_overflow_count;
      10'h046:             read_value = dropped_count;
      10'h047:             read_value = {30'd0, busy, overrun};
      default:             read_response = DECERR;
    endcase
    if (read_core && core_reset)
      read_response = SLVERR;
  end

endmodule
