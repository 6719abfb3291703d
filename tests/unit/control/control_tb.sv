// ============================================================================
// control_tb.sv : sequencer, region enables and handshakes of the top
// ============================================================================

`timescale 1ns / 1ps

module control_tb #(
  parameter int FFT_WIDTH = 12
);

  localparam real CORE_PERIOD  = 0.941;
  localparam real CFG_PERIOD   = 2.0 * CORE_PERIOD;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  GAP_FLUSH    = 2048;
  localparam real MASTER_DELAY = 1.2;
  localparam int  LATE_WAIT    = 32;

  // A cut frame is padded at full rate within 256 cycles, the timeout runs
  // from its end, and GAP_FLUSH covers the three flush blocks and the drain.
  localparam int  CUT_BUSY_LIMIT = 256 + IDLE_CYCLES + GAP_FLUSH;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         rx_valid;
  logic         rx_start;
  logic [39:0]  rx_data;
  logic         coef_valid;
  logic [7:0]   coef_pair;
  logic [127:0] coef_data;
  logic         coef_ready;
  logic         sym_valid;
  logic [47:0]  sym_data;
  logic [11:0]  cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [11:0]  cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [15:0]  scan_out;

  // Test state
  real          rx_period;
  int           errors;
  longint       core_cycle;
  longint       last_word_cycle;
  longint       idle_cycle;
  int           gap_worst;
  int           block_id;
  logic [31:0]  expected_freq;
  logic [31:0]  expected_phase;
  logic [31:0]  read_value;
  logic         expected_bank;
  int           coef_transfers;
  int           sym_words;
  int           data_frames;
  int           packets_started;

  // ==========================================================================
  // Design
  // ==========================================================================

  iqc #(
    .FFT_WIDTH (FFT_WIDTH)
  ) dut (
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
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk is core_clk divided by two with aligned rising edges; both are
  // set in one process so that their edges fall in one time step.
  initial begin
    core_clk   = 1'b0;
    cfg_clk    = 1'b0;
    core_cycle = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      if ((core_cycle % 2) == 0) begin
        cfg_clk = 1'b1;
      end else begin
        cfg_clk = 1'b0;
      end
      core_cycle = core_cycle + 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #(0.29);
    forever begin
      #(rx_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  typedef struct {
    logic   flush;
    logic   swap_expected;
    longint first_cycle;
  } block_record_t;

  block_record_t eq_queue [$];
  block_record_t ifft_queue [$];

  logic   coef_ready_last;
  logic   coef_taken;
  logic   [7:0] coef_taken_pair;
  logic   reset_last;
  logic   rx_reset_last;
  logic   frame_padding;
  logic   frame_data_kind;
  logic   frame_cut;
  int     frame_word;
  logic   [15:0] frame_block;
  logic   [3:0] set_complete_history;
  logic   swap_tagged;
  logic   busy_last;
  logic   previous_frame_flush;
  longint frame_end_cycle;
  int     flush_starts;
  longint return_start;
  int     return_worst;
  int     returns_seen;
  int     words_lost;
  int     starts_lost;

  // Sampled just before each rising core edge: every value is the one that
  // the edge takes.
  always @(negedge core_clk) begin
    #(CORE_PERIOD / 2.0 - 0.05);

    // Region enables
    if (!dut.core_reset) begin
      if (dut.frame_valid && !dut.front_enable) begin
        $display("control_tb: derotator word with the front gate closed at cycle %0d", core_cycle);
        errors = errors + 1;
      end
      if (dut.fft_valid && !dut.eq_enable) begin
        $display("control_tb: FFT word with the eq gate closed at cycle %0d", core_cycle);
        errors = errors + 1;
      end
      if (dut.eq_valid && !dut.back_enable) begin
        $display("control_tb: equalizer word with the back gate closed at cycle %0d", core_cycle);
        errors = errors + 1;
      end
      if (dut.copy_load && !dut.coef_enable) begin
        $display("control_tb: register copy with the coef gate closed at cycle %0d", core_cycle);
        errors = errors + 1;
      end
      if (dut.tracker_update_valid && !dut.back_enable) begin
        $display("control_tb: tracker update with the back gate closed at cycle %0d", core_cycle);
        errors = errors + 1;
      end
    end
    if (rx_reset_last && dut.rx_reset_core && !dut.front_enable) begin
      $display("control_tb: front gate closed during an rx reset at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    if (reset_last && dut.core_reset) begin
      if (!(dut.front_enable && dut.eq_enable && dut.back_enable && dut.coef_enable)) begin
        $display("control_tb: a region gate is closed during reset at cycle %0d", core_cycle);
        errors = errors + 1;
      end
    end
    if (!core_rst_n && (coef_ready || sym_valid)) begin
      $display("control_tb: coef_ready or sym_valid high in reset at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    if (coef_ready && !dut.coef_enable) begin
      $display("control_tb: coef_ready with the coef gate closed at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    if (coef_ready_last && !dut.coef_enable) begin
      $display("control_tb: coef gate closes in the cycle after coef_ready at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    if (sym_valid && !dut.back_enable) begin
      $display("control_tb: sym_valid with the back gate closed at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    // Each handshake reaches the store in the next cycle
    if (coef_taken && !dut.core_reset && (!dut.load_valid || (dut.load_pair !== coef_taken_pair))) begin
      $display("control_tb: word for pair %0d not at the store one cycle after its handshake at cycle %0d",
               coef_taken_pair, core_cycle);
      errors = errors + 1;
    end
    if (!coef_taken && dut.load_valid && !dut.core_reset) begin
      $display("control_tb: word at the store without a handshake at cycle %0d", core_cycle);
      errors = errors + 1;
    end
    coef_taken      = coef_valid && coef_ready && core_rst_n;
    coef_taken_pair = coef_pair;
    if (coef_taken) begin
      coef_transfers = coef_transfers + 1;
    end
    if (sym_valid) begin
      sym_words = sym_words + 1;
    end

    // Derotator input frames
    if (dut.frame_valid && !dut.core_reset) begin
      if (dut.frame_first != (frame_word == 0)) begin
        $display("control_tb: first flag on word %0d of a frame at cycle %0d", frame_word, core_cycle);
        errors = errors + 1;
      end
      if (dut.packet_start && !dut.frame_first) begin
        $display("control_tb: packet start inside a frame at cycle %0d", core_cycle);
        errors = errors + 1;
      end
      if (dut.frame_first) begin
        block_record_t record;
        frame_data_kind = (dut.frame_data != 40'd0);
        frame_cut       = 1'b0;
        frame_block     = dut.frame_data[39:24];
        frame_padding   = !frame_data_kind;
        if (frame_data_kind && (dut.frame_data[23:0] != 24'h00A5C3)) begin
          $display("control_tb: block %0d starts with word %0d", frame_block, dut.frame_data[23:16]);
          errors = errors + 1;
        end
        if (dut.packet_start) begin
          packets_started = packets_started + 1;
          if ((dut.copy_nco_freq !== expected_freq) || (dut.copy_nco_phase !== expected_phase)) begin
            $display("control_tb: packet start with NCO %h/%h, expected %h/%h", dut.copy_nco_freq, dut.copy_nco_phase,
                     expected_freq, expected_phase);
            errors = errors + 1;
          end
        end
        // The flush starts IDLE_TIMEOUT cycles after the last frame
        if (!frame_data_kind && !previous_frame_flush) begin
          if ((core_cycle - frame_end_cycle < IDLE_CYCLES) || (core_cycle - frame_end_cycle > IDLE_CYCLES + 4)) begin
            $display("control_tb: flush starts %0d cycles after the last frame", core_cycle - frame_end_cycle);
            errors = errors + 1;
          end
          flush_starts = flush_starts + 1;
        end
        previous_frame_flush = !frame_data_kind;
        record.flush         = !frame_data_kind;
        record.swap_expected = set_complete_history[1] & ~swap_tagged;
        record.first_cycle   = core_cycle;
        swap_tagged          = set_complete_history[1] & (swap_tagged | 1'b1);
        eq_queue.push_back(record);
        ifft_queue.push_back(record);
      end else if (dut.frame_data == 40'd0) begin
        if (frame_data_kind && !frame_cut) begin
          frame_cut = 1'b1;
          eq_queue[eq_queue.size() - 1].flush     = 1'b1;
          ifft_queue[ifft_queue.size() - 1].flush = 1'b1;
        end
        frame_padding = 1'b1;
      end else begin
        if (!frame_data_kind || frame_cut) begin
          $display("control_tb: data word in a padded frame at cycle %0d", core_cycle);
          errors = errors + 1;
        end
        if ((dut.frame_data[39:24] != frame_block) || (dut.frame_data[23:16] != 8'(frame_word)) ||
            (dut.frame_data[15:0] != 16'hA5C3)) begin
          $display("control_tb: word %h in place of block %0d word %0d", dut.frame_data, frame_block, frame_word);
          errors = errors + 1;
        end
      end
      frame_word = (frame_word + 1) % 256;
      if (frame_word == 0) begin
        frame_end_cycle = core_cycle;
        if (frame_data_kind && !frame_cut) begin
          data_frames = data_frames + 1;
        end
        frame_padding = 1'b0;
      end
    end else if (frame_padding && (frame_word != 0) && !dut.core_reset) begin
      $display("control_tb: padding not at full rate at cycle %0d", core_cycle);
      errors = errors + 1;
      frame_padding = 1'b0;
    end

    // Block tags
    if (dut.eq_block_start && !dut.core_reset) begin
      if (eq_queue.size() == 0) begin
        $display("control_tb: equalizer block without a derotator block");
        errors = errors + 1;
      end else begin
        block_record_t record;
        record = eq_queue.pop_front();
        if (dut.swap_request !== record.swap_expected) begin
          $display("control_tb: swap request %b for the block of cycle %0d", dut.swap_request, record.first_cycle);
          errors = errors + 1;
        end
      end
    end
    if (dut.ifft_valid && dut.ifft_first && !dut.core_reset) begin
      if (ifft_queue.size() == 0) begin
        $display("control_tb: IFFT block without a derotator block");
        errors = errors + 1;
      end else begin
        block_record_t record;
        record = ifft_queue.pop_front();
        if (dut.block_flush !== record.flush) begin
          $display("control_tb: block flush %b for the block of cycle %0d", dut.block_flush, record.first_cycle);
          errors = errors + 1;
        end
      end
    end
    set_complete_history = {set_complete_history[2:0], dut.set_complete};
    if (!dut.set_complete) begin
      swap_tagged = 1'b0;
    end

    // Tracker return, from the last IFFT word of a data block
    if (dut.ifft_data_end && dut.copy_loop_enable && !dut.core_reset) begin
      return_start = core_cycle;
    end
    if (dut.update_valid && (return_start >= 0)) begin
      if (int'(core_cycle - return_start) > return_worst) begin
        return_worst = int'(core_cycle - return_start);
      end
      return_start = -1;
      returns_seen = returns_seen + 1;
    end

    // Packet end
    if (busy_last && !dut.busy && !dut.core_reset) begin
      idle_cycle = core_cycle;
      if (int'(idle_cycle - last_word_cycle) - IDLE_CYCLES > gap_worst) begin
        gap_worst = int'(idle_cycle - last_word_cycle) - IDLE_CYCLES;
      end
    end
    coef_ready_last = coef_ready;
    reset_last      = dut.core_reset;
    rx_reset_last   = dut.rx_reset_core;
    busy_last       = dut.busy;
  end

  // Words lost in the FIFO
  always @(posedge rx_clk) begin
    if (dut.u_rx_fifo.lost) begin
      words_lost = words_lost + 1;
      if (dut.u_rx_fifo.input_start) begin
        starts_lost = starts_lost + 1;
      end
    end
  end

  // AXI master view
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  logic        core_pin_last;
  int          core_edges      = 100;
  int          edge_number;
  int          writes_open     = 0;
  int          reads_open      = 0;
  int          write_responses = 0;
  int          read_responses  = 0;

  // The master's inputs arrive MASTER_DELAY after the outputs change, as the
  // output budget allows. It looks at them only at rising cfg_clk edges, so
  // its view at an edge is the output MASTER_DELAY ahead of that edge.
  always @(posedge cfg_clk) begin
    #(CFG_PERIOD - MASTER_DELAY);
    seen_awready = cfg_awready;
    seen_wready  = cfg_wready;
    seen_bvalid  = cfg_bvalid;
    seen_bresp   = cfg_bresp;
    seen_arready = cfg_arready;
    seen_rvalid  = cfg_rvalid;
    seen_rresp   = cfg_rresp;
    seen_rdata   = cfg_rdata;
  end

  // Rising cfg_clk edges since core_rst_n last changed, which is never at an
  // edge
  always @(posedge cfg_clk) begin
    if (core_rst_n !== core_pin_last) begin
      core_edges = 1;
    end else begin
      core_edges = core_edges + 1;
    end
    core_pin_last = core_rst_n;
  end

  task automatic compare_handshake(input string channel, input logic block_view, input logic master_view);
    if (block_view !== master_view) begin
      $display("control_tb: %s handshake %b at the block, %b at the master, cfg_clk edge %0d after core_rst_n %s",
               channel, block_view, master_view, edge_number, core_rst_n ? "rose" : "fell");
      errors = errors + 1;
    end
  endtask

  // Sampled just before each rising cfg_clk edge. core_rst_n alone holds the
  // port from the fourth edge after its fall to the third after its rise.
  always @(negedge cfg_clk) begin
    #(CFG_PERIOD / 2.0 - 0.05);
    edge_number = ((core_rst_n !== core_pin_last) ? 0 : core_edges) + 1;
    if (cfg_rst_n !== 1'b1) begin
      writes_open = 0;
      reads_open  = 0;
    end else begin
      compare_handshake("write address", cfg_awvalid & cfg_awready, cfg_awvalid & seen_awready);
      compare_handshake("write data", cfg_wvalid & cfg_wready, cfg_wvalid & seen_wready);
      compare_handshake("write response", cfg_bvalid & cfg_bready, seen_bvalid & cfg_bready);
      compare_handshake("read address", cfg_arvalid & cfg_arready, cfg_arvalid & seen_arready);
      compare_handshake("read response", cfg_rvalid & cfg_rready, seen_rvalid & cfg_rready);
      if (((core_rst_n === 1'b0) && (edge_number >= 4)) || ((core_rst_n === 1'b1) && (edge_number <= 3))) begin
        if ({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b00000) begin
          $display("control_tb: AXI ready or valid high at cfg_clk edge %0d after core_rst_n %s", edge_number,
                   core_rst_n ? "rose" : "fell");
          errors = errors + 1;
        end
      end

      // Transfers as the master counts them
      if (seen_bvalid && cfg_bready) begin
        write_responses = write_responses + 1;
        if (writes_open == 0) begin
          $display("control_tb: write response with no write open at %0.3f ns", $realtime);
          errors = errors + 1;
        end else begin
          writes_open = writes_open - 1;
        end
      end
      if (seen_rvalid && cfg_rready) begin
        read_responses = read_responses + 1;
        if (reads_open == 0) begin
          $display("control_tb: read response with no read open at %0.3f ns", $realtime);
          errors = errors + 1;
        end else begin
          reads_open = reads_open - 1;
        end
      end
      if (cfg_awvalid && cfg_wvalid && seen_awready && seen_wready) begin
        writes_open = writes_open + 1;
      end
      if (cfg_arvalid && seen_arready) begin
        reads_open = reads_open + 1;
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic send_words(input int id, input int first_word, input int count, input logic with_start);
    for (int word = first_word; word < first_word + count; word++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_start = with_start && (word == first_word);
      rx_data  = {16'(id), 8'(word), 16'hA5C3};
      last_word_cycle = core_cycle;
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
  endtask

  task automatic send_block(input int id);
    send_words(id, 0, 256, 1'b1);
  endtask

  // Blocks back to back, with words burst_first to burst_last (counted from
  // the first block's start) every 0.5 ns, so that the FIFO overflows
  task automatic send_burst(input int id, input int blocks, input int burst_first, input int burst_last);
    real line_period;
    line_period = rx_period;
    for (int index = 0; index < 256 * blocks; index++) begin
      @(negedge rx_clk);
      rx_period = ((index >= burst_first) && (index <= burst_last)) ? 0.5 : line_period;
      rx_valid  = 1'b1;
      rx_start  = ((index % 256) == 0);
      rx_data   = {16'(id + index / 256), 8'(index % 256), 16'hA5C3};
      last_word_cycle = core_cycle;
    end
    @(negedge rx_clk);
    rx_period = line_period;
    rx_valid  = 1'b0;
    rx_start  = 1'b0;
  endtask

  task automatic rx_wait(input int cycles);
    repeat (cycles) @(negedge rx_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    @(negedge core_clk);
    while ((dut.busy || dut.u_sequencer.words_pending) && (cycles < limit)) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (cycles >= limit) begin
      $display("control_tb: still busy after %0d cycles", limit);
      errors = errors + 1;
    end
  endtask

  // Offers words in bursts; each handshake moves to the next pair
  task automatic load_coefficients(input int words, input int burst, input int pause);
    int sent;
    int run;
    sent = 0;
    run  = 0;
    @(negedge core_clk);
    while (sent < words) begin
      coef_valid = 1'b1;
      coef_pair  = 8'(sent);
      coef_data  = {4{32'(sent)}};
      #(CORE_PERIOD / 2.0 - 0.02);
      if (coef_ready) begin
        sent = sent + 1;
        run  = run + 1;
      end
      @(negedge core_clk);
      if ((run == burst) && (pause > 0)) begin
        coef_valid = 1'b0;
        run        = 0;
        core_wait(pause);
      end
    end
    coef_valid = 1'b0;
  endtask

  // Offers a word in every cycle and counts the handshakes
  task automatic offer_coefficients(input int cycles, output int accepted);
    accepted = 0;
    @(negedge core_clk);
    repeat (cycles) begin
      coef_valid = 1'b1;
      coef_pair  = 8'(accepted);
      coef_data  = {4{32'(accepted)}};
      #(CORE_PERIOD / 2.0 - 0.02);
      if (coef_ready) begin
        accepted = accepted + 1;
      end
      @(negedge core_clk);
    end
    coef_valid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_bready  = 1'b1;
    @(negedge cfg_clk);
    while (!cfg_awready) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    while (!cfg_bvalid) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    cfg_rready  = 1'b1;
    @(negedge cfg_clk);
    while (!cfg_arready) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) begin
      @(negedge cfg_clk);
    end
    data = cfg_rdata;
    @(negedge cfg_clk);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      $display("control_tb: %s reads %h, expected %h", name, value, expected);
      errors = errors + 1;
    end
  endtask

  task automatic expect_gates_closed(input string when);
    int cycles;
    cycles = 0;
    while ((dut.front_enable || dut.eq_enable || dut.back_enable || dut.coef_enable) && (cycles < 400)) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (cycles >= 400) begin
      $display("control_tb: gates still open %0s (%b%b%b%b)", when, dut.front_enable, dut.eq_enable,
               dut.back_enable, dut.coef_enable);
      errors = errors + 1;
    end
  endtask

  task automatic expect_count(input int actual, input int expected, input string name);
    if (actual != expected) begin
      $display("control_tb: %0d %s, expected %0d", actual, name, expected);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_sequence();
    int  cut_expected;
    int  drop_expected;
    int  sym_expected;
    int  frames_before;
    logic [31:0] stray_before;

    cut_expected  = 0;
    drop_expected = 0;

    // ------------------------------------------------------------------------
    // Packet of five blocks
    // ------------------------------------------------------------------------
    for (int block = 0; block < 5; block++) begin
      send_block(block_id);
      block_id = block_id + 1;
    end
    wait_idle(6000);
    expect_count(data_frames, 5, "data frames");
    expect_count(packets_started, 1, "packet starts");
    expected_bank = ~expected_bank;
    expect_register(12'h030, {30'd0, expected_bank, 1'b0}, "STATUS after the first swap");
    core_wait(40);
    expect_count(sym_words, 5 * 224, "symbol words");
    expect_gates_closed("after a packet");

    // ------------------------------------------------------------------------
    // Stray words while idle
    // ------------------------------------------------------------------------
    send_words(9000, 7, 10, 1'b0);
    core_wait(20);
    expect_register(12'h03C, 32'd10, "STAT_STRAY");
    expect_count(packets_started, 1, "packet starts");
    expect_gates_closed("after stray words");

    // ------------------------------------------------------------------------
    // Cut block, next set loaded during the packet
    // ------------------------------------------------------------------------
    expected_freq = 32'h00FF00FF;
    axi_write(12'h00C, expected_freq);
    frames_before = data_frames;
    fork
      begin
        send_block(block_id);
        send_words(block_id + 1, 0, 100, 1'b1);
        send_block(block_id + 2);
        rx_wait(40);
        send_block(block_id + 3);
        send_block(block_id + 4);
        block_id = block_id + 5;
      end
      begin
        rx_wait(60);
        load_coefficients(256, 256, 0);
      end
    join
    cut_expected = cut_expected + 1;
    wait_idle(6000);
    expect_count(data_frames - frames_before, 3, "data frames around a cut");
    expect_count(packets_started, 2, "packet starts");
    expect_register(12'h038, 32'(cut_expected), "STAT_CUT");
    expected_bank = ~expected_bank;
    expect_register(12'h030, {30'd0, expected_bank, 1'b0}, "STATUS after the second swap");
    axi_read(12'h03C, stray_before);
    if ((stray_before < 10) || (stray_before > 10 + 255)) begin
      $display("control_tb: STAT_STRAY %0d after the cut", stray_before);
      errors = errors + 1;
    end
    expect_gates_closed("after a cut");

    // ------------------------------------------------------------------------
    // Block start inside the gap, then a packet at the minimum gap
    // ------------------------------------------------------------------------
    send_block(block_id);
    send_block(block_id + 1);
    block_id = block_id + 2;
    begin
      longint packet_end;
      packet_end = last_word_cycle;
      while (core_cycle < packet_end + IDLE_CYCLES + 200) begin
        @(negedge core_clk);
      end
      if (!dut.busy) begin
        $display("control_tb: idle before the flush ended");
        errors = errors + 1;
      end
      send_block(block_id);
      block_id      = block_id + 1;
      drop_expected = drop_expected + 1;

      // A second one once the flush blocks are in and the drain has begun
      while (dut.u_sequencer.state != dut.u_sequencer.DRAIN) begin
        @(negedge core_clk);
      end
      send_words(block_id, 0, 20, 1'b1);
      block_id      = block_id + 1;
      drop_expected = drop_expected + 1;
      while (core_cycle < packet_end + IDLE_CYCLES + GAP_FLUSH) begin
        @(negedge core_clk);
      end
    end
    send_block(block_id);
    send_block(block_id + 1);
    block_id = block_id + 2;
    wait_idle(6000);
    expect_count(packets_started, 4, "packet starts");
    expect_register(12'h034, 32'(drop_expected), "STAT_DROP");
    expect_register(12'h03C, stray_before, "STAT_STRAY after the dropped block");

    // ------------------------------------------------------------------------
    // Coefficients in bursts across gate closings
    // ------------------------------------------------------------------------
    // The 256th word comes after a pause and is offered on; no 257th is taken
    load_coefficients(255, 7, 60);
    core_wait(50);
    if (!coef_ready || dut.set_complete) begin
      $display("control_tb: coef_ready %b, set complete %b after 255 words", coef_ready, dut.set_complete);
      errors = errors + 1;
    end
    begin
      int accepted;
      offer_coefficients(40, accepted);
      expect_count(accepted, 1, "words taken after the 255th");
    end
    core_wait(4);
    if (!dut.set_complete) begin
      $display("control_tb: set not complete after loading in bursts");
      errors = errors + 1;
    end
    expect_gates_closed("after loading in bursts");

    // ------------------------------------------------------------------------
    // FIFO overflow
    // ------------------------------------------------------------------------
    // The last 96 words of the second block of each packet overflow the FIFO.
    // The burst ends at the third block's start or a few words into it, so
    // that the start is lost in some runs and lands in the padding of the cut
    // frame in others. Either way the second and third blocks are lost, and
    // the fourth starts at a frame boundary.
    for (int variant = 0; variant < 4; variant++) begin
      int lost_before;
      lost_before   = words_lost;
      frames_before = data_frames;
      send_burst(block_id, 4, 512 - 96, 511 + variant);
      block_id     = block_id + 4;
      cut_expected = cut_expected + 1;
      wait_idle(6000);
      if (words_lost == lost_before) begin
        $display("control_tb: no word lost in overflow run %0d", variant);
        errors = errors + 1;
      end
      expect_count(data_frames - frames_before, 2, "data frames around an overflow");
      expect_register(12'h038, 32'(cut_expected), "STAT_CUT after an overflow");
      expect_register(12'h034, 32'(drop_expected), "STAT_DROP after an overflow");
    end
    read_value = 0;
    axi_read(12'h030, read_value);
    if (read_value[3] !== 1'b1) begin
      $display("control_tb: STATUS %h without the rx overflow bit", read_value);
      errors = errors + 1;
    end
    $display("control_tb: %0d words lost, %0d of them block starts", words_lost, starts_lost);
    expect_gates_closed("after overflows");

    // ------------------------------------------------------------------------
    // rx reset inside a block
    // ------------------------------------------------------------------------
    frames_before = data_frames;
    send_block(block_id);
    send_words(block_id + 1, 0, 150, 1'b1);
    #(0.4);
    rx_rst_n = 1'b0;
    rx_wait(16);
    core_wait(4);
    #(0.3);
    rx_rst_n = 1'b1;
    cut_expected = cut_expected + 1;

    // A block start during the padding would be discarded with the padding
    rx_wait(150);
    send_block(block_id + 2);
    block_id = block_id + 3;
    wait_idle(6000);
    expect_count(data_frames - frames_before, 2, "data frames around an rx reset");
    expect_register(12'h038, 32'(cut_expected), "STAT_CUT after an rx reset");

    // rx reset while idle opens the front region for the FIFO clear
    #(0.2);
    rx_rst_n = 1'b0;
    rx_wait(16);
    core_wait(4);
    rx_rst_n = 1'b1;
    expect_gates_closed("after an rx reset while idle");

    // ------------------------------------------------------------------------
    // Core reset in mid-traffic
    // ------------------------------------------------------------------------
    sym_expected = 224 * data_frames;
    core_wait(100);
    expect_count(sym_words, sym_expected, "symbol words before the core reset");
    fork
      begin
        send_block(block_id);
        send_block(block_id + 1);
        block_id = block_id + 2;
      end
      begin
        rx_wait(400);
        #(0.1);
        core_rst_n = 1'b0;
        core_wait(16);
        rx_wait(4);
        #(0.2);
        core_rst_n = 1'b1;
      end
    join
    frame_word    = 0;
    frame_padding = 1'b0;
    eq_queue.delete();
    ifft_queue.delete();
    swap_tagged = 1'b0;
    wait_idle(6000);
    expect_gates_closed("after a core reset");
    expect_register(12'h034, 32'd0, "STAT_DROP after a core reset");
    expect_register(12'h008, 32'(IDLE_CYCLES), "IDLE_TIMEOUT after a core reset");

    // Packet after the reset, with a fresh set
    load_coefficients(256, 256, 0);
    packets_started = 0;
    frames_before   = data_frames;
    sym_words       = 0;
    for (int block = 0; block < 3; block++) begin
      send_block(block_id);
      block_id = block_id + 1;
    end
    wait_idle(6000);
    core_wait(40);
    expect_count(packets_started, 1, "packet starts after the core reset");
    expect_count(sym_words, 224 * (data_frames - frames_before), "symbol words after the core reset");
    expect_gates_closed("at the end");
    expect_count(coef_transfers, 4 * 256, "coefficient transfers");

    expect_count(flush_starts, 10, "packet flushes");
    $display("control_tb: %0d tracker updates, at most %0d cycles from the last IFFT word to the derotator input",
             returns_seen, return_worst);
    $display("control_tb: GAP_FLUSH measured %0d core cycles (limit %0d)", gap_worst, GAP_FLUSH);
    if (gap_worst > GAP_FLUSH) begin
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // rx reset against a frame cut
  // ==========================================================================

  // Sequencer flops that take a cut
  function automatic logic [15:0] cut_flop(input string name);
    case (name)
      "data_blocks" : return 16'(dut.u_sequencer.data_blocks);
      "padding"     : return 16'(dut.u_sequencer.padding);
      "cut_count"   : return dut.u_sequencer.cut_count;
      "flush_tag"   : return 16'(dut.u_sequencer.u_tag_queue.flush_tag);
      default       : return 16'd0;
    endcase
  endfunction

  task automatic set_cut_flop(input string name, input logic [15:0] value);
    case (name)
      "data_blocks" : dut.u_sequencer.data_blocks = value[3:0];
      "padding"     : dut.u_sequencer.padding = value[0];
      "cut_count"   : dut.u_sequencer.cut_count = value;
      "flush_tag"   : dut.u_sequencer.u_tag_queue.flush_tag = value[7:0];
      default       : ;
    endcase
  endtask

  // rx_rst_n falls alone 0.1 ns ahead of a core_clk edge, 100 words into the
  // first block of a packet. Just after that edge the flop named by split is
  // set back to its value ahead of the edge, as a flop that missed the fall
  // would hold. Nothing else changes these flops at that edge, so where the
  // reset reaches them only through a clocked synchronizer this is no change.
  task automatic run_rx_reset_split(input string split);
    logic [31:0] cut_before;
    logic [31:0] drop_before;
    logic [31:0] value;
    logic [15:0] before_edge;
    logic [15:0] after_edge;
    logic        reset_before_edge;
    int          word_before_edge;
    longint      edge_cycle;
    real         fall_time;
    real         low_time;
    int          frames_before;
    int          packets_before;
    int          symbols_before;

    axi_read(12'h038, cut_before);
    axi_read(12'h034, drop_before);
    frames_before  = data_frames;
    packets_before = packets_started;
    symbols_before = sym_words;
    low_time       = (16.0 * rx_period > 4.0 * CORE_PERIOD) ? 16.0 * rx_period : 4.0 * CORE_PERIOD;

    fork
      send_words(block_id, 0, 110, 1'b1);
      begin
        while (dut.u_sequencer.frame_word < 8'd100) begin
          @(negedge core_clk);
        end
        #(CORE_PERIOD / 2.0 - 0.1);
        rx_rst_n  = 1'b0;
        fall_time = $realtime;

        // State ahead of the edge
        #(0.05);
        if ((dut.u_sequencer.state != dut.u_sequencer.ACTIVE) || dut.u_sequencer.padding ||
            (dut.u_sequencer.data_blocks != 4'd1)) begin
          $display("control_tb: rx_rst_n fell outside the first block of a packet (state %0d, data_blocks %0d)",
                   dut.u_sequencer.state, dut.u_sequencer.data_blocks);
          errors = errors + 1;
        end
        word_before_edge  = dut.u_sequencer.frame_word;
        reset_before_edge = dut.rx_reset_core;
        before_edge       = cut_flop(split);

        @(posedge core_clk);
        #(0.01);
        edge_cycle = core_cycle;
        after_edge = cut_flop(split);
        $display("control_tb: rx_rst_n fell at frame word %0d, rx reset %b ahead of the edge", word_before_edge,
                 reset_before_edge);
        if (split != "none") begin
          set_cut_flop(split, before_edge);
          $display("control_tb: %s was %0d, took %0d at the edge and holds %0d", split, before_edge, after_edge,
                   cut_flop(split));
        end
        if (!reset_before_edge && (after_edge !== before_edge)) begin
          $display("control_tb: %s changed at the edge with the rx reset still low", split);
          errors = errors + 1;
        end

        #(fall_time + low_time - $realtime);
        rx_rst_n = 1'b1;
      end
    join
    block_id = block_id + 1;

    // The cut packet ends
    while (dut.busy && (core_cycle - edge_cycle < CUT_BUSY_LIMIT)) begin
      @(negedge core_clk);
    end
    if (dut.busy) begin
      $display("control_tb: BUSY still set %0d cycles after the cut (state %0d, data_blocks %0d)", CUT_BUSY_LIMIT,
               dut.u_sequencer.state, dut.u_sequencer.data_blocks);
      errors = errors + 1;
    end else begin
      $display("control_tb: BUSY fell %0d cycles after the cut (limit %0d)", core_cycle - edge_cycle, CUT_BUSY_LIMIT);
    end
    axi_read(12'h030, value);
    if (value[0] !== 1'b0) begin
      $display("control_tb: STATUS %h after the cut packet", value);
      errors = errors + 1;
    end
    axi_read(12'h038, value);
    expect_count(value - cut_before, 1, "cuts counted in STAT_CUT");
    expect_count(data_frames - frames_before, 0, "data frames from the cut block");
    expect_count(sym_words - symbols_before, 0, "symbol words from the cut block");

    // A later packet is taken
    symbols_before = sym_words;
    send_block(block_id);
    block_id = block_id + 1;
    wait_idle(6000);
    core_wait(40);
    expect_count(packets_started - packets_before, 2, "packet starts, the cut one included");
    expect_count(data_frames - frames_before, 1, "data frames after the cut");
    expect_count(sym_words - symbols_before, 224, "symbol words after the cut");
    axi_read(12'h034, value);
    expect_count(value - drop_before, 0, "block starts dropped");
    expect_gates_closed("after the cut packet");
  endtask

  // ==========================================================================
  // Late AXI master across a core reset
  // ==========================================================================

  typedef enum {
    AT_WRITE_READY,
    AT_READ_READY,
    AT_WRITE_RESPONSE,
    AT_READ_RESPONSE,
    AT_ONCE
  } fall_point_t;

  function automatic bit fall_point_seen(input fall_point_t point);
    case (point)
      AT_WRITE_READY    : return cfg_awready === 1'b1;
      AT_READ_READY     : return cfg_arready === 1'b1;
      AT_WRITE_RESPONSE : return (cfg_bvalid === 1'b1) && cfg_bready;
      AT_READ_RESPONSE  : return (cfg_rvalid === 1'b1) && cfg_rready;
      default           : return 1'b1;
    endcase
  endfunction

  // core_rst_n falls just after the core_clk edge halfway through the first
  // cfg_clk cycle that begins with the point, for its minimum low time
  // (IQC interface specification, section 4)
  task automatic core_reset_at(input fall_point_t point);
    real low_time;

    low_time = (16.0 * CORE_PERIOD > 4.0 * rx_period) ? 16.0 * CORE_PERIOD : 4.0 * rx_period;
    do begin
      @(posedge cfg_clk);
      #(0.15);
    end while (!fall_point_seen(point));
    #(CORE_PERIOD - 0.15 + 0.02);
    core_rst_n = 1'b0;
    #(low_time);
    core_rst_n = 1'b1;
  endtask

  // The late master drives just after each rising cfg_clk edge and decides at
  // the edge from its own view. Its response ready rises response_wait edges
  // after the request is taken (0: high throughout) and stays high.
  task automatic late_write(input logic [11:0] address, input logic [31:0] data, input int response_wait);
    int edges;
    bit taken;
    bit answered;

    @(posedge cfg_clk);
    #(0.1);
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    cfg_bready  = (response_wait == 0);
    edges       = 0;
    taken       = 1'b0;
    while (!taken && (edges < LATE_WAIT)) begin
      @(posedge cfg_clk);
      edges = edges + 1;
      taken = seen_awready && seen_wready;
    end
    #(0.1);
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    if (!taken) begin
      $display("control_tb: write to %h not taken in %0d cfg_clk cycles", address, LATE_WAIT);
      errors = errors + 1;
      return;
    end

    edges    = 0;
    answered = 1'b0;
    while (!answered && (edges < LATE_WAIT)) begin
      if (edges >= response_wait) begin
        cfg_bready = 1'b1;
      end
      @(posedge cfg_clk);
      edges    = edges + 1;
      answered = seen_bvalid && cfg_bready;
      #(0.1);
    end
    if (!answered) begin
      $display("control_tb: no response in %0d cfg_clk cycles to the write to %h that the master saw taken",
               LATE_WAIT, address);
      errors = errors + 1;
    end else if (seen_bresp !== 2'b00) begin
      $display("control_tb: write to %h answered %b", address, seen_bresp);
      errors = errors + 1;
    end
    cfg_bready = 1'b1;
  endtask

  task automatic late_read(input logic [11:0] address, input int response_wait, output logic [31:0] data);
    int edges;
    bit taken;
    bit answered;

    data = 32'h0;
    @(posedge cfg_clk);
    #(0.1);
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    cfg_rready  = (response_wait == 0);
    edges       = 0;
    taken       = 1'b0;
    while (!taken && (edges < LATE_WAIT)) begin
      @(posedge cfg_clk);
      edges = edges + 1;
      taken = seen_arready;
    end
    #(0.1);
    cfg_arvalid = 1'b0;
    if (!taken) begin
      $display("control_tb: read of %h not taken in %0d cfg_clk cycles", address, LATE_WAIT);
      errors = errors + 1;
      return;
    end

    edges    = 0;
    answered = 1'b0;
    while (!answered && (edges < LATE_WAIT)) begin
      if (edges >= response_wait) begin
        cfg_rready = 1'b1;
      end
      @(posedge cfg_clk);
      edges    = edges + 1;
      answered = seen_rvalid && cfg_rready;
      if (answered) begin
        data = seen_rdata;
      end
      #(0.1);
    end
    if (!answered) begin
      $display("control_tb: no response in %0d cfg_clk cycles to the read of %h that the master saw taken",
               LATE_WAIT, address);
      errors = errors + 1;
    end else if (seen_rresp !== 2'b00) begin
      $display("control_tb: read of %h answered %b", address, seen_rresp);
      errors = errors + 1;
    end
    cfg_rready = 1'b1;
  endtask

  // A write of NCO_FREQ around a core reset: answered once, and written
  task automatic late_write_case(input string name, input fall_point_t point, input int response_wait,
                                 input logic [31:0] data);
    int responses_before;

    responses_before = write_responses;
    fork
      begin
        if (point == AT_ONCE) begin
          wait (core_rst_n === 1'b0);
          repeat (4) @(posedge cfg_clk);
        end
        late_write(12'h00C, data, response_wait);
      end
      core_reset_at(point);
    join
    repeat (16) @(posedge cfg_clk);
    expect_count(write_responses - responses_before, 1, {"write responses, ", name});
    expect_count(writes_open, 0, {"writes unanswered, ", name});
    writes_open = 0;
    expect_register(12'h00C, data, {"NCO_FREQ, ", name});
  endtask

  // A read of NCO_PHASE around a core reset: answered once, with its value
  task automatic late_read_case(input string name, input fall_point_t point, input int response_wait);
    int          responses_before;
    logic [31:0] data;

    responses_before = read_responses;
    fork
      late_read(12'h010, response_wait, data);
      core_reset_at(point);
    join
    repeat (16) @(posedge cfg_clk);
    expect_count(read_responses - responses_before, 1, {"read responses, ", name});
    expect_count(reads_open, 0, {"reads unanswered, ", name});
    reads_open = 0;
    if (data !== expected_phase) begin
      $display("control_tb: NCO_PHASE read as %h, expected %h, %s", data, expected_phase, name);
      errors = errors + 1;
    end
  endtask

  task automatic run_axi_late_master();
    late_write_case("write taken at the fall", AT_WRITE_READY, 0, 32'h5A000001);
    late_write_case("write taken at the fall, bready in the hold", AT_WRITE_READY, 6, 32'h5A000002);
    late_write_case("write response at the fall", AT_WRITE_RESPONSE, 1, 32'h5A000003);
    late_write_case("write offered in the hold", AT_ONCE, 0, 32'h5A000004);
    late_read_case("read taken at the fall", AT_READ_READY, 0);
    late_read_case("read taken at the fall, rready in the hold", AT_READ_READY, 6);
    late_read_case("read response at the fall", AT_READ_RESPONSE, 1);
    expect_gates_closed("after the core resets");
  endtask


  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int    seed;
    int    rx_period_ps;
    string test_name;
    string split;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sequence";
    end
    if (!$value$plusargs("split=%s", split)) begin
      split = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rx_period_ps=%d", rx_period_ps)) begin
      rx_period_ps = 1136;
    end
    void'($urandom(seed));
    rx_period = rx_period_ps / 1000.0;
    $display("control_tb: test %s, rx period %.3f ns", test_name, rx_period);

    errors          = 0;
    gap_worst       = 0;
    block_id        = 1;
    coef_transfers  = 0;
    sym_words       = 0;
    data_frames     = 0;
    packets_started = 0;
    last_word_cycle = 0;
    frame_word      = 0;
    frame_padding   = 1'b0;
    frame_data_kind = 1'b0;
    frame_cut       = 1'b0;
    swap_tagged     = 1'b0;
    set_complete_history = '0;
    coef_ready_last = 1'b0;
    coef_taken      = 1'b0;
    reset_last      = 1'b0;
    rx_reset_last   = 1'b0;
    busy_last       = 1'b0;
    previous_frame_flush = 1'b1;
    frame_end_cycle = 0;
    flush_starts    = 0;
    return_start    = -1;
    return_worst    = 0;
    returns_seen    = 0;
    words_lost      = 0;
    starts_lost     = 0;
    expected_freq   = 32'h0;
    expected_phase  = 32'h0;
    rx_valid    = 1'b0;
    rx_start    = 1'b0;
    rx_data     = '0;
    coef_valid  = 1'b0;
    coef_pair   = '0;
    coef_data   = '0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready  = 1'b0;
    cfg_rready  = 1'b0;
    cfg_awaddr  = '0;
    cfg_araddr  = '0;
    cfg_wdata   = '0;
    cfg_wstrb   = '0;

    // Power-up reset; the pins fall after time zero, so that the
    // synchronizers assert from whatever state they start in.
    core_rst_n  = 1'b1;
    rx_rst_n    = 1'b1;
    cfg_rst_n   = 1'b1;
    #(0.1);
    core_rst_n  = 1'b0;
    rx_rst_n    = 1'b0;
    cfg_rst_n   = 1'b0;
    core_wait(20);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
    expect_gates_closed("after reset");
    expected_bank = dut.active_bank;

    // Registers and a coefficient set while idle
    axi_write(12'h008, 32'(IDLE_CYCLES));
    expected_freq  = 32'h01234567;
    expected_phase = 32'h89ABCDEF;
    axi_write(12'h00C, expected_freq);
    axi_write(12'h010, expected_phase);
    begin
      int accepted;
      offer_coefficients(300, accepted);
      expect_count(accepted, 256, "words taken from 300 offered");
    end
    core_wait(4);
    if (!dut.set_complete) begin
      $display("control_tb: set not complete after 256 words");
      errors = errors + 1;
    end
    expect_gates_closed("after a coefficient load");

    case (test_name)
      "sequence"        : run_sequence();
      "rx_reset_split"  : run_rx_reset_split(split);
      "axi_late_master" : run_axi_late_master();
      default : begin
        $display("control_tb: unknown test %s", test_name);
        errors = errors + 1;
      end
    endcase

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
