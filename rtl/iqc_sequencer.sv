// ============================================================================
// iqc_sequencer.sv : frames, packets, flush and region enables
// ============================================================================

module iqc_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_reset,

  // FIFO read side
  input  logic        fifo_not_empty,
  output logic        fifo_read,
  output logic        word_valid,
  input  logic        word_start,
  input  logic        word_cut,

  // Derotator input
  output logic        stage_valid,
  output logic        stage_zero,
  output logic        out_valid,
  output logic        out_first,
  output logic        packet_start,

  // Working registers
  output logic        copy_load,
  input  logic [15:0] idle_timeout,

  // Coefficient load
  input  logic        coef_valid,
  input  logic        load_ready,
  input  logic        load_last,
  input  logic        load_active,
  input  logic        set_complete,
  output logic        coef_permit,

  // Block tags
  input  logic        eq_block_start,
  output logic        swap_request,
  input  logic        ifft_valid,
  input  logic        ifft_first,
  output logic        block_flush,

  // Region activity
  input  logic        fft_valid,
  input  logic        eq_busy,
  input  logic        eq_valid,
  input  logic        buffer_busy,
  input  logic        sym_valid,
  input  logic        block_done,
  input  logic        block_done_flush,

  // Region enables
  output logic        front_enable,
  output logic        eq_enable,
  output logic        back_enable,
  output logic        coef_enable,

  // Status
  output logic        busy,
  output logic [15:0] drop_count,
  output logic [15:0] cut_count,
  output logic [15:0] stray_count
);

  // Three flush blocks are needed: the FFT holds back 255 words of its last
  // block and the IFFT 383, and the equalizer passes on only whole blocks.
  localparam logic [1:0] FLUSH_BLOCKS = 2'd3;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACTIVE = 2'd1,
    FLUSH  = 2'd2,
    DRAIN  = 2'd3
  } packet_state_t;

  packet_state_t state;
  packet_state_t state_next;

  logic        read_valid;
  logic [7:0]  frame_word;
  logic        in_frame;
  logic        padding;
  logic        consuming;
  logic        cut_padding;
  logic        word_present;
  logic        start_present;
  logic        plain_present;
  logic        cut_present;
  logic        cut;
  logic        take_word;
  logic        accept_start;
  logic        flush_start;
  logic        drop_start;
  logic        drop_word;
  logic        stray_word;
  logic        emit;
  logic        emit_zero;
  logic        emit_first;
  logic        frame_end;
  logic [1:0]  flush_left;
  logic [7:0]  drop_left;
  logic [15:0] timeout_count;
  logic        timeout;
  logic [3:0]  data_blocks;
  logic        data_done;
  logic        swap_tagged;
  logic        push_swap;
  logic        stage_first;
  logic        stage_packet_start;
  logic        copy_request;
  logic        coef_valid_seen;
  logic        coef_transfer;
  logic        coef_room;
  logic        feeding;
  logic        words_pending;
  logic        front_busy;
  logic        late_busy;
  logic        coef_busy;

  // ==========================================================================
  // FIFO read
  // ==========================================================================

  // The derotator never stalls, so every word is read as soon as it is seen.
  // rx_reset is a term of the read, the word decision and the cut, whose flops
  // it does not clear, so it must change only at clk edges.
  assign fifo_read = fifo_not_empty & front_enable & ~reset & ~rx_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fifo_read;
    end
  end

  assign word_valid = read_valid;

  // ==========================================================================
  // Word decision
  // ==========================================================================

  assign in_frame    = (frame_word != 8'd0);
  assign consuming   = in_frame & ~padding;
  assign cut_padding = in_frame & padding & (state == ACTIVE);

  assign word_present  = read_valid & ~rx_reset;
  assign start_present = word_present & word_start;
  assign plain_present = word_present & ~word_start;
  assign cut_present   = word_present & word_cut;

  // Input side. A word that follows a word lost in the FIFO cuts the frame
  // like a block start inside it.
  assign cut          = consuming & (start_present | cut_present | rx_reset);
  assign take_word    = consuming & plain_present;
  assign accept_start = ~in_frame & start_present & ((state == IDLE) | (state == ACTIVE));
  assign drop_start   = start_present & ((state == FLUSH) | (state == DRAIN));
  assign drop_word    = plain_present & ~consuming & ~cut_padding & (drop_left != 8'd0);
  assign stray_word   = plain_present & ~consuming & ~cut_padding & (drop_left == 8'd0);

  // Output side
  assign flush_start = ~in_frame & (state == FLUSH) & (flush_left != 2'd0);
  assign emit_first  = accept_start | flush_start;
  assign emit_zero   = (in_frame & padding) | cut | flush_start;
  assign emit        = emit_zero | take_word | accept_start;
  assign frame_end   = emit & (frame_word == 8'd255);

  // Frame position
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_word <= '0;
    end else if (emit) begin
      frame_word <= frame_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      padding <= 1'b0;
    end else if (frame_end) begin
      padding <= 1'b0;
    end else if (cut | flush_start) begin
      padding <= 1'b1;
    end
  end

  // Remainder of a dropped block
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_left <= '0;
    end else if (drop_start) begin
      drop_left <= 8'd255;
    end else if (accept_start) begin
      drop_left <= '0;
    end else if (drop_word) begin
      drop_left <= drop_left - 8'd1;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // Idle timeout
  assign timeout = (state == ACTIVE) & ~in_frame & ~accept_start & (timeout_count == idle_timeout);

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_count <= '0;
    end else if (in_frame | emit) begin
      timeout_count <= '0;
    end else if ((state == ACTIVE) & ~timeout) begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  // Flush blocks left to start
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_left <= '0;
    end else if (timeout) begin
      flush_left <= FLUSH_BLOCKS;
    end else if (flush_start) begin
      flush_left <= flush_left - 2'd1;
    end
  end

  // Data blocks not yet released
  assign data_done = block_done & ~block_done_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_blocks <= '0;
    end else begin
      data_blocks <= data_blocks + {3'd0, accept_start} - {3'd0, cut} - {3'd0, data_done};
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE : begin
        if (accept_start) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE : begin
        if (timeout) begin
          state_next = FLUSH;
        end
      end
      FLUSH : begin
        if (~in_frame & (flush_left == 2'd0)) begin
          state_next = DRAIN;
        end
      end
      DRAIN : begin
        if (data_blocks == 4'd0) begin
          state_next = IDLE;
        end
      end
      default : begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign busy = (state != IDLE) | in_frame;

  // ==========================================================================
  // Derotator input stages
  // ==========================================================================

  // The packet start waits one stage for the working registers to load.
  assign copy_request = accept_start & (state == IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid        <= 1'b0;
      stage_first        <= 1'b0;
      stage_zero         <= 1'b0;
      stage_packet_start <= 1'b0;
    end else begin
      stage_valid        <= emit;
      stage_first        <= emit_first;
      stage_zero         <= emit_zero;
      stage_packet_start <= copy_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      out_valid    <= stage_valid;
      out_first    <= stage_first;
      packet_start <= stage_packet_start;
    end
  end

  // Working registers load during reset and at each packet start
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_load <= 1'b1;
    end else begin
      copy_load <= copy_request;
    end
  end

  // ==========================================================================
  // Block tags
  // ==========================================================================

  assign push_swap = set_complete & ~swap_tagged;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_tagged <= 1'b0;
    end else begin
      swap_tagged <= set_complete & (swap_tagged | emit_first);
    end
  end

  iqc_tag_queue u_tag_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (emit_first),
    .push_flush (flush_start),
    .push_swap  (push_swap),
    .mark_flush (cut),
    .swap_pop   (eq_block_start),
    .swap_head  (swap_request),
    .flush_pop  (ifft_valid & ifft_first),
    .flush_head (block_flush)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (drop_start & (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_count <= '0;
    end else if (cut & (cut_count != 16'hFFFF)) begin
      cut_count <= cut_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stray_count <= '0;
    end else if (stray_word & (stray_count != 16'hFFFF)) begin
      stray_count <= stray_count + 16'd1;
    end
  end

  // ==========================================================================
  // Region enables
  // ==========================================================================

  // Every enable leaves its flop directly and is 1 during reset, so that the
  // gated flops see the reset. Enables close once reset has ended and the
  // region is idle.
  assign feeding       = (state == ACTIVE) | (state == FLUSH) | in_frame;
  assign words_pending = fifo_not_empty | read_valid | stage_valid | out_valid;

  // Front: the flush blocks reach the FFT back to back, so its output stays
  // valid until the last word has passed the whole region.
  assign front_busy = rx_reset | feeding | words_pending | fft_valid;

  // Equalizer and back: both stay open for the whole packet, then until the
  // last word has left the IFFT and the output buffer is empty. The eq
  // region's output is the back region's input, so they close together.
  assign late_busy = (state != IDLE) | in_frame | fft_valid | eq_busy | eq_valid |
                     ifft_valid | buffer_busy | sym_valid;

  // Coefficients
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid_seen <= 1'b0;
    end else begin
      coef_valid_seen <= coef_valid;
    end
  end

  assign coef_busy = copy_request | coef_valid_seen | load_active | late_busy;

  // coef_permit is coef_ready before the reset. A word taken now reaches the
  // store one cycle later, so it already counts toward the 256 of the set
  // here. The gate stays open for one cycle after coef_permit, in which the
  // captured word is written.
  assign coef_transfer = coef_valid & coef_permit;
  assign coef_room     = load_ready & ~(coef_transfer & load_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_permit <= 1'b0;
    end else begin
      coef_permit <= coef_busy & coef_room;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_enable <= 1'b1;
      eq_enable    <= 1'b1;
      back_enable  <= 1'b1;
      coef_enable  <= 1'b1;
    end else begin
      front_enable <= front_busy;
      eq_enable    <= late_busy;
      back_enable  <= late_busy;
      coef_enable  <= coef_busy | coef_permit;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) reset || !fifo_read || front_enable);
  assert property (@(posedge clk) reset || !coef_permit || coef_enable);
  assert property (@(posedge clk) reset || !emit || (state != DRAIN));
  assert property (@(posedge clk) reset || !(accept_start && data_blocks == 4'hF));

endmodule
