// ============================================================================
// iqc_tb.sv : self-checking top-level testbench of iqc
// ============================================================================

`timescale 1ns/1ps

module iqc_tb;

  // ==========================================================================
  // Figures of the interface specification
  // ==========================================================================

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] IDLE_TIMEOUT_ADDR = 12'h008;
  localparam logic [11:0] NCO_FREQ_ADDR     = 12'h00C;
  localparam logic [11:0] NCO_PHASE_ADDR    = 12'h010;
  localparam logic [11:0] TRK_GAIN_ADDR     = 12'h018;
  localparam logic [11:0] GUARD2_ADDR       = 12'h028;
  localparam logic [11:0] STATUS_ADDR       = 12'h030;
  localparam logic [11:0] STAT_DROP_ADDR    = 12'h034;
  localparam logic [11:0] STAT_CUT_ADDR     = 12'h038;
  localparam logic [11:0] STAT_STRAY_ADDR   = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h49514301;

  // Register map: address, reset value, writable, bits that hold a field
  localparam int REGISTERS = 14;

  localparam logic [11:0] REG_ADDR [REGISTERS] = '{
    12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020,
    12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C
  };

  localparam logic [31:0] REG_RESET [REGISTERS] = '{
    32'h49514301, 32'h00000100, 32'h00000000, 32'h00000000, 32'h00000001,
    32'h00000308, 32'h6B8F2C35, 32'h93D4A1E6, 32'h2F5C8B71, 32'hC61E49DA,
    32'h00000002, 32'h00000000, 32'h00000000, 32'h00000000
  };

  localparam bit REG_WRITABLE [REGISTERS] = '{
    1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
    1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0
  };

  localparam logic [31:0] REG_FIELDS [REGISTERS] = '{
    32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h00000001,
    32'h00000F0F, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
    32'h0000000F, 32'h0000FFFF, 32'h0000FFFF, 32'h0000FFFF
  };

  localparam int UNMAPPED = 8;

  localparam logic [11:0] UNMAPPED_ADDR [UNMAPPED] = '{
    12'h004, 12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h400, 12'hFFC
  };

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int WORDS_PER_BLOCK   = 256;
  localparam int SYMBOLS_PER_BLOCK = 224;
  localparam int SET_WORDS         = 256;
  localparam int COUNTER_MAX       = 32'h0000FFFF;

  // Minimum reset lengths in cycles of each clock
  localparam int CORE_RESET_CORE = 16;
  localparam int CORE_RESET_RX   = 4;
  localparam int RX_RESET_RX     = 16;
  localparam int RX_RESET_CORE   = 4;
  localparam int CFG_RESET_CFG   = 8;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int RX_DEPTH      = 16384;
  localparam int SYM_DEPTH     = 8192;
  localparam int COEF_DEPTH    = 512;
  localparam int REG_DEPTH     = 16;
  localparam int INDEX_DEPTH   = 64;
  localparam int BLOCK_DEPTH   = 64;

  localparam real LINE_PERIOD_NS = 1.136;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real RX_OFFSET_NS   = 0.317;
  localparam real WATCHDOG_NS    = 400000.0;
  localparam real DRIVE_NS       = 0.1;
  localparam real SAMPLE_NS      = 0.1;

  localparam int AXI_WAIT      = 64;
  localparam int COEF_WAIT     = 4000;
  localparam int SYMBOL_WAIT   = 8000;
  localparam int IDLE_WAIT     = 8000;
  localparam int SWAP_EARLIEST = 256;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 0.941;
  real core_high_ns   = 0.470;
  real core_low_ns    = 0.471;
  real rx_period_ns   = 1.136;
  real rx_high_ns     = 0.568;
  real rx_low_ns      = 0.568;
  bit  clocks_on      = 1'b0;

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;

  // Inputs change DRIVE_NS after a rising edge and outputs are read SAMPLE_NS
  // ahead of the next one, so that no bench process depends on the order in
  // which the simulator runs processes at an edge. cfg_clk toggles in the same
  // time step as each rising core_clk edge.
  event core_drive;
  event core_sample;
  event cfg_drive;
  event cfg_sample;
  event rx_drive;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_low_ns - SAMPLE_NS);
      -> core_sample;
      if (!cfg_clk) -> cfg_sample;
      #(SAMPLE_NS);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(DRIVE_NS);
      -> core_drive;
      if (cfg_clk) -> cfg_drive;
      #(core_high_ns - DRIVE_NS);
      core_clk = 1'b0;
    end
  end

  initial begin : rx_clock
    wait (clocks_on);
    #(RX_OFFSET_NS);
    forever begin
      rx_clk = 1'b1;
      #(DRIVE_NS);
      -> rx_drive;
      #(rx_high_ns - DRIVE_NS);
      rx_clk = 1'b0;
      #(rx_low_ns);
    end
  end

  initial begin : scan_clock
    wait (clocks_on);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Periods are split into whole picoseconds so that their sum is exact
  function automatic real high_part(input real period_ns);
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    return (period_ps / 2) / 1000.0;
  endfunction

  function automatic real low_part(input real period_ns);
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    return (period_ps - period_ps / 2) / 1000.0;
  endfunction

  task automatic set_rx_period(input real period_ns);
    rx_period_ns = period_ns;
    rx_high_ns   = high_part(period_ns);
    rx_low_ns    = low_part(period_ns);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n  = 1'b1;
  logic         rx_rst_n    = 1'b1;
  logic         cfg_rst_n   = 1'b1;

  logic         rx_valid    = 1'b0;
  logic         rx_start    = 1'b0;
  logic [39:0]  rx_data     = '0;

  logic         coef_valid  = 1'b0;
  logic [7:0]   coef_pair   = '0;
  logic [127:0] coef_data   = '0;
  wire          coef_ready;

  wire          sym_valid;
  wire  [47:0]  sym_data;

  logic [11:0]  cfg_awaddr  = '0;
  logic         cfg_awvalid = 1'b0;
  wire          cfg_awready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_wvalid  = 1'b0;
  wire          cfg_wready;
  wire  [1:0]   cfg_bresp;
  wire          cfg_bvalid;
  logic         cfg_bready  = 1'b1;
  logic [11:0]  cfg_araddr  = '0;
  logic         cfg_arvalid = 1'b0;
  wire          cfg_arready;
  wire  [31:0]  cfg_rdata;
  wire  [1:0]   cfg_rresp;
  wire          cfg_rvalid;
  logic         cfg_rready  = 1'b1;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

  iqc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rx_valid    (rx_valid),
    .rx_start    (rx_start),
    .rx_data     (rx_data),
    .coef_valid  (coef_valid),
    .coef_pair   (coef_pair),
    .coef_data   (coef_data),
    .coef_ready  (coef_ready),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";
  string case_name = "";

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0.3f ns, test %s, case %s)", reason, $realtime, test_name,
             case_name);
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  counts      [8];
  logic [41:0]  rx_lines    [RX_DEPTH];
  logic [127:0] coef_words  [COEF_DEPTH];
  logic [43:0]  reg_writes  [REG_DEPTH];
  logic [47:0]  sym_words   [SYM_DEPTH];
  logic [127:0] offer_words [SET_WORDS];

  int rx_count     = 0;
  int coef_count   = 0;
  int reg_count    = 0;
  int sym_count    = 0;
  int block_count  = 0;
  int set1_line    = -1;

  // index.txt: one row per case
  string index_name        [INDEX_DEPTH];
  int    index_core_ps     [INDEX_DEPTH];
  int    index_rx_ps       [INDEX_DEPTH];
  int    index_event       [INDEX_DEPTH];
  int    index_burst_first [INDEX_DEPTH];
  int    index_burst_last  [INDEX_DEPTH];
  int    index_burst_ps    [INDEX_DEPTH];
  int    index_drop        [INDEX_DEPTH];
  int    index_cut         [INDEX_DEPTH];
  int    index_stray_low   [INDEX_DEPTH];
  int    index_stray_high  [INDEX_DEPTH];
  int    index_overflow    [INDEX_DEPTH];
  int    index_omit_pair   [INDEX_DEPTH];
  int    index_twice_pair  [INDEX_DEPTH];
  int    index_rows        = 0;
  int    row               = 0;

  task automatic read_index();
    int    file;
    int    fields;
    string line;
    string name;
    int    value [13];

    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) fail("tests/cases/index.txt cannot be read");
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d", name, value[0], value[1],
                       value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                       value[9], value[10], value[11], value[12]);
      if (fields != 14) fail($sformatf("index.txt: %0d fields in row '%s'", fields, line));
      if (index_rows == INDEX_DEPTH) fail("index.txt: too many rows");
      index_name[index_rows]        = name;
      index_core_ps[index_rows]     = value[0];
      index_rx_ps[index_rows]       = value[1];
      index_event[index_rows]       = value[2];
      index_burst_first[index_rows] = value[3];
      index_burst_last[index_rows]  = value[4];
      index_burst_ps[index_rows]    = value[5];
      index_drop[index_rows]        = value[6];
      index_cut[index_rows]         = value[7];
      index_stray_low[index_rows]   = value[8];
      index_stray_high[index_rows]  = value[9];
      index_overflow[index_rows]    = value[10];
      index_omit_pair[index_rows]   = value[11];
      index_twice_pair[index_rows]  = value[12];
      index_rows++;
    end
    $fclose(file);
  endtask

  function automatic int find_row(input string name);
    for (int i = 0; i < index_rows; i++) begin
      if (index_name[i] == name) return i;
    end
    return -1;
  endfunction

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    row = find_row(name);
    if (row < 0) fail($sformatf("case %s is not in index.txt", name));
    folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < 8; i++) counts[i] = 32'hDEADBEEF;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[0] == 32'hDEADBEEF || counts[7] == 32'hDEADBEEF) fail({folder, "counts.hex is missing or short"});
    rx_count    = counts[0];
    coef_count  = counts[1];
    reg_count   = counts[2];
    sym_count   = counts[3];
    block_count = counts[4];
    set1_line   = (counts[5] == 32'hFFFFFFFF) ? -1 : int'(counts[5]);
    if (rx_count > RX_DEPTH || coef_count > COEF_DEPTH || reg_count > REG_DEPTH
        || sym_count > SYM_DEPTH || block_count > BLOCK_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end

    if (rx_count > 0) $readmemh({folder, "rx.hex"}, rx_lines, 0, rx_count - 1);
    if (coef_count > 0) $readmemh({folder, "coef.hex"}, coef_words, 0, coef_count - 1);
    if (reg_count > 0) $readmemh({folder, "regs.hex"}, reg_writes, 0, reg_count - 1);
    if (sym_count > 0) $readmemh({folder, "sym.hex"}, sym_words, 0, sym_count - 1);
  endtask

  // Set 0 of another case, offered around a reset edge
  task automatic load_offer_words(input string name);
    logic [127:0] words [COEF_DEPTH];

    $readmemh({"tests/cases/", name, "/coef.hex"}, words, 0, SET_WORDS - 1);
    for (int i = 0; i < SET_WORDS; i++) offer_words[i] = words[i];
  endtask

  // ==========================================================================
  // Cycle counts and reset history
  // ==========================================================================

  longint core_cycle      = 0;
  int     core_low_samples  = 0;
  int     core_high_samples = 0;
  int     cfg_low_samples   = 0;
  int     cfg_high_samples  = 0;
  int     core_grace      = 3;
  bit     core_known      = 1'b0;
  bit     cfg_known       = 1'b0;

  task automatic count_core_sample();
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_low_samples++;
      core_high_samples = 0;
    end else begin
      core_low_samples = 0;
      core_high_samples++;
    end
    if (core_high_samples == 4) begin
      core_known = 1'b1;
      core_grace = 1;
    end
  endtask

  // cfg_clk samples since core_rst_n last fell or rose
  int     core_cfg_low_samples  = 0;
  int     core_cfg_high_samples = 4;

  task automatic count_cfg_sample();
    if (cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      cfg_low_samples++;
      cfg_high_samples = 0;
    end else begin
      cfg_low_samples = 0;
      cfg_high_samples++;
    end
    if (cfg_high_samples == 4) cfg_known = 1'b1;
    if (core_rst_n !== 1'b1) begin
      core_cfg_low_samples++;
      core_cfg_high_samples = 0;
    end else begin
      core_cfg_low_samples = 0;
      core_cfg_high_samples++;
    end
  endtask

  function automatic bit axi_in_reset();
    return cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1;
  endfunction

  // The AXI port's hold (IQC interface specification, section 3.1): at once
  // while cfg_rst_n is low; for core_rst_n, which resets neither the
  // registers nor the master, from the third cfg_clk edge after its fall to
  // the third after its rise
  function automatic bit axi_held();
    return cfg_rst_n !== 1'b1
           || (core_rst_n !== 1'b1 && core_cfg_low_samples >= 3)
           || (core_rst_n === 1'b1 && core_cfg_high_samples <= 3);
  endfunction

  // Only cfg_rst_n resets the master, so only it loses a transfer in flight
  function automatic bit axi_master_reset();
    return cfg_rst_n !== 1'b1;
  endfunction

  // ==========================================================================
  // Symbol check
  // ==========================================================================

  bit     sym_armed      = 1'b0;
  bit     sym_ignore     = 1'b0;
  int     sym_expected   = 0;
  int     sym_seen       = 0;
  bit     sym_previous   = 1'b0;
  int     blocks_seen    = 0;
  longint block_first [BLOCK_DEPTH];

  always @(core_sample) begin : symbol_check
    count_core_sample();
    if (core_known && $isunknown(sym_valid)) fail("sym_valid is unknown");

    // Low in reset; at power-up two samples pass while the reset opens the gates
    if (core_low_samples >= core_grace && sym_valid !== 1'b0) begin
      fail("sym_valid high while core_rst_n is low");
    end

    if (sym_valid === 1'b1 && core_low_samples < core_grace && !sym_ignore) begin
      if (!sym_armed) begin
        fail($sformatf("sym_valid high with no symbol expected (data %h)", sym_data));
      end
      if (sym_seen >= sym_expected) begin
        fail($sformatf("symbol %0d is beyond the %0d expected (data %h)", sym_seen, sym_expected,
                       sym_data));
      end
      if (sym_data !== sym_words[sym_seen]) begin
        fail($sformatf("symbol %0d (block %0d, word %0d): expected %h, seen %h", sym_seen,
                       sym_seen / SYMBOLS_PER_BLOCK, sym_seen % SYMBOLS_PER_BLOCK,
                       sym_words[sym_seen], sym_data));
      end
      if (sym_seen % SYMBOLS_PER_BLOCK == 0) begin
        blocks_seen = sym_seen / SYMBOLS_PER_BLOCK;
        block_first[blocks_seen] = core_cycle;
        if (blocks_seen > 0 && core_cycle - block_first[blocks_seen - 1] < WORDS_PER_BLOCK) begin
          fail($sformatf("block %0d began %0d cycles after block %0d, less than its 256 reads",
                         blocks_seen, core_cycle - block_first[blocks_seen - 1], blocks_seen - 1));
        end
      end else if (!sym_previous) begin
        fail($sformatf("symbol %0d of block %0d after a gap; a block leaves in 224 consecutive cycles",
                       sym_seen % SYMBOLS_PER_BLOCK, sym_seen / SYMBOLS_PER_BLOCK));
      end
      sym_seen++;
    end else if (sym_armed && !sym_ignore && core_low_samples == 0 && core_high_samples > 1
                 && sym_previous && sym_seen % SYMBOLS_PER_BLOCK != 0) begin
      fail($sformatf("sym_valid fell after %0d symbols of block %0d", sym_seen % SYMBOLS_PER_BLOCK,
                     sym_seen / SYMBOLS_PER_BLOCK));
    end
    sym_previous = (sym_valid === 1'b1);
    check_coefficient_port();
  end

  task automatic arm_symbols();
    sym_expected = sym_count;
    sym_seen     = 0;
    blocks_seen  = 0;
    sym_armed    = 1'b1;
  endtask

  // ==========================================================================
  // Coefficient port check
  // ==========================================================================

  longint coef_transfers = 0;
  bit     swap_guard     = 1'b0;
  longint swap_guard_end = 0;

  task automatic check_coefficient_port();
    if (core_known && $isunknown(coef_ready)) fail("coef_ready is unknown");
    if (core_rst_n !== 1'b1 && coef_ready !== 1'b0) fail("coef_ready high while core_rst_n is low");
    if (core_rst_n !== 1'b1) swap_guard = 1'b0;
    if (coef_valid === 1'b1 && coef_ready === 1'b1) coef_transfers++;
    if (swap_guard && swap_guard_end != 0 && core_cycle >= swap_guard_end) swap_guard = 1'b0;
    if (swap_guard && coef_ready !== 1'b0) begin
      fail("coef_ready high after a completed set, before its swap block can reach the equalizer");
    end
  endtask

  // ==========================================================================
  // AXI4-Lite check
  // ==========================================================================

  bit         write_accepted_before = 1'b0;
  bit         read_accepted_before  = 1'b0;
  bit         bvalid_before         = 1'b0;
  bit         bready_before         = 1'b0;
  logic [1:0] bresp_before          = '0;
  bit         rvalid_before         = 1'b0;
  bit         rready_before         = 1'b0;
  logic [1:0] rresp_before          = '0;
  logic [31:0] rdata_before         = '0;

  always @(cfg_sample) begin : axi_check
    bit write_accepted;
    bit read_accepted;

    count_cfg_sample();
    if (cfg_known && $isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid})) begin
      fail("an AXI ready or valid output is unknown");
    end

    if (axi_held()) begin
      if ({cfg_awready, cfg_wready, cfg_arready} !== 3'b000) fail("an AXI ready is high while the port is held");
      if ({cfg_bvalid, cfg_rvalid} !== 2'b00) fail("an AXI valid is high while the port is held");
      write_accepted_before = 1'b0;
      read_accepted_before  = 1'b0;
      bvalid_before         = 1'b0;
      rvalid_before         = 1'b0;
    end else begin
      write_accepted = cfg_awvalid && cfg_awready === 1'b1;
      read_accepted  = cfg_arvalid && cfg_arready === 1'b1;

      // Write channel
      if (write_accepted != (cfg_wvalid && cfg_wready === 1'b1)) begin
        fail("write address and data accepted in different cycles");
      end
      if (write_accepted && cfg_bvalid !== 1'b0) fail("write accepted while its response is pending");
      if (write_accepted_before && cfg_bvalid !== 1'b1) begin
        fail("cfg_bvalid did not rise in the cycle after the write was accepted");
      end
      if (bvalid_before && !bready_before && (cfg_bvalid !== 1'b1 || cfg_bresp !== bresp_before)) begin
        fail("write response changed before cfg_bready");
      end

      // Read channel
      if (read_accepted && cfg_rvalid !== 1'b0) fail("read accepted while its response is pending");
      if (read_accepted_before && cfg_rvalid !== 1'b1) begin
        fail("cfg_rvalid did not rise in the cycle after the read was accepted");
      end
      if (rvalid_before && !rready_before
          && (cfg_rvalid !== 1'b1 || cfg_rresp !== rresp_before || cfg_rdata !== rdata_before)) begin
        fail("read response changed before cfg_rready");
      end

      write_accepted_before = write_accepted;
      read_accepted_before  = read_accepted;
      bvalid_before         = (cfg_bvalid === 1'b1);
      bready_before         = cfg_bready;
      bresp_before          = cfg_bresp;
      rvalid_before         = (cfg_rvalid === 1'b1);
      rready_before         = cfg_rready;
      rresp_before          = cfg_rresp;
      rdata_before          = cfg_rdata;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // A reset drops a transfer in flight; lost then reports it
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response, output bit lost);
    int waited;

    lost     = 1'b0;
    response = 2'b11;
    @(cfg_drive);
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    waited      = 0;
    do begin
      @(cfg_sample);
      if (axi_master_reset()) lost = 1'b1;
      if (++waited > AXI_WAIT) fail($sformatf("write to %h not accepted in %0d cycles", address, AXI_WAIT));
    end while (!lost && !(cfg_awready === 1'b1 && cfg_wready === 1'b1));
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    waited      = 0;
    while (!lost) begin
      @(cfg_sample);
      if (axi_master_reset()) lost = 1'b1;
      else if (cfg_bvalid === 1'b1 && cfg_bready) break;
      if (++waited > AXI_WAIT) fail($sformatf("no response to the write to %h in %0d cycles", address, AXI_WAIT));
    end
    if (!lost) response = cfg_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit lost);
    int waited;

    lost     = 1'b0;
    response = 2'b11;
    data     = '0;
    @(cfg_drive);
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    waited      = 0;
    do begin
      @(cfg_sample);
      if (axi_master_reset()) lost = 1'b1;
      if (++waited > AXI_WAIT) fail($sformatf("read of %h not accepted in %0d cycles", address, AXI_WAIT));
    end while (!lost && cfg_arready !== 1'b1);
    @(cfg_drive);
    cfg_arvalid = 1'b0;
    waited      = 0;
    while (!lost) begin
      @(cfg_sample);
      if (axi_master_reset()) lost = 1'b1;
      else if (cfg_rvalid === 1'b1 && cfg_rready) break;
      if (++waited > AXI_WAIT) fail($sformatf("no response to the read of %h in %0d cycles", address, AXI_WAIT));
    end
    if (!lost) begin
      data     = cfg_rdata;
      response = cfg_rresp;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         lost;

    axi_write(address, data, strobe, response, lost);
    if (lost) fail($sformatf("write to %h lost outside reset", address));
    if (response !== expected) begin
      fail($sformatf("write of %h to %h (strobe %b): response %b, expected %b", data, address, strobe,
                     response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         lost;

    axi_read(address, data, response, lost);
    if (lost) fail($sformatf("read of %h lost outside reset", address));
    if (response !== expected) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h) %s", address, data, value, mask, what));
    end
  endtask

  function automatic int register_number(input logic [11:0] address);
    for (int i = 0; i < REGISTERS; i++) begin
      if (REG_ADDR[i] == address) return i;
    end
    return -1;
  endfunction

  task automatic expect_reset_values(input string what);
    for (int i = 0; i < REGISTERS; i++) begin
      if (REG_WRITABLE[i] || REG_ADDR[i] == ID_ADDR) expect_register(REG_ADDR[i], REG_RESET[i], 32'hFFFFFFFF, what);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int     rx_line_now       = -1;
  longint first_word_cycle  = 0;
  bit     rx_stop_at_start  = 1'b0;
  int     idle_timeout      = 256;

  logic [31:0] drop_before;
  logic [31:0] cut_before;
  logic [31:0] stray_before;

  task automatic play_rx();
    for (int i = 0; i < rx_count; i++) begin
      @(rx_drive);
      if (rx_stop_at_start && rx_lines[i][41] && rx_lines[i][40]) break;
      if (i == index_burst_first[row]) set_rx_period(index_burst_ps[row] / 1000.0);
      if (i == index_burst_last[row] + 1) set_rx_period(index_rx_ps[row] / 1000.0);
      rx_valid    = rx_lines[i][41];
      rx_start    = rx_lines[i][40];
      rx_data     = rx_lines[i][39:0];
      rx_line_now = i;
      if (i == 0) first_word_cycle = core_cycle;
      if (rx_lines[i][41] && rx_lines[i][40] && swap_guard && swap_guard_end == 0) begin
        swap_guard_end = core_cycle + SWAP_EARLIEST;
      end
    end
    @(rx_drive);
    rx_valid    = 1'b0;
    rx_start    = 1'b0;
    rx_line_now = rx_count;
    set_rx_period(index_rx_ps[row] / 1000.0);
  endtask

  // Stray words presented at an rx_clk edge with both reset pins high; the
  // pins never move at an edge, so reading them there is free of races
  int strays_open = 0;

  always @(posedge rx_clk) begin : stray_count
    if (rx_valid && !rx_start && rx_rst_n === 1'b1 && core_rst_n === 1'b1) strays_open++;
  end

  task automatic send_strays(input int count);
    for (int i = 0; i < count; i++) begin
      @(rx_drive);
      rx_valid = 1'b1;
      rx_start = 1'b0;
      rx_data  = 40'({$urandom, $urandom});
    end
    @(rx_drive);
    rx_valid = 1'b0;
  endtask

  // Pair order of a load: natural, or shuffled with one pair left out and one
  // pair written twice (first with a wrong word)
  function automatic int shuffled_pair(input int i);
    return (i * 167 + 31) % SET_WORDS;
  endfunction

  task automatic load_coef_set(input int base, input bit shuffled = 1'b0, input int omit_pair = -1,
                               input int twice_pair = -1);
    int          order    [SET_WORDS];
    bit          garbage  [SET_WORDS];
    int          count;
    int          waited;
    int          gap;
    logic [31:0] status;

    // Order of pairs
    count = 0;
    for (int i = 0; i < SET_WORDS; i++) begin
      int pair;
      pair = shuffled ? shuffled_pair(i) : i;
      if (pair == omit_pair) continue;
      if (pair == twice_pair && count < SET_WORDS) begin
        order[count]   = pair;
        garbage[count] = 1'b1;
        count++;
      end
      if (count < SET_WORDS) begin
        order[count]   = pair;
        garbage[count] = 1'b0;
        count++;
      end
    end
    if (count != SET_WORDS) fail("bench: a coefficient load has not 256 transfers");

    // A transfer takes place at the edge after a sample with both high
    @(core_drive);
    for (int i = 0; i < SET_WORDS; i++) begin
      gap = shuffled ? (($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0) : 0;
      if (shuffled && i == 100) gap = 300;
      if (gap > 0) begin
        coef_valid = 1'b0;
        repeat (gap) @(core_drive);
      end

      // Before the last word the set is not complete
      if (shuffled && i == SET_WORDS - 1) begin
        coef_valid = 1'b0;
        read_register(STATUS_ADDR, status);
        if (status[2] !== 1'b0) fail("STATUS reports a complete set after 255 transfers");
        @(core_drive);
      end

      coef_valid = 1'b1;
      coef_pair  = order[i][7:0];
      coef_data  = garbage[i] ? {$urandom, $urandom, $urandom, $urandom} : coef_words[base + order[i]];
      waited     = 0;
      do begin
        @(core_sample);
        if (++waited > COEF_WAIT) begin
          fail($sformatf("coef_ready low for %0d cycles during transfer %0d of a set", COEF_WAIT, i));
        end
      end while (coef_ready !== 1'b1);
      @(core_drive);
    end
    coef_valid     = 1'b0;
    swap_guard     = 1'b1;
    swap_guard_end = 0;
  endtask

  task automatic write_case_registers();
    idle_timeout = 256;
    for (int i = 0; i < reg_count; i++) begin
      write_register(reg_writes[i][43:32], reg_writes[i][31:0]);
      if (reg_writes[i][43:32] == IDLE_TIMEOUT_ADDR) idle_timeout = reg_writes[i][15:0];
    end
    for (int i = 0; i < reg_count; i++) begin
      int number;
      number = register_number(reg_writes[i][43:32]);
      expect_register(reg_writes[i][43:32], reg_writes[i][31:0], REG_FIELDS[number], "after its write");
    end
  endtask

  task automatic read_counters(output logic [31:0] drop, output logic [31:0] cut,
                               output logic [31:0] stray);
    read_register(STAT_DROP_ADDR, drop);
    read_register(STAT_CUT_ADDR, cut);
    read_register(STAT_STRAY_ADDR, stray);
  endtask

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  task automatic begin_case(input string name, input bit set0_loaded = 1'b0);
    load_case(name);
    if (index_core_ps[row] != $rtoi(core_period_ns * 1000.0 + 0.5)) begin
      $display("note: case %s was generated for a %0d ps core_clk period", name, index_core_ps[row]);
    end
    set_rx_period(index_rx_ps[row] / 1000.0);
    rx_stop_at_start = 1'b0;
    write_case_registers();
    if (!set0_loaded) load_coef_set(0);
    read_counters(drop_before, cut_before, stray_before);
    arm_symbols();
  endtask

  task automatic load_set1();
    int next_start;

    if (set1_line < 0) return;
    wait (rx_line_now >= set1_line);
    load_coef_set(SET_WORDS);

    // The case places the load so that it completes before the next block start
    next_start = rx_line_now;
    while (next_start < rx_count && !(rx_lines[next_start][41] && rx_lines[next_start][40])) next_start++;
    if ((next_start - rx_line_now) * rx_period_ns < 32.0 * core_period_ns) begin
      fail($sformatf("set 1 completed at rx line %0d, too close to the block start at line %0d",
                     rx_line_now, next_start));
    end
  endtask

  task automatic wait_symbols();
    int quiet;
    int last;

    quiet = 0;
    last  = sym_seen;
    while (sym_seen < sym_expected) begin
      @(core_drive);
      if (sym_seen != last) begin
        last  = sym_seen;
        quiet = 0;
      end else if (++quiet > SYMBOL_WAIT + idle_timeout) begin
        fail($sformatf("%0d of %0d symbols, then none for %0d cycles", sym_seen, sym_expected, quiet));
      end
    end
  endtask

  // Idle once STATUS.BUSY is clear; a margin covers its crossing
  task automatic wait_idle();
    logic [31:0] status;
    int          waited;

    waited = 0;
    forever begin
      read_register(STATUS_ADDR, status);
      if (status[0] === 1'b0) break;
      repeat (16) @(core_drive);
      waited += 20;
      if (waited > IDLE_WAIT) fail($sformatf("STATUS.BUSY still set %0d cycles after the traffic", waited));
    end
    repeat (64) @(core_drive);
  endtask

  task automatic check_counters();
    logic [31:0] drop;
    logic [31:0] cut;
    logic [31:0] stray;
    logic [31:0] status;

    read_counters(drop, cut, stray);
    if (index_drop[row] >= 0 && drop - drop_before != index_drop[row]) begin
      fail($sformatf("STAT_DROP rose by %0d, expected %0d", drop - drop_before, index_drop[row]));
    end
    if (index_cut[row] >= 0 && cut - cut_before != index_cut[row]) begin
      fail($sformatf("STAT_CUT rose by %0d, expected %0d", cut - cut_before, index_cut[row]));
    end
    if (index_stray_high[row] >= 0
        && (stray - stray_before < index_stray_low[row] || stray - stray_before > index_stray_high[row])) begin
      fail($sformatf("STAT_STRAY rose by %0d, expected %0d to %0d", stray - stray_before,
                     index_stray_low[row], index_stray_high[row]));
    end
    read_register(STATUS_ADDR, status);
    if (index_overflow[row] >= 0 && status[3] !== index_overflow[row][0]) begin
      fail($sformatf("STATUS.3 (rx overflow) is %b, expected %0d", status[3], index_overflow[row]));
    end
    $display("case %s: %0d of %0d symbols in %0d blocks, the first %0d cycles after the first rx line",
             case_name, sym_seen, sym_expected, sym_seen / SYMBOLS_PER_BLOCK, block_first[0] - first_word_cycle);
    $display("case %s: STAT_DROP +%0d, STAT_CUT +%0d, STAT_STRAY +%0d, STATUS %h", case_name,
             drop - drop_before, cut - cut_before, stray - stray_before, status);
  endtask

  task automatic end_case();
    wait_symbols();
    wait_idle();
    if (sym_seen != sym_expected) fail($sformatf("%0d symbols, expected %0d", sym_seen, sym_expected));
    check_counters();
    sym_armed = 1'b0;
  endtask

  // One case from its files: registers, set 0, rx lines, set 1 and the run's event
  task automatic play_case(input string name, input bit set0_loaded = 1'b0);
    begin_case(name, set0_loaded);
    fork
      play_rx();
      load_set1();
      case_event();
    join
    end_case();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real core_reset_ns();
    return (CORE_RESET_CORE * core_period_ns > CORE_RESET_RX * rx_period_ns)
           ? CORE_RESET_CORE * core_period_ns : CORE_RESET_RX * rx_period_ns;
  endfunction

  function automatic real rx_reset_ns();
    return (RX_RESET_RX * rx_period_ns > RX_RESET_CORE * core_period_ns)
           ? RX_RESET_RX * rx_period_ns : RX_RESET_CORE * core_period_ns;
  endfunction

  function automatic real cfg_reset_ns();
    return CFG_RESET_CFG * 2.0 * core_period_ns;
  endfunction

  // A pin falls at an odd offset after an edge of its own clock, well ahead of
  // the next one, as the interface specification assumes
  task automatic pulse_core_reset();
    @(core_drive);
    #(0.137);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset();
    @(rx_drive);
    #(0.211);
    rx_rst_n = 1'b0;
    #(rx_reset_ns());
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    @(cfg_drive);
    #(0.173);
    cfg_rst_n = 1'b0;
    #(cfg_reset_ns());
    cfg_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Transfers offered in every cycle around a reset
  // --------------------------------------------------------------------------

  bit          offers_on          = 1'b0;
  int          offer_index        = 0;
  int          offer_first_after  = -1;
  int          offer_writes_after = 0;
  int          offer_reads_after  = 0;
  int          offer_first_write  = -1;
  int          offer_first_read   = -1;
  logic [11:0] offer_address      = NCO_PHASE_ADDR;
  logic [31:0] offer_data         = 32'h0;

  // Coefficient words of offer_words, restarting at pair 0 with each core reset
  task automatic offer_coefficients(input bit complete_set);
    int waited;
    bit reset_seen;
    int edges_after;
    bit complete;

    offer_index       = 0;
    offer_first_after = -1;
    reset_seen        = 1'b0;
    edges_after       = 0;
    waited            = 0;
    complete          = 1'b0;
    @(core_drive);
    while (offers_on || (complete_set && offer_index < SET_WORDS)) begin
      coef_valid = 1'b1;
      coef_pair  = offer_index[7:0];
      coef_data  = offer_words[offer_index % SET_WORDS];
      @(core_sample);
      if (core_rst_n !== 1'b1) begin
        offer_index = 0;
        reset_seen  = 1'b1;
        edges_after = 0;
      end else begin
        if (reset_seen) edges_after++;
        if (coef_ready === 1'b1 && offer_index < SET_WORDS) begin
          if (reset_seen && offer_first_after < 0) offer_first_after = edges_after;
          offer_index++;
          waited   = 0;
          complete = complete_set && offer_index == SET_WORDS;
        end else if (offer_index < SET_WORDS) begin
          waited++;
          if (waited > COEF_WAIT) fail($sformatf("coef_ready low for %0d cycles while a word was offered", COEF_WAIT));
        end
      end
      @(core_drive);
      if (complete) begin
        swap_guard     = 1'b1;
        swap_guard_end = 0;
        complete       = 1'b0;
      end
    end
    coef_valid = 1'b0;
  endtask

  // A write of offer_data to offer_address and a read of ID in every cycle
  task automatic offer_writes();
    bit reset_seen;
    int edges_after;

    offer_writes_after = 0;
    offer_first_write  = -1;
    reset_seen         = 1'b0;
    edges_after        = 0;
    @(cfg_drive);
    cfg_awaddr = offer_address;
    cfg_wdata  = offer_data;
    cfg_wstrb  = 4'hF;
    cfg_bready = 1'b1;
    while (offers_on) begin
      cfg_awvalid = 1'b1;
      cfg_wvalid  = 1'b1;
      @(cfg_sample);
      if (axi_in_reset()) begin
        reset_seen  = 1'b1;
        edges_after = 0;
      end else begin
        if (reset_seen) edges_after++;
        if (cfg_bvalid === 1'b1) begin
          if (cfg_bresp !== OKAY) fail($sformatf("write around a reset: response %b", cfg_bresp));
        end
        if (cfg_awready === 1'b1 && cfg_wready === 1'b1 && reset_seen) begin
          offer_writes_after++;
          if (offer_first_write < 0) offer_first_write = edges_after;
        end
      end
      @(cfg_drive);
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (2) @(cfg_drive);
  endtask

  task automatic offer_reads();
    bit reset_seen;
    int edges_after;

    offer_reads_after = 0;
    offer_first_read  = -1;
    reset_seen        = 1'b0;
    edges_after       = 0;
    @(cfg_drive);
    cfg_araddr = ID_ADDR;
    cfg_rready = 1'b1;
    while (offers_on) begin
      cfg_arvalid = 1'b1;
      @(cfg_sample);
      if (axi_in_reset()) begin
        reset_seen  = 1'b1;
        edges_after = 0;
      end else begin
        if (reset_seen) edges_after++;
        if (cfg_rvalid === 1'b1 && (cfg_rresp !== OKAY || cfg_rdata !== ID_VALUE)) begin
          fail($sformatf("read of ID around a reset: %h, response %b", cfg_rdata, cfg_rresp));
        end
        if (cfg_arready === 1'b1 && reset_seen) begin
          offer_reads_after++;
          if (offer_first_read < 0) offer_first_read = edges_after;
        end
      end
      @(cfg_drive);
    end
    cfg_arvalid = 1'b0;
    repeat (2) @(cfg_drive);
  endtask

  // Offers start lead core cycles ahead of the pulse and go on 40 cycles after it
  task automatic reset_with_offers(input int which, input bit coefficients, input bit complete_set,
                                   input int lead = 24);
    offers_on = 1'b1;
    fork
      if (coefficients) offer_coefficients(complete_set);
      offer_writes();
      offer_reads();
      begin
        repeat (lead) @(core_drive);
        case (which)
          0: pulse_core_reset();
          1: pulse_rx_reset();
          default: pulse_cfg_reset();
        endcase
        repeat (40) @(core_drive);
        offers_on = 1'b0;
      end
    join
    if (offer_first_write < 0 || offer_first_read < 0) begin
      fail("no AXI transfer accepted in the 20 cfg_clk cycles after the reset ended");
    end
    if (coefficients && offer_first_after < 0) begin
      fail("no coefficient word accepted in the 40 cycles after the reset ended");
    end
    if (lead != 24) return;
    $display("%s reset: first write accepted %0d cfg cycles after release, first read %0d%s",
             which == 0 ? "core" : which == 1 ? "rx" : "cfg", offer_first_write, offer_first_read,
             coefficients ? $sformatf(", first coefficient word %0d core cycles", offer_first_after) : "");
  endtask

  // The run's event inside a case, at the rx line given in index.txt
  task automatic case_event();
    if (index_event[row] < 0) return;
    wait (rx_line_now >= index_event[row]);
    case (test_name)
      "reset_core": core_reset_in_traffic();
      "reset_rx": pulse_rx_reset();
      "reset_cfg": cfg_reset_in_traffic();
      default: fail("bench: an event in a case of a run that has none");
    endcase
  endtask

  // The core reset ends the packet: rx stops before the next block start and
  // only a prefix of the case's symbols leaves
  task automatic core_reset_in_traffic();
    rx_stop_at_start = 1'b1;
    offer_address    = NCO_FREQ_ADDR;
    offer_data       = 32'h0BADF00D;
    fork
      reset_with_offers(0, 1'b1, 1'b0);
      begin
        wait (core_rst_n === 1'b0);
        repeat (2) @(core_drive);
        sym_armed = 1'b0;
      end
    join
  endtask

  task automatic cfg_reset_in_traffic();
    offer_address = NCO_PHASE_ADDR;
    offer_data    = 32'h5EED1234;
    reset_with_offers(2, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    play_case("workload");
  endtask

  // Steady state leaves out the first block and the last three, whose output
  // waits for the idle timeout and the flush blocks behind them
  task automatic run_throughput();
    longint largest;
    longint step;

    play_case("throughput");
    if (block_count < 8) fail("the throughput case has fewer than 8 blocks");
    largest = 0;
    for (int b = 1; b + 4 < block_count; b++) begin
      step = block_first[b + 1] - block_first[b];
      $display("block %0d to %0d: %0d cycles", b, b + 1, step);
      if (step > largest) largest = step;
    end
    $display("FIGURE block_cycles %0d", largest);
  endtask

  task automatic run_coef();
    logic [31:0] status;
    logic [31:0] status_after;
    int          waited;

    // Set 1 swapped in during a packet
    play_case("coef_packet");
    read_register(STATUS_ADDR, status);
    if (status[2] !== 1'b0) fail("STATUS reports a set waiting for its swap after the packet");

    // coef_ready falls when the coefficient gate closes while idle
    waited = 0;
    do begin
      @(core_sample);
      waited++;
    end while (coef_ready === 1'b1 && waited < 4000);
    if (coef_ready === 1'b1) begin
      $display("note: coef_ready stayed high for %0d idle cycles; the load starts with the gate open", waited);
    end else begin
      $display("coef_ready fell %0d cycles after the packet; the load starts at once", waited);
    end

    // A set between packets, shuffled, with pauses
    load_case("coef_between");
    load_coef_set(0, 1'b1, index_omit_pair[row], index_twice_pair[row]);
    read_register(STATUS_ADDR, status_after);
    if (status_after[2] !== 1'b1) fail("STATUS does not report a complete set after 256 transfers");
    if (status_after[1] !== status[1]) fail("STATUS active bank changed before the swap");
    repeat (600) @(core_drive);
    play_case("coef_between", 1'b1);
    read_register(STATUS_ADDR, status);
    if (status[1] === status_after[1]) fail("STATUS active bank did not change with the swap");
    if (status[2] !== 1'b0) fail("STATUS still reports a complete set after its swap");
  endtask

  task automatic run_cfo_full();
    play_case("cfo_full");
    play_case("cfo_fine");
  endtask

  task automatic run_cfo_line();
    play_case("cfo_line");
  endtask

  task automatic run_gap();
    play_case("gap");
    play_case("gap_edge");
    play_case("gap_reload");
  endtask

  task automatic run_pause();
    play_case("pause");
  endtask

  task automatic run_reset_core();
    logic [31:0] drop;
    logic [31:0] cut;
    logic [31:0] stray;
    logic [31:0] status;
    logic [31:0] value;

    // In mid-traffic
    load_offer_words("reset_core_after");
    begin_case("reset_core_traffic");
    fork
      play_rx();
      case_event();
    join
    repeat (200) @(core_drive);
    if (sym_seen == 0) fail("no symbol left before the core reset; the reset did not hit mid-traffic");
    $display("core reset in traffic after %0d symbols", sym_seen);
    read_counters(drop, cut, stray);
    if (drop !== 0 || cut !== 0) fail($sformatf("STAT_DROP %0d, STAT_CUT %0d after a core reset", drop, cut));
    expect_register(NCO_FREQ_ADDR, offer_data, 32'hFFFFFFFF, "(written around the core reset)");

    // Transfers in each cycle of a crossing: one stray word, reset at offsets after it
    for (int offset = 0; offset < 8; offset++) begin
      send_strays(1);
      repeat (offset) @(core_drive);
      pulse_core_reset();
      repeat (64) @(core_drive);
      read_register(STAT_STRAY_ADDR, stray);
      if (stray !== 0) fail($sformatf("STAT_STRAY %0d after a core reset %0d cycles after a word", stray, offset));
    end

    // A read of a live core register cut by a core reset
    for (int offset = 0; offset < 4; offset++) begin
      fork
        begin
          logic [1:0] response;
          bit         lost;
          axi_read(STATUS_ADDR, value, response, lost);
        end
        begin
          repeat (offset + 1) @(cfg_drive);
          pulse_core_reset();
        end
      join
      repeat (8) @(cfg_drive);
      expect_register(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "after a core reset during a read");
    end

    // Reset falling in each cycle of a write, a read and a coefficient transfer
    offer_address = NCO_FREQ_ADDR;
    for (int lead = 1; lead <= 8; lead++) reset_with_offers(0, 1'b1, 1'b0, lead);
    expect_register(NCO_FREQ_ADDR, offer_data, 32'hFFFFFFFF, "(written around core resets)");

    // While idle, with the next case's set 0 offered around the edges
    send_strays(3);
    repeat (32) @(core_drive);
    read_register(STAT_STRAY_ADDR, stray);
    if (stray !== 3) fail($sformatf("STAT_STRAY %0d after 3 stray words", stray));
    offer_address = TRK_GAIN_ADDR;
    offer_data    = 32'h00000305;
    reset_with_offers(0, 1'b1, 1'b1);
    read_counters(drop, cut, stray);
    if (drop !== 0 || cut !== 0 || stray !== 0) begin
      fail($sformatf("counters %0d %0d %0d after a core reset, expected 0", drop, cut, stray));
    end
    read_register(STATUS_ADDR, status);
    if (status[2] !== 1'b1) fail("the set loaded across the core reset is not complete");
    expect_register(TRK_GAIN_ADDR, offer_data, REG_FIELDS[5], "(written around the core reset)");

    // A packet with that set
    play_case("reset_core_after", 1'b1);
  endtask

  task automatic run_reset_rx();
    logic [31:0] stray;
    logic [31:0] stray_after;
    int          open_before;

    // In mid-block: the block is cut
    play_case("reset_rx_cut");

    // While idle, with stray words offered around the edges: none counts from
    // an edge in reset, and at most the FIFO's 16 and the release's few are lost
    read_register(STAT_STRAY_ADDR, stray);
    open_before = strays_open;
    fork
      send_strays(60);
      begin
        repeat (20) @(rx_drive);
        pulse_rx_reset();
      end
    join
    repeat (64) @(core_drive);
    read_register(STAT_STRAY_ADDR, stray_after);
    if (stray_after - stray > strays_open - open_before || stray_after - stray + 20 < strays_open - open_before) begin
      fail($sformatf("STAT_STRAY rose by %0d for %0d words outside reset around an rx reset",
                     stray_after - stray, strays_open - open_before));
    end
    $display("rx reset while idle: %0d of %0d stray words outside reset counted", stray_after - stray,
             strays_open - open_before);

    // One word in each cycle of its crossing when the reset falls
    for (int offset = 0; offset < 8; offset++) begin
      read_register(STAT_STRAY_ADDR, stray);
      send_strays(1);
      repeat (offset) @(rx_drive);
      pulse_rx_reset();
      repeat (40) @(core_drive);
      read_register(STAT_STRAY_ADDR, stray_after);
      if (stray_after - stray > 1) begin
        fail($sformatf("STAT_STRAY rose by %0d for one word before an rx reset", stray_after - stray));
      end
    end

    play_case("reset_rx_after");
  endtask

  task automatic run_reset_cfg();
    logic [31:0] status;

    // During AXI traffic in a packet: registers return to reset values, the
    // packet keeps its working copy
    play_case("reset_cfg_traffic");
    for (int i = 0; i < REGISTERS; i++) begin
      if (!REG_WRITABLE[i]) continue;
      expect_register(REG_ADDR[i], REG_ADDR[i] == offer_address ? offer_data : REG_RESET[i], 32'hFFFFFFFF,
                      "after cfg_rst_n");
    end

    // Reset falling in each cycle of a write and a read
    offer_address = NCO_PHASE_ADDR;
    offer_data    = 32'h7A7A5C5C;
    for (int lead = 1; lead <= 8; lead++) begin
      reset_with_offers(2, 1'b0, 1'b0, lead);
      expect_register(TRK_GAIN_ADDR, REG_RESET[5], 32'hFFFFFFFF, "after cfg_rst_n");
      expect_register(NCO_PHASE_ADDR, offer_data, 32'hFFFFFFFF, "(written after cfg_rst_n)");
      write_register(TRK_GAIN_ADDR, 32'h00000102);
    end

    // All three together from a random state
    random_then_all_resets();
    expect_reset_values("after all three resets");
    for (int i = 10; i < REGISTERS; i++) begin
      expect_register(REG_ADDR[i], REG_RESET[i], 32'hFFFFFFFF, "after all three resets");
    end
    play_case("reset_cfg_after");
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] expected [REGISTERS];
    logic [31:0] status;
    logic [31:0] status_after;
    logic [31:0] stray;

    // Reset values
    for (int i = 0; i < REGISTERS; i++) begin
      expect_register(REG_ADDR[i], REG_RESET[i], 32'hFFFFFFFF, "after reset");
      expected[i] = REG_RESET[i];
    end

    // Byte strobes on every writable register
    for (int i = 0; i < REGISTERS; i++) begin
      logic [31:0] pattern;
      if (!REG_WRITABLE[i]) continue;
      write_register(REG_ADDR[i], 32'h0);
      expected[i] = 32'h0;
      for (int b = 0; b < 4; b++) begin
        pattern = 32'hA5C3_96E1 ^ (32'h11111111 * (b + 1));
        write_register(REG_ADDR[i], pattern, 4'b0001 << b);
        expected[i][8 * b +: 8] = pattern[8 * b +: 8];
        expect_register(REG_ADDR[i], expected[i], REG_FIELDS[i], $sformatf("after a write with strobe %0d", b));
      end
      write_register(REG_ADDR[i], 32'hFFFFFFFF, 4'b0101);
      expected[i] = expected[i] | 32'h00FF00FF;
      expect_register(REG_ADDR[i], expected[i], REG_FIELDS[i], "after a write with strobe 0101");
      write_register(REG_ADDR[i], 32'h0, 4'b0000);
      expect_register(REG_ADDR[i], expected[i], REG_FIELDS[i], "after a write with no strobe");
    end

    // Read-only and unmapped addresses
    for (int i = 0; i < REGISTERS; i++) begin
      if (!REG_WRITABLE[i]) write_register(REG_ADDR[i], 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    for (int i = 0; i < UNMAPPED; i++) begin
      write_register(UNMAPPED_ADDR[i], 32'hFFFFFFFF, 4'hF, SLVERR);
      read_register(UNMAPPED_ADDR[i], value, SLVERR);
      if (value !== 32'h0) fail($sformatf("read of unmapped %h returned %h", UNMAPPED_ADDR[i], value));
    end
    for (int i = 0; i < REGISTERS; i++) begin
      expect_register(REG_ADDR[i], expected[i], REG_WRITABLE[i] ? REG_FIELDS[i] : 32'hFFFFFFFF,
                      "after writes to read-only and unmapped addresses");
    end

    // One read and one write of one address in one cycle
    same_cycle_read_write(NCO_FREQ_ADDR, 32'h13579BDF);
    same_cycle_read_write(GUARD2_ADDR, 32'h2468ACE0);
    same_cycle_read_write(ID_ADDR, 32'h0);

    // Back-pressure and channel order
    write_back_pressure();
    read_back_pressure();
    split_write_valids();
    pending_response_order(NCO_PHASE_ADDR, OKAY, UNMAPPED_ADDR[2], SLVERR);
    pending_response_order(UNMAPPED_ADDR[5], SLVERR, NCO_FREQ_ADDR, OKAY);

    // Registers back to their reset values for the packet
    for (int i = 0; i < REGISTERS; i++) begin
      if (REG_WRITABLE[i]) write_register(REG_ADDR[i], REG_RESET[i]);
    end

    // Stray counter
    read_register(STAT_STRAY_ADDR, stray);
    send_strays(9);
    repeat (40) @(core_drive);
    expect_register(STAT_STRAY_ADDR, stray + 9, 32'hFFFFFFFF, "after 9 stray words");

    // STATUS through a packet and a load
    read_register(STATUS_ADDR, status);
    begin_case("axi_packet");
    read_register(STATUS_ADDR, status_after);
    if (status_after[2:0] !== {1'b1, status[1], 1'b0}) begin
      fail($sformatf("STATUS %h with a set waiting and no packet, before %h", status_after, status));
    end
    fork
      play_rx();
      begin
        wait (rx_line_now >= 300);
        read_register(STATUS_ADDR, value);
        if (value[0] !== 1'b1) fail($sformatf("STATUS.BUSY clear during a packet (%h)", value));
      end
    join
    end_case();
    read_register(STATUS_ADDR, status_after);
    if (status_after[2:0] !== {1'b0, ~status[1], 1'b0}) begin
      fail($sformatf("STATUS %h after the packet, %h before", status_after, status));
    end
    load_coef_set(SET_WORDS);
    read_register(STATUS_ADDR, value);
    if (value[2:0] !== {1'b1, status_after[1], 1'b0}) fail($sformatf("STATUS %h after a second set", value));
    counter_saturation();
  endtask

  task automatic same_cycle_read_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [1:0]  write_response;
    bit          read_done;
    bit          write_done;
    int          number;

    number = register_number(address);
    read_register(address, old_value);
    @(cfg_drive);
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    do @(cfg_sample); while (cfg_awready !== 1'b1 && cfg_arready !== 1'b1);
    if (!(cfg_awready === 1'b1 && cfg_wready === 1'b1 && cfg_arready === 1'b1)) begin
      fail($sformatf("read and write of %h offered together were not accepted together", address));
    end
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    read_done   = 1'b0;
    write_done  = 1'b0;
    repeat (AXI_WAIT) begin
      @(cfg_sample);
      if (cfg_rvalid === 1'b1 && !read_done) begin
        read_value = cfg_rdata;
        read_done  = 1'b1;
      end
      if (cfg_bvalid === 1'b1 && !write_done) begin
        write_response = cfg_bresp;
        write_done     = 1'b1;
      end
      if (read_done && write_done) break;
    end
    if (!read_done || !write_done) fail("no response to a read and write offered together");
    if (read_value !== old_value) begin
      fail($sformatf("read with a write to %h in one cycle returned %h, old value %h", address, read_value,
                     old_value));
    end
    if (REG_WRITABLE[number]) begin
      if (write_response !== OKAY) fail("write with a read in one cycle not OKAY");
      expect_register(address, data, REG_FIELDS[number], "after a write with a read in one cycle");
      write_register(address, old_value);
    end else if (write_response !== SLVERR) begin
      fail("write to ID with a read in one cycle not SLVERR");
    end
  endtask

  // bready held low: the response stays and no second write is accepted
  task automatic write_back_pressure();
    @(cfg_drive);
    cfg_bready  = 1'b0;
    cfg_awaddr  = NCO_PHASE_ADDR;
    cfg_wdata   = 32'h0F0F0F0F;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    do @(cfg_sample); while (cfg_awready !== 1'b1);
    @(cfg_drive);
    cfg_wdata = 32'hF0F0F0F0;
    repeat (7) begin
      @(cfg_sample);
      if (cfg_awready === 1'b1 || cfg_wready === 1'b1) fail("second write accepted while a response waits");
      if (cfg_bvalid !== 1'b1) fail("cfg_bvalid fell before cfg_bready");
    end
    @(cfg_drive);
    cfg_bready = 1'b1;
    do @(cfg_sample); while (cfg_awready !== 1'b1);
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (3) @(cfg_drive);
    expect_register(NCO_PHASE_ADDR, 32'hF0F0F0F0, 32'hFFFFFFFF, "after two writes under back-pressure");
  endtask

  // The next write offered while a response of the other kind waits: each
  // response taken belongs to its own write
  task automatic pending_response_order(input logic [11:0] first_address, input logic [1:0] first_response,
                                        input logic [11:0] second_address,
                                        input logic [1:0] second_response);
    @(cfg_drive);
    cfg_bready  = 1'b0;
    cfg_awaddr  = first_address;
    cfg_wdata   = 32'h5A5A0F0F;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    do @(cfg_sample); while (cfg_awready !== 1'b1);
    @(cfg_drive);
    cfg_awaddr = second_address;
    cfg_wdata  = 32'h0F0F5A5A;
    repeat (6) @(cfg_sample);
    if (cfg_bvalid !== 1'b1 || cfg_bresp !== first_response) begin
      fail($sformatf("response %b to the write of %h waiting with the next write to %h offered, expected %b",
                     cfg_bresp, first_address, second_address, first_response));
    end

    // First response taken, second write accepted behind it
    @(cfg_drive);
    cfg_bready = 1'b1;
    @(cfg_sample);
    if (cfg_bvalid !== 1'b1 || cfg_bresp !== first_response) begin
      fail($sformatf("response %b taken for the write of %h, expected %b", cfg_bresp, first_address,
                     first_response));
    end
    @(cfg_drive);
    cfg_bready = 1'b0;
    do @(cfg_sample); while (cfg_awready !== 1'b1);
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (4) @(cfg_sample);
    if (cfg_bvalid !== 1'b1 || cfg_bresp !== second_response) begin
      fail($sformatf("response %b to the write of %h after a waiting response, expected %b", cfg_bresp,
                     second_address, second_response));
    end
    @(cfg_drive);
    cfg_bready = 1'b1;
    @(cfg_sample);
    @(cfg_drive);
  endtask

  task automatic read_back_pressure();
    logic [31:0] data;

    @(cfg_drive);
    cfg_rready  = 1'b0;
    cfg_araddr  = ID_ADDR;
    cfg_arvalid = 1'b1;
    do @(cfg_sample); while (cfg_arready !== 1'b1);
    @(cfg_drive);
    cfg_araddr = NCO_PHASE_ADDR;
    repeat (6) begin
      @(cfg_sample);
      if (cfg_arready === 1'b1) fail("second read accepted while a response waits");
      if (cfg_rvalid !== 1'b1 || cfg_rdata !== ID_VALUE) fail("read response changed before cfg_rready");
    end
    @(cfg_drive);
    cfg_rready = 1'b1;
    do @(cfg_sample); while (cfg_arready !== 1'b1);
    @(cfg_drive);
    cfg_arvalid = 1'b0;
    do @(cfg_sample); while (cfg_rvalid !== 1'b1);
    data = cfg_rdata;
    if (data !== 32'hF0F0F0F0) fail($sformatf("second read under back-pressure returned %h", data));
  endtask

  // Address and data of a write offered in different cycles
  task automatic split_write_valids();
    @(cfg_drive);
    cfg_awaddr  = NCO_FREQ_ADDR;
    cfg_awvalid = 1'b1;
    cfg_wdata   = 32'h00C0FFEE;
    cfg_wstrb   = 4'hF;
    repeat (3) @(cfg_drive);
    cfg_wvalid = 1'b1;
    do @(cfg_sample); while (cfg_wready !== 1'b1);
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (3) @(cfg_drive);
    cfg_awaddr = NCO_PHASE_ADDR;
    cfg_wvalid = 1'b1;
    repeat (3) @(cfg_drive);
    cfg_awvalid = 1'b1;
    do @(cfg_sample); while (cfg_awready !== 1'b1);
    @(cfg_drive);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    repeat (3) @(cfg_drive);
    expect_register(NCO_FREQ_ADDR, 32'h00C0FFEE, 32'hFFFFFFFF, "after address ahead of data");
    expect_register(NCO_PHASE_ADDR, 32'h00C0FFEE, 32'hFFFFFFFF, "after data ahead of address");
  endtask

  // STAT_STRAY stops at its maximum
  task automatic counter_saturation();
    logic [31:0] stray;

    read_register(STAT_STRAY_ADDR, stray);
    set_rx_period(core_period_ns);
    send_strays(COUNTER_MAX - stray + 5);
    repeat (40) @(core_drive);
    expect_register(STAT_STRAY_ADDR, COUNTER_MAX, 32'hFFFFFFFF, "after more stray words than it counts");
  endtask

  task automatic run_errors();
    logic [31:0] status;

    play_case("errors_stray");
    play_case("errors_cut");
    play_case("errors_overload");
    play_case("errors_overflow");
    play_case("errors_after");

    // STATUS.3 holds until rx_rst_n, and again until core_rst_n
    pulse_rx_reset();
    repeat (16) @(core_drive);
    read_register(STATUS_ADDR, status);
    if (status[3] !== 1'b0) fail("STATUS.3 still set after rx_rst_n");
    overflow_burst();
    read_register(STATUS_ADDR, status);
    if (status[3] !== 1'b1) fail("STATUS.3 clear after stray words faster than the core reads");
    pulse_core_reset();
    repeat (16) @(core_drive);
    read_register(STATUS_ADDR, status);
    if (status[3] !== 1'b0) fail("STATUS.3 still set after core_rst_n");
  endtask

  // Stray words at twice the core rate fill the FIFO
  task automatic overflow_burst();
    real period_ns;

    period_ns = rx_period_ns;
    set_rx_period(0.5);
    send_strays(100);
    set_rx_period(period_ns);
    repeat (40) @(core_drive);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic, then all three resets at once
  // --------------------------------------------------------------------------

  bit random_on = 1'b0;

  task automatic random_rx();
    while (random_on) begin
      @(rx_drive);
      rx_valid = ($urandom_range(0, 9) < 8);
      rx_start = ($urandom_range(0, 199) == 0);
      rx_data  = 40'({$urandom, $urandom});
    end
    rx_valid = 1'b0;
    rx_start = 1'b0;
  endtask

  task automatic random_coefficients();
    while (random_on) begin
      @(core_drive);
      coef_valid = 1'($urandom_range(0, 1));
      coef_pair  = 8'($urandom);
      coef_data  = {$urandom, $urandom, $urandom, $urandom};
    end
    coef_valid = 1'b0;
  endtask

  task automatic random_axi();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          lost;

    while (random_on) begin
      address = $urandom_range(0, 1) ? REG_ADDR[$urandom_range(1, 9)] : UNMAPPED_ADDR[$urandom_range(0, UNMAPPED - 1)];
      if ($urandom_range(0, 1)) begin
        axi_write(address, $urandom, $urandom, response, lost);
      end else begin
        axi_read(REG_ADDR[$urandom_range(0, REGISTERS - 1)], data, response, lost);
      end
    end
  endtask

  task automatic random_then_all_resets();
    int cycles;

    cycles     = $urandom_range(600, 3000);
    sym_ignore = 1'b1;
    random_on  = 1'b1;
    fork
      random_rx();
      random_coefficients();
      random_axi();
      begin
        repeat (cycles) @(core_drive);
        #($urandom_range(50, 500) / 1000.0);
        random_on  = 1'b0;
        core_rst_n = 1'b0;
        rx_rst_n   = 1'b0;
        cfg_rst_n  = 1'b0;
        fork
          begin
            #(core_reset_ns());
            core_rst_n = 1'b1;
          end
          begin
            #(rx_reset_ns());
            rx_rst_n = 1'b1;
          end
          begin
            #(cfg_reset_ns());
            cfg_rst_n = 1'b1;
          end
        join
      end
    join
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    repeat (8) @(core_drive);
    sym_ignore = 1'b0;
    $display("all three resets after %0d cycles of random traffic", cycles);
    wait_idle();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    real period_ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ns = period_ns;
    core_high_ns = high_part(core_period_ns);
    core_low_ns  = low_part(core_period_ns);
    set_rx_period(LINE_PERIOD_NS);
    read_index();

    // Assertions stay off until the power-up reset is released. The resets act
    // on clock edges, so on the first edges the memory models would judge the
    // random start state of the flops that drive their pins.
    $assertoff;

    // Power-up reset: the pins fall just after time 0 so that each has an edge
    clocks_on = 1'b1;
    #(0.1);
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    #(32 * core_period_ns);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
    $asserton;
    repeat (8) @(cfg_drive);

    $display("test %s, core_clk %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload":   run_workload();
      "throughput": run_throughput();
      "coef":       run_coef();
      "cfo_full":   run_cfo_full();
      "cfo_line":   run_cfo_line();
      "gap":        run_gap();
      "pause":      run_pause();
      "reset_core": run_reset_core();
      "reset_rx":   run_reset_rx();
      "reset_cfg":  run_reset_cfg();
      "axi":        run_axi();
      "errors":     run_errors();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (100) @(core_drive);
    $display("BENCH PASS");
    $finish;
  end

endmodule
