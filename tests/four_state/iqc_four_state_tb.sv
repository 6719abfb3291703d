// ============================================================================
// iqc_four_state_tb.sv : outputs known after reset and in traffic
// ============================================================================

`timescale 1ns/100fs

module iqc_four_state_tb;

  localparam realtime CORE_HALF  = 0.4705;
  localparam realtime RX_HALF    = 0.568;
  localparam realtime SCAN_HALF  = 2.5;
  localparam int      RUN_CYCLES = 200;

  // Traffic, played after the second reset: a case of plain traffic, three
  // blocks in one packet with a frequency offset and the NCO set to it
  localparam string   CASE          = "reset_core_after";
  localparam int      SET_WORDS     = 256;
  localparam int      RX_DEPTH      = 1024;
  localparam int      SYM_DEPTH     = 1024;
  localparam int      REG_DEPTH     = 16;
  localparam int      AXI_WAIT      = 64;
  localparam int      COEF_WAIT     = 4000;
  localparam int      SYMBOL_WAIT   = 8000;
  localparam int      DRAIN_CYCLES  = 1000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic cfg_clk  = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;
  logic cfg_rst_n;

  // Inputs held idle
  logic         rx_valid    = 1'b0;
  logic         rx_start    = 1'b0;
  logic [39:0]  rx_data     = '0;
  logic         coef_valid  = 1'b0;
  logic [7:0]   coef_pair   = '0;
  logic [127:0] coef_data   = '0;
  logic [11:0]  cfg_awaddr  = '0;
  logic         cfg_awvalid = 1'b0;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_bready  = 1'b0;
  logic [11:0]  cfg_araddr  = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_rready  = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;

  // Outputs
  logic         coef_ready;
  logic         sym_valid;
  logic [47:0]  sym_data;
  logic         cfg_awready;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic [15:0]  scan_out;

  // Checker state
  logic checking   = 1'b0;
  logic zero_armed = 1'b0;
  logic done       = 1'b0;
  int   check_count;
  int   fail_count;

  // Case files, as tests/gen_cases.py writes them
  logic [31:0]  counts     [8];
  logic [41:0]  rx_lines   [RX_DEPTH];
  logic [127:0] coef_words [SET_WORDS];
  logic [43:0]  reg_writes [REG_DEPTH];
  logic [47:0]  sym_words  [SYM_DEPTH];
  int           sym_expected = 0;
  int           sym_seen     = 0;
  logic         sym_armed    = 1'b0;

  iqc u_iqc (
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
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // cfg_clk is core_clk divided by two, rising with every second core edge
  always @(posedge core_clk) cfg_clk = ~cfg_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // True when any bit is X or Z. Icarus 13's $isunknown returns 1 on some
  // known values (an array word at a computed index, a masked task argument
  // late in this run), so the bench does not use it.
  function automatic bit unknown_bits(input logic [127:0] value);
    return (value ^ value) !== '0;
  endfunction

  task automatic check_output(input string name, input logic [15:0] value, input int width, input logic must_be_zero);
    logic [15:0] mask;
    mask = 16'hFFFF >> (16 - width);
    check_count++;
    if (unknown_bits(value & mask)) begin
      fail(name, value & mask, width, "unknown");
    end else if (must_be_zero && ((value & mask) != 0)) begin
      fail(name, value & mask, width, "not 0 in reset");
    end
  endtask

  task automatic fail(input string name, input logic [15:0] value, input int width, input string reason);
    if (width == 1) begin
      fail_text($sformatf("%s %s (%b)", name, reason, value[0]));
    end else begin
      fail_text($sformatf("%s %s (%h)", name, reason, value));
    end
  endtask

  task automatic fail_text(input string text);
    fail_count++;
    if (fail_count == 1) begin
      $display("FOUR_STATE FAIL %s at %0.4f ns", text, $realtime);
      $finish;
    end
  endtask

  // Sampled at every edge of either clock, before that edge updates any flop
  always @(core_clk or cfg_clk) begin
    if (checking) begin
      check_output("sym_valid",   sym_valid,   1,  zero_armed && !core_rst_n);
      check_output("coef_ready",  coef_ready,  1,  zero_armed && !core_rst_n);
      check_output("cfg_awready", cfg_awready, 1,  zero_armed && !(core_rst_n && cfg_rst_n));
      check_output("cfg_wready",  cfg_wready,  1,  zero_armed && !(core_rst_n && cfg_rst_n));
      check_output("cfg_bvalid",  cfg_bvalid,  1,  zero_armed && !(core_rst_n && cfg_rst_n));
      check_output("cfg_arready", cfg_arready, 1,  zero_armed && !(core_rst_n && cfg_rst_n));
      check_output("cfg_rvalid",  cfg_rvalid,  1,  zero_armed && !(core_rst_n && cfg_rst_n));
      check_output("scan_out",    scan_out,    16, zero_armed && !(core_rst_n && rx_rst_n && cfg_rst_n));
    end
  end

  // Every symbol of the case, sampled at each core_clk edge before that edge
  // updates any flop: sym_data known (no bit X or Z) and equal to the case's
  // word, in four-state comparison; no symbol beyond the case's count
  always @(posedge core_clk) begin
    if (sym_armed && sym_valid === 1'b1) begin
      check_count++;
      if (unknown_bits(sym_data)) begin
        fail_text($sformatf("sym_data unknown (%h) at symbol %0d of %0d", sym_data, sym_seen, sym_expected));
      end else if (sym_seen >= sym_expected) begin
        fail_text($sformatf("symbol %0d beyond the %0d of case %s (%h)", sym_seen, sym_expected, CASE, sym_data));
      end else if (sym_data !== sym_words[sym_seen]) begin
        fail_text($sformatf("symbol %0d of case %s: expected %h, seen %h", sym_seen, CASE,
                            sym_words[sym_seen], sym_data));
      end
      sym_seen++;
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The locked bench's own master tasks do not build in Icarus 13, which has
  // no unpacked array parameters, so this bench keeps a minimal master: no
  // resets in traffic, no reads, one coefficient set. Inputs change at
  // falling edges of their own clock, half a period from the rising edge
  // that samples them.

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", CASE, "/"};
    $readmemh({folder, "counts.hex"}, counts);
    if (unknown_bits(counts[0]) || counts[0] == 0 || counts[0] > RX_DEPTH || counts[1] != SET_WORDS
        || counts[2] == 0 || counts[2] > REG_DEPTH || counts[3] == 0 || counts[3] > SYM_DEPTH) begin
      fail_text($sformatf("case %s: counts %h %h %h %h do not fit the bench", CASE, counts[0],
                          counts[1], counts[2], counts[3]));
    end
    $readmemh({folder, "rx.hex"}, rx_lines, 0, counts[0] - 1);
    $readmemh({folder, "coef.hex"}, coef_words, 0, SET_WORDS - 1);
    $readmemh({folder, "regs.hex"}, reg_writes, 0, counts[2] - 1);
    $readmemh({folder, "sym.hex"}, sym_words, 0, counts[3] - 1);
    if (unknown_bits(rx_lines[counts[0] - 1]) || unknown_bits(coef_words[SET_WORDS - 1])
        || unknown_bits(reg_writes[counts[2] - 1]) || unknown_bits(sym_words[counts[3] - 1])) begin
      fail_text($sformatf("case %s: a file is shorter than its count", CASE));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    waited      = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > AXI_WAIT) fail_text($sformatf("write to %h not accepted in %0d cycles", address, AXI_WAIT));
    end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1));
    @(negedge cfg_clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    waited      = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > AXI_WAIT) fail_text($sformatf("no response to the write to %h in %0d cycles", address, AXI_WAIT));
    end while (cfg_bvalid !== 1'b1);
    if (cfg_bresp !== 2'b00) fail_text($sformatf("write to %h: response %b", address, cfg_bresp));
    @(negedge cfg_clk);
    cfg_bready = 1'b0;
  endtask

  task automatic load_coefficients();
    int waited;
    for (int i = 0; i < SET_WORDS; i++) begin
      @(negedge core_clk);
      coef_valid = 1'b1;
      coef_pair  = i[7:0];
      coef_data  = coef_words[i];
      waited     = 0;
      do begin
        @(posedge core_clk);
        if (++waited > COEF_WAIT) fail_text($sformatf("coef_ready low for %0d cycles at pair %0d", COEF_WAIT, i));
      end while (coef_ready !== 1'b1);
    end
    @(negedge core_clk);
    coef_valid = 1'b0;
  endtask

  task automatic play_rx();
    for (int i = 0; i < counts[0]; i++) begin
      @(negedge rx_clk);
      rx_valid = rx_lines[i][41];
      rx_start = rx_lines[i][40];
      rx_data  = rx_lines[i][39:0];
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
  endtask

  task automatic run_traffic();
    int quiet;
    int last;

    load_case();
    for (int i = 0; i < counts[2]; i++) axi_write(reg_writes[i][43:32], reg_writes[i][31:0]);
    load_coefficients();
    sym_expected = counts[3];
    sym_armed    = 1'b1;
    play_rx();
    quiet = 0;
    last  = sym_seen;
    while (sym_seen < sym_expected) begin
      @(posedge core_clk);
      if (sym_seen != last) begin
        last  = sym_seen;
        quiet = 0;
      end else if (++quiet > SYMBOL_WAIT) begin
        fail_text($sformatf("case %s: %0d of %0d symbols, then none for %0d cycles", CASE, sym_seen,
                            sym_expected, SYMBOL_WAIT));
      end
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    $display("case %s: %0d of %0d symbols known and equal to the case", CASE, sym_seen, sym_expected);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each pin is released at a falling edge of its own clock once both of its
  // minimum counts have passed.
  task automatic hold_resets();
    fork
      begin
        fork
          repeat (16) @(posedge core_clk);
          repeat (4) @(posedge rx_clk);
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        fork
          repeat (16) @(posedge rx_clk);
          repeat (4) @(posedge core_clk);
        join
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // The outputs are held to 0 from the first cfg_clk edge after the pins
  // fell, which is also a core_clk edge; the nonblocking writes keep that
  // edge itself out of the check.
  task automatic assert_resets();
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    @(posedge cfg_clk);
    checking   <= 1'b1;
    zero_armed <= 1'b1;
  endtask

  initial begin
    check_count = 0;
    fail_count  = 0;

    // Power-up reset
    assert_resets();
    hold_resets();
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Second reset, asserted between clock edges
    #(0.3);
    zero_armed = 1'b0;
    assert_resets();
    hold_resets();
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Registers, coefficient set 0 and the rx lines of the case
    run_traffic();

    @(negedge core_clk);
    done = 1'b1;
    if (fail_count == 0 && check_count > 0 && sym_seen == sym_expected && sym_expected > 0) begin
      $display("FOUR_STATE PASS %0d checks", check_count);
    end else begin
      $display("FOUR_STATE FAIL %0d failures in %0d checks", fail_count, check_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000);
    if (!done) begin
      $display("FOUR_STATE FAIL sequence did not finish by %0.4f ns", $realtime);
      $finish;
    end
  end

endmodule
