// ============================================================================
// iqc_regs.sv : AXI4-Lite slave and control registers
// ============================================================================

module iqc_regs (
  input  logic         clk,
  input  logic         cfg_reset,
  input  logic         port_reset,

  // AXI4-Lite
  input  logic [11:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [11:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,

  // Status, core_clk
  input  logic         busy,
  input  logic         active_bank,
  input  logic         set_complete,
  input  logic         rx_overflow,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  cut_count,
  input  logic [15:0]  stray_count,

  // Control registers
  output logic [15:0]  idle_timeout,
  output logic [31:0]  nco_freq,
  output logic [31:0]  nco_phase,
  output logic         loop_enable,
  output logic [3:0]   gain_freq,
  output logic [3:0]   gain_phase,
  output logic [127:0] guard
);

  // Addresses
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_IDLE_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDRESS_NCO_FREQ     = 12'h00C;
  localparam logic [11:0] ADDRESS_NCO_PHASE    = 12'h010;
  localparam logic [11:0] ADDRESS_TRK_CTRL     = 12'h014;
  localparam logic [11:0] ADDRESS_TRK_GAIN     = 12'h018;
  localparam logic [11:0] ADDRESS_GUARD0       = 12'h020;
  localparam logic [11:0] ADDRESS_GUARD1       = 12'h024;
  localparam logic [11:0] ADDRESS_GUARD2       = 12'h028;
  localparam logic [11:0] ADDRESS_GUARD3       = 12'h02C;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h030;
  localparam logic [11:0] ADDRESS_STAT_DROP    = 12'h034;
  localparam logic [11:0] ADDRESS_STAT_CUT     = 12'h038;
  localparam logic [11:0] ADDRESS_STAT_STRAY   = 12'h03C;

  // Reset values
  localparam logic [31:0] BLOCK_ID             = 32'h49514301;
  localparam logic [15:0] RESET_IDLE_TIMEOUT   = 16'h0100;
  localparam logic [3:0]  RESET_GAIN_FREQ      = 4'h8;
  localparam logic [3:0]  RESET_GAIN_PHASE     = 4'h3;
  localparam logic [31:0] RESET_GUARD0         = 32'h6B8F2C35;
  localparam logic [31:0] RESET_GUARD1         = 32'h93D4A1E6;
  localparam logic [31:0] RESET_GUARD2         = 32'h2F5C8B71;
  localparam logic [31:0] RESET_GUARD3         = 32'hC61E49DA;

  localparam logic [1:0]  RESPONSE_OKAY        = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR      = 2'b10;

  logic        write_ready;
  logic        write_request;
  logic        write_accept;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        write_valid_address;
  logic        response_valid;
  logic        read_ready;
  logic        read_request;
  logic        read_accept;
  logic [11:0] read_address;
  logic        read_valid_address;
  logic [31:0] read_value;
  logic        read_response_valid;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // Address and data are taken when both valids are seen; the master holds
  // them until the ready cycle that follows.
  assign write_request = awvalid & wvalid & ~write_ready & ~response_valid & ~port_reset;
  assign write_accept  = write_ready & awvalid & wvalid & ~port_reset;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address <= awaddr;
      write_data    <= wdata;
      write_mask    <= {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
    end
  end

  // port_reset holds every handshake output low. Its rise from core_rst_n
  // comes at a clk edge, so the master sees each handshake that the accept
  // terms below take. Its rise from cfg_rst_n is asynchronous, and cfg_reset
  // then clears every flop that those terms feed.
  assign awready = write_ready & ~port_reset;
  assign wready  = write_ready & ~port_reset;

  // Writable addresses
  always_comb begin
    case (write_address)
      ADDRESS_IDLE_TIMEOUT,
      ADDRESS_NCO_FREQ,
      ADDRESS_NCO_PHASE,
      ADDRESS_TRK_CTRL,
      ADDRESS_TRK_GAIN,
      ADDRESS_GUARD0,
      ADDRESS_GUARD1,
      ADDRESS_GUARD2,
      ADDRESS_GUARD3 : write_valid_address = 1'b1;
      default        : write_valid_address = 1'b0;
    endcase
  end

  // Write response; a core reset alone only hides it
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      response_valid <= 1'b0;
    end else if (write_accept) begin
      response_valid <= 1'b1;
    end else if (bready & ~port_reset) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      bresp <= write_valid_address ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign bvalid = response_valid & ~port_reset;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      idle_timeout <= RESET_IDLE_TIMEOUT;
    end else if (write_accept & (write_address == ADDRESS_IDLE_TIMEOUT)) begin
      idle_timeout <= (idle_timeout & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      nco_freq <= '0;
    end else if (write_accept & (write_address == ADDRESS_NCO_FREQ)) begin
      nco_freq <= (nco_freq & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      nco_phase <= '0;
    end else if (write_accept & (write_address == ADDRESS_NCO_PHASE)) begin
      nco_phase <= (nco_phase & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      loop_enable <= 1'b1;
    end else if (write_accept & (write_address == ADDRESS_TRK_CTRL) & write_mask[0]) begin
      loop_enable <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      gain_freq <= RESET_GAIN_FREQ;
    end else if (write_accept & (write_address == ADDRESS_TRK_GAIN) & write_mask[0]) begin
      gain_freq <= write_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      gain_phase <= RESET_GAIN_PHASE;
    end else if (write_accept & (write_address == ADDRESS_TRK_GAIN) & write_mask[8]) begin
      gain_phase <= write_data[11:8];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      guard[31:0] <= RESET_GUARD0;
    end else if (write_accept & (write_address == ADDRESS_GUARD0)) begin
      guard[31:0] <= (guard[31:0] & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      guard[63:32] <= RESET_GUARD1;
    end else if (write_accept & (write_address == ADDRESS_GUARD1)) begin
      guard[63:32] <= (guard[63:32] & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      guard[95:64] <= RESET_GUARD2;
    end else if (write_accept & (write_address == ADDRESS_GUARD2)) begin
      guard[95:64] <= (guard[95:64] & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      guard[127:96] <= RESET_GUARD3;
    end else if (write_accept & (write_address == ADDRESS_GUARD3)) begin
      guard[127:96] <= (guard[127:96] & ~write_mask) | (write_data & write_mask);
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign read_request = arvalid & ~read_ready & ~read_response_valid & ~port_reset;
  assign read_accept  = read_ready & arvalid & ~port_reset;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address <= araddr;
    end
  end

  assign arready = read_ready & ~port_reset;

  // Status and counters come from core_clk flops: cfg_clk is edge-aligned,
  // so these are single-cycle paths of the core period.
  always_comb begin
    read_valid_address = 1'b1;
    read_value         = '0;
    case (read_address)
      ADDRESS_ID           : read_value = BLOCK_ID;
      ADDRESS_IDLE_TIMEOUT : read_value = {16'd0, idle_timeout};
      ADDRESS_NCO_FREQ     : read_value = nco_freq;
      ADDRESS_NCO_PHASE    : read_value = nco_phase;
      ADDRESS_TRK_CTRL     : read_value = {31'd0, loop_enable};
      ADDRESS_TRK_GAIN     : read_value = {20'd0, gain_phase, 4'd0, gain_freq};
      ADDRESS_GUARD0       : read_value = guard[31:0];
      ADDRESS_GUARD1       : read_value = guard[63:32];
      ADDRESS_GUARD2       : read_value = guard[95:64];
      ADDRESS_GUARD3       : read_value = guard[127:96];
      ADDRESS_STATUS       : read_value = {28'd0, rx_overflow, set_complete, active_bank, busy};
      ADDRESS_STAT_DROP    : read_value = {16'd0, drop_count};
      ADDRESS_STAT_CUT     : read_value = {16'd0, cut_count};
      ADDRESS_STAT_STRAY   : read_value = {16'd0, stray_count};
      default              : read_valid_address = 1'b0;
    endcase
  end

  // Read response
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      read_response_valid <= 1'b0;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
    end else if (rready & ~port_reset) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      rdata <= '0;
      rresp <= RESPONSE_OKAY;
    end else if (read_accept) begin
      rdata <= read_value;
      rresp <= read_valid_address ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  assign rvalid = read_response_valid & ~port_reset;

endmodule
