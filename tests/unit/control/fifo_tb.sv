// ============================================================================
// fifo_tb.sv : rx FIFO test across clock ratios and resets
// ============================================================================

`timescale 1ns / 1ps

module fifo_tb;

  // Clocks
  real         core_period;
  real         rx_period;
  logic        core_clk;
  logic        rx_clk;
  logic        read_clk;
  logic        core_rst_n;
  logic        rx_rst_n;

  // Synchronized resets
  logic        rx_reset;
  logic        core_reset_rx;
  logic        core_reset;
  logic        rx_reset_core;
  logic        write_reset;
  logic        read_reset;

  // FIFO ports
  logic        in_valid;
  logic        in_start;
  logic [39:0] in_data;
  logic        read_enable;
  logic        not_empty;
  logic        read_start;
  logic        read_cut;
  logic [39:0] read_data;
  logic        overflow;
  logic        front_enable;
  logic        reader_ready;

  // Scoreboard
  logic [41:0] expected [$];
  logic [41:0] popped;
  logic        check_pending;
  logic        read_reset_last;
  logic        armed;
  logic        overflow_event;
  logic        word_lost;
  int          cut_marks;
  int          sequence_number;
  int          words_written;
  int          words_read;
  int          overflow_events;
  int          resets_done;
  int          errors;
  int          slow_reader;
  int          seed;

  // ==========================================================================
  // Design
  // ==========================================================================

  iqc_reset_sync u_reset_rx      (.clk (rx_clk),   .reset_n (rx_rst_n),   .reset (rx_reset));
  iqc_reset_sync u_reset_core_rx (.clk (rx_clk),   .reset_n (core_rst_n), .reset (core_reset_rx));
  iqc_reset_sync u_reset_core    (.clk (core_clk), .reset_n (core_rst_n), .reset (core_reset));

  iqc_sync #(
    .WIDTH (1)
  ) u_reset_rx_core (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (rx_reset),
    .sync_out (rx_reset_core)
  );

  assign write_reset = rx_reset | core_reset_rx;
  assign read_reset  = core_reset | rx_reset_core;

  iqc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (front_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  iqc_rx_fifo dut (
    .write_clk   (rx_clk),
    .write_reset (write_reset),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_data     (in_data),
    .sync_clk    (core_clk),
    .read_clk    (read_clk),
    .read_reset  (read_reset),
    .read_enable (read_enable),
    .not_empty   (not_empty),
    .read_start  (read_start),
    .read_cut    (read_cut),
    .read_data   (read_data),
    .overflow    (overflow)
  );

  // Reader as the sequencer drives it: the gate opens for words and for the
  // read side's reset, and a slow phase lets the FIFO fill.
  assign read_enable = not_empty & front_enable & ~read_reset & reader_ready;

  always_ff @(posedge core_clk) begin
    front_enable <= read_reset | not_empty | ($urandom_range(0, 3) == 0);
    reader_ready <= (slow_reader == 0) | ($urandom_range(0, 7) == 0);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #(rx_period * 0.37);
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  // The first word written after a lost one carries the cut mark
  always @(posedge rx_clk) begin
    if (dut.write && armed) begin
      expected.push_back({word_lost, dut.input_start, dut.input_data});
      words_written = words_written + 1;
      word_lost     = 1'b0;
    end
    if (dut.input_valid & dut.full & ~write_reset & armed) begin
      overflow_events = overflow_events + 1;
      overflow_event  = 1'b1;
      word_lost       = 1'b1;
    end
    if (write_reset) begin
      word_lost = 1'b0;
    end
    in_valid <= ($urandom_range(0, 9) < 8);
    in_start <= sequence_number[0];
    in_data  <= {sequence_number[7:0] ^ 8'h5A, sequence_number};
    sequence_number = sequence_number + 1;
  end

  // ==========================================================================
  // Reader check
  // ==========================================================================

  always @(posedge core_clk) begin
    if (check_pending) begin
      if ({read_cut, read_start, read_data} !== popped) begin
        $display("fifo_tb: read %h, expected %h at %0t", {read_cut, read_start, read_data}, popped, $time);
        errors = errors + 1;
      end
      if (read_cut) begin
        cut_marks = cut_marks + 1;
      end
    end
    check_pending = 1'b0;
    if (read_enable && armed) begin
      if (expected.size() == 0) begin
        $display("fifo_tb: read from an empty FIFO at %0t", $time);
        errors = errors + 1;
      end else begin
        popped        = expected.pop_front();
        check_pending = 1'b1;
        words_read    = words_read + 1;
      end
    end

    // The read side's reset empties the FIFO. rx_rst_n alone reaches it
    // through a clocked synchronizer, so the reader takes words written
    // before the fall until then.
    if (read_reset && !read_reset_last) begin
      expected.delete();
      overflow_event = 1'b0;
    end
    read_reset_last = read_reset;
  end

  // Sticky overflow flag follows the dropped words
  always @(posedge core_clk) begin
    if (overflow & ~overflow_event & ~read_reset & armed) begin
      $display("fifo_tb: overflow flag without a dropped word at %0t", $time);
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pin edges fall between clock edges. The write side stops at the fall,
  // and so does the read side when core_rst_n falls.
  task automatic pulse_reset(input int which, input int core_cycles, input int rx_cycles);
    real length;
    length = (core_cycles * core_period > rx_cycles * rx_period) ? core_cycles * core_period : rx_cycles * rx_period;
    #(0.13 * core_period);
    if (which != 1) begin
      core_rst_n = 1'b0;
    end
    if (which != 0) begin
      rx_rst_n = 1'b0;
    end
    if (which != 1) begin
      expected.delete();
      check_pending  = 1'b0;
      overflow_event = 1'b0;
    end
    word_lost      = 1'b0;
    resets_done    = resets_done + 1;
    #(length);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while (((expected.size() != 0) || not_empty) && (cycles < limit)) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    repeat (8) @(posedge core_clk);
    if ((expected.size() != 0) || not_empty) begin
      $display("fifo_tb: %0d words left after draining", expected.size());
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_period     = 0.941;
    rx_period       = core_period * (0.3 + 2.7 * $urandom_range(0, 1000) / 1000.0);
    sequence_number = 0;
    words_written   = 0;
    words_read      = 0;
    overflow_events = 0;
    resets_done     = 0;
    errors          = 0;
    slow_reader     = 0;
    check_pending   = 1'b0;
    read_reset_last = 1'b0;
    overflow_event  = 1'b0;
    word_lost       = 1'b0;
    cut_marks       = 0;
    front_enable    = 1'b1;
    reader_ready    = 1'b1;
    in_valid        = 1'b0;
    armed           = 1'b0;

    // The pins fall after time zero, so that the synchronizers assert from
    // whatever state they start in.
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    #(0.1);
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    expected.delete();
    word_lost = 1'b0;
    $display("fifo_tb: seed %0d, rx period %.3f ns, core period %.3f ns", seed, rx_period, core_period);

    #(40 * rx_period + 40 * core_period);
    armed      = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;

    // Full-rate reader: every word arrives, in order
    repeat (2000) @(posedge core_clk);
    if (overflow_events != 0) begin
      if (rx_period >= core_period) begin
        $display("fifo_tb: overflow with a reader faster than the writer");
        errors = errors + 1;
      end
    end

    // Resets of each side and both, mid-traffic, at the specified minimum
    // length and at three core and two rx cycles
    for (int round = 0; round < 24; round++) begin
      repeat ($urandom_range(20, 400)) @(posedge core_clk);
      slow_reader = $urandom_range(0, 2) == 0;
      case (round % 6)
        0 : pulse_reset(0, 16, 4);
        1 : pulse_reset(1, 4, 16);
        2 : pulse_reset(2, 16, 16);
        3 : pulse_reset(0, 3, 2);
        4 : pulse_reset(1, 3, 2);
        default : pulse_reset(2, 3, 2);
      endcase
      if ((overflow !== 1'b0) && (round > 0)) begin
        $display("fifo_tb: overflow flag survives reset");
        errors = errors + 1;
      end
    end
    slow_reader = 0;

    // Access right after release
    repeat ($urandom_range(0, 5)) @(posedge core_clk);
    pulse_reset($urandom_range(0, 2), 16, 16);
    repeat (500) @(posedge core_clk);

    // Overflow with a stalled reader
    slow_reader = 1;
    repeat (600) @(posedge core_clk);
    if (overflow_events == 0 || overflow !== 1'b1) begin
      $display("fifo_tb: no overflow reported with a stalled reader");
      errors = errors + 1;
    end
    slow_reader = 0;

    // Drain
    force in_valid = 1'b0;
    wait_drained(2000);
    release in_valid;

    $display("fifo_tb: %0d words written, %0d read, %0d resets, %0d overflows, %0d cut marks",
             words_written, words_read, resets_done, overflow_events, cut_marks);
    if (cut_marks == 0) begin
      $display("fifo_tb: no word read with a cut mark");
      errors = errors + 1;
    end
    if (words_read < 1000) begin
      $display("fifo_tb: too few words read");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
