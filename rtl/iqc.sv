// ============================================================================
// iqc.sv : IQ-imbalance and CFO compensator top
// ============================================================================

module iqc #(
  parameter int FFT_WIDTH = 10
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Samples in
  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [39:0]  rx_data,

  // Coefficient load
  input  logic         coef_valid,
  input  logic [7:0]   coef_pair,
  input  logic [127:0] coef_data,
  output logic         coef_ready,

  // Symbols out
  output logic         sym_valid,
  output logic [47:0]  sym_data,

  // AXI4-Lite
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // Test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int W = FFT_WIDTH;

  // Clocks
  logic           core_root_clk;
  logic           rx_root_clk;
  logic           cfg_root_clk;
  logic           front_clk;
  logic           eq_clk;
  logic           back_clk;
  logic           coef_clk;

  // Resets
  logic           core_reset;
  logic           rx_reset;
  logic           rx_reset_core;
  logic           core_reset_rx;
  logic           coef_port_reset;
  logic           sym_port_reset;
  logic           cfg_reset;
  logic           port_cfg_reset;
  logic           port_core_hold;
  logic           port_reset;
  logic           fifo_write_reset;
  logic           fifo_read_reset;

  // Region enables
  logic           front_enable;
  logic           eq_enable;
  logic           back_enable;
  logic           coef_enable;

  // FIFO and frames
  logic           fifo_not_empty;
  logic           fifo_read;
  logic           fifo_start;
  logic           fifo_cut;
  logic [39:0]    fifo_data;
  logic           rx_overflow;
  logic           word_valid;
  logic           stage_valid;
  logic           stage_zero;
  logic           frame_valid;
  logic           frame_first;
  logic [39:0]    frame_data;
  logic           packet_start;

  // Registers and working copies
  logic           copy_load;
  logic [15:0]    idle_timeout;
  logic [31:0]    nco_freq;
  logic [31:0]    nco_phase;
  logic           loop_enable;
  logic [3:0]     gain_freq;
  logic [3:0]     gain_phase;
  logic [127:0]   guard;
  logic [15:0]    copy_idle_timeout;
  logic [31:0]    copy_nco_freq;
  logic [31:0]    copy_nco_phase;
  logic           copy_loop_enable;
  logic [3:0]     copy_gain_freq;
  logic [3:0]     copy_gain_phase;
  logic [127:0]   copy_guard;
  logic           busy;
  logic [15:0]    drop_count;
  logic [15:0]    cut_count;
  logic [15:0]    stray_count;

  // Datapath streams
  logic           derotator_valid;
  logic           derotator_first;
  logic [4*W-1:0] derotator_data;
  logic           fft_valid;
  logic           fft_first;
  logic [4*W-1:0] fft_data;
  logic           eq_valid;
  logic           eq_first;
  logic [4*W-1:0] eq_data;
  logic           eq_busy;
  logic           ifft_valid;
  logic           ifft_first;
  logic [4*W-1:0] ifft_data;

  // Coefficients
  logic           coef_permit;
  logic           load_valid;
  logic [7:0]     load_pair;
  logic [127:0]   load_data;
  logic           load_ready;
  logic           load_last;
  logic           load_active;
  logic           set_complete;
  logic           active_bank;
  logic           coef_swap;
  logic           coef_read_enable;
  logic [7:0]     coef_read_pair;
  logic [127:0]   coef_read_data;
  logic           eq_block_start;
  logic           swap_request;

  // Tracker and output buffer
  logic           block_flush;
  logic           phase_valid;
  logic           phase_flush;
  logic [15:0]    phase;
  logic           tracker_update_valid;
  logic [31:0]    tracker_update_freq;
  logic [31:0]    tracker_update_phase;
  logic [7:0]     tracker_update_block;
  logic           update_valid;
  logic [31:0]    update_freq;
  logic [31:0]    update_phase;
  logic [7:0]     update_block;
  logic           buffer_sym_valid;
  logic           block_done;
  logic           block_done_flush;
  logic           buffer_busy;

  // Return check
  logic [7:0]     ifft_count;
  logic [7:0]     ifft_position;
  logic           ifft_data_block;
  logic           ifft_data_end;
  logic [3:0]     return_wait;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Root selects for scan shift
  iqc_clock_mux u_mux_core (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (core_root_clk)
  );

  iqc_clock_mux u_mux_rx (
    .functional_clk (rx_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (rx_root_clk)
  );

  iqc_clock_mux u_mux_cfg (
    .functional_clk (cfg_clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (cfg_root_clk)
  );

  // Regional gates
  iqc_clock_gate u_cg_front (
    .clk         (core_root_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  iqc_clock_gate u_cg_eq (
    .clk         (core_root_clk),
    .enable      (eq_enable),
    .test_enable (scan_en),
    .gated_clk   (eq_clk)
  );

  iqc_clock_gate u_cg_back (
    .clk         (core_root_clk),
    .enable      (back_enable),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  iqc_clock_gate u_cg_coef (
    .clk         (core_root_clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  iqc_reset_sync u_reset_core (
    .clk     (core_root_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  iqc_reset_sync u_reset_rx (
    .clk     (rx_root_clk),
    .reset_n (rx_rst_n),
    .reset   (rx_reset)
  );

  // The rx reset is a term of the sequencer's frame cut, whose flops it does
  // not clear, so the core takes it through a clocked synchronizer. An
  // asynchronous rise would reach those flops on either side of one edge.
  iqc_sync #(
    .WIDTH (1)
  ) u_reset_rx_core (
    .clk      (core_root_clk),
    .reset    (1'b0),
    .async_in (rx_reset),
    .sync_out (rx_reset_core)
  );

  iqc_reset_sync u_reset_core_rx (
    .clk     (rx_root_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_rx)
  );

  iqc_reset_sync u_reset_cfg (
    .clk     (cfg_root_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset)
  );

  // The AXI port is held by either reset. The core reset leaves the
  // registers and the master running, so it holds the port only from a
  // cfg_clk edge, to keep the master and the port agreed on every handshake.
  iqc_reset_sync u_reset_port (
    .clk     (cfg_root_clk),
    .reset_n (cfg_rst_n),
    .reset   (port_cfg_reset)
  );

  iqc_sync #(
    .WIDTH (1)
  ) u_reset_core_cfg (
    .clk      (cfg_root_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (port_core_hold)
  );

  assign port_reset = port_cfg_reset | port_core_hold;

  // The coefficient and symbol handshakes have synchronizers of their own
  // beside their pins. The core synchronizer drives every core register and
  // is too slow, through its buffer tree, to stop these outputs within one
  // period of the pin falling.
  iqc_reset_sync u_reset_coef_port (
    .clk     (core_root_clk),
    .reset_n (core_rst_n),
    .reset   (coef_port_reset)
  );

  iqc_reset_sync u_reset_sym_port (
    .clk     (core_root_clk),
    .reset_n (core_rst_n),
    .reset   (sym_port_reset)
  );

  // A reset of either side empties both sides of the FIFO
  assign fifo_write_reset = rx_reset | core_reset_rx;
  assign fifo_read_reset  = core_reset | rx_reset_core;

  // ==========================================================================
  // Samples in
  // ==========================================================================

  iqc_rx_fifo u_rx_fifo (
    .write_clk   (rx_root_clk),
    .write_reset (fifo_write_reset),
    .in_valid    (rx_valid),
    .in_start    (rx_start),
    .in_data     (rx_data),
    .sync_clk    (core_root_clk),
    .read_clk    (front_clk),
    .read_reset  (fifo_read_reset),
    .read_enable (fifo_read),
    .not_empty   (fifo_not_empty),
    .read_start  (fifo_start),
    .read_cut    (fifo_cut),
    .read_data   (fifo_data),
    .overflow    (rx_overflow)
  );

  iqc_frame_data u_frame_data (
    .clk         (front_clk),
    .word_valid  (word_valid),
    .word_data   (fifo_data),
    .stage_valid (stage_valid),
    .stage_zero  (stage_zero),
    .out_data    (frame_data)
  );

  // ==========================================================================
  // Sequencer and registers
  // ==========================================================================

  iqc_sequencer u_sequencer (
    .clk              (core_root_clk),
    .reset            (core_reset),
    .rx_reset         (rx_reset_core),
    .fifo_not_empty   (fifo_not_empty),
    .fifo_read        (fifo_read),
    .word_valid       (word_valid),
    .word_start       (fifo_start),
    .word_cut         (fifo_cut),
    .stage_valid      (stage_valid),
    .stage_zero       (stage_zero),
    .out_valid        (frame_valid),
    .out_first        (frame_first),
    .packet_start     (packet_start),
    .copy_load        (copy_load),
    .idle_timeout     (copy_idle_timeout),
    .coef_valid       (coef_valid),
    .load_ready       (load_ready),
    .load_last        (load_last),
    .load_active      (load_active),
    .set_complete     (set_complete),
    .coef_permit      (coef_permit),
    .eq_block_start   (eq_block_start),
    .swap_request     (swap_request),
    .ifft_valid       (ifft_valid),
    .ifft_first       (ifft_first),
    .block_flush      (block_flush),
    .fft_valid        (fft_valid),
    .eq_busy          (eq_busy),
    .eq_valid         (eq_valid),
    .buffer_busy      (buffer_busy),
    .sym_valid        (buffer_sym_valid),
    .block_done       (block_done),
    .block_done_flush (block_done_flush),
    .front_enable     (front_enable),
    .eq_enable        (eq_enable),
    .back_enable      (back_enable),
    .coef_enable      (coef_enable),
    .busy             (busy),
    .drop_count       (drop_count),
    .cut_count        (cut_count),
    .stray_count      (stray_count)
  );

  iqc_regs u_regs (
    .clk          (cfg_root_clk),
    .cfg_reset    (cfg_reset),
    .port_reset   (port_reset),
    .awaddr       (cfg_awaddr),
    .awvalid      (cfg_awvalid),
    .awready      (cfg_awready),
    .wdata        (cfg_wdata),
    .wstrb        (cfg_wstrb),
    .wvalid       (cfg_wvalid),
    .wready       (cfg_wready),
    .bresp        (cfg_bresp),
    .bvalid       (cfg_bvalid),
    .bready       (cfg_bready),
    .araddr       (cfg_araddr),
    .arvalid      (cfg_arvalid),
    .arready      (cfg_arready),
    .rdata        (cfg_rdata),
    .rresp        (cfg_rresp),
    .rvalid       (cfg_rvalid),
    .rready       (cfg_rready),
    .busy         (busy),
    .active_bank  (active_bank),
    .set_complete (set_complete),
    .rx_overflow  (rx_overflow),
    .drop_count   (drop_count),
    .cut_count    (cut_count),
    .stray_count  (stray_count),
    .idle_timeout (idle_timeout),
    .nco_freq     (nco_freq),
    .nco_phase    (nco_phase),
    .loop_enable  (loop_enable),
    .gain_freq    (gain_freq),
    .gain_phase   (gain_phase),
    .guard        (guard)
  );

  iqc_register_copy u_register_copy (
    .clk               (coef_clk),
    .load              (copy_load),
    .idle_timeout      (idle_timeout),
    .nco_freq          (nco_freq),
    .nco_phase         (nco_phase),
    .loop_enable       (loop_enable),
    .gain_freq         (gain_freq),
    .gain_phase        (gain_phase),
    .guard             (guard),
    .copy_idle_timeout (copy_idle_timeout),
    .copy_nco_freq     (copy_nco_freq),
    .copy_nco_phase    (copy_nco_phase),
    .copy_loop_enable  (copy_loop_enable),
    .copy_gain_freq    (copy_gain_freq),
    .copy_gain_phase   (copy_gain_phase),
    .copy_guard        (copy_guard)
  );

  // ==========================================================================
  // Front: derotator and FFT
  // ==========================================================================

  iqc_derotator #(
    .W (W)
  ) u_derotator (
    .clk          (front_clk),
    .reset        (core_reset),
    .in_valid     (frame_valid),
    .in_first     (frame_first),
    .in_data      (frame_data),
    .packet_start (packet_start),
    .start_freq   (copy_nco_freq),
    .start_phase  (copy_nco_phase),
    .update_valid (update_valid),
    .update_freq  (update_freq),
    .update_phase (update_phase),
    .update_block (update_block),
    .out_valid    (derotator_valid),
    .out_first    (derotator_first),
    .out_data     (derotator_data),
    .block_number ()
  );

  iqc_fft #(
    .W (W)
  ) u_fft (
    .clk       (front_clk),
    .reset     (core_reset),
    .in_valid  (derotator_valid),
    .in_first  (derotator_first),
    .in_data   (derotator_data),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_data  (fft_data),
    .scan_en   (scan_en)
  );

  // ==========================================================================
  // Equalizer and coefficients
  // ==========================================================================

  iqc_eq_column #(
    .W (W)
  ) u_eq_column (
    .clk              (eq_clk),
    .reset            (core_reset),
    .in_valid         (fft_valid),
    .in_first         (fft_first),
    .in_data          (fft_data),
    .block_start      (eq_block_start),
    .swap_request     (swap_request),
    .coef_swap        (coef_swap),
    .coef_read_enable (coef_read_enable),
    .coef_read_pair   (coef_read_pair),
    .coef_read_data   (coef_read_data),
    .out_valid        (eq_valid),
    .out_first        (eq_first),
    .out_data         (eq_data),
    .busy             (eq_busy),
    .scan_en          (scan_en)
  );

  // coef_ready leaves a sequencer flop and a reset synchronizer only, so
  // that no word is taken once the reset pin has fallen.
  assign coef_ready = coef_permit & ~coef_port_reset;

  // Input register at the north edge
  always_ff @(posedge coef_clk) begin
    if (core_reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= coef_valid & coef_ready;
    end
  end

  // The word registers follow coef_permit rather than coef_valid, so that no
  // input pin drives a clock gate enable.
  always_ff @(posedge coef_clk) begin
    if (coef_permit) begin
      load_pair <= coef_pair;
      load_data <= coef_data;
    end
  end

  iqc_coef_store u_coef_store (
    .clk          (coef_clk),
    .reset        (core_reset),
    .load_valid   (load_valid),
    .load_pair    (load_pair),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .load_last    (load_last),
    .read_enable  (coef_read_enable),
    .read_pair    (coef_read_pair),
    .read_data    (coef_read_data),
    .swap         (coef_swap),
    .active_bank  (active_bank),
    .set_complete (set_complete),
    .load_active  (load_active),
    .scan_en      (scan_en)
  );

  // ==========================================================================
  // Back: IFFT, tracker and output buffer
  // ==========================================================================

  iqc_ifft #(
    .W (W)
  ) u_ifft (
    .clk       (back_clk),
    .reset     (core_reset),
    .in_valid  (eq_valid),
    .in_first  (eq_first),
    .in_data   (eq_data),
    .out_valid (ifft_valid),
    .out_first (ifft_first),
    .out_data  (ifft_data),
    .scan_en   (scan_en)
  );

  iqc_tracker #(
    .W (W)
  ) u_tracker (
    .clk          (back_clk),
    .reset        (core_reset),
    .in_valid     (ifft_valid),
    .in_first     (ifft_first),
    .in_data      (ifft_data),
    .block_flush  (block_flush),
    .guard        (copy_guard),
    .loop_enable  (copy_loop_enable),
    .gain_freq    (copy_gain_freq),
    .gain_phase   (copy_gain_phase),
    .phase_valid  (phase_valid),
    .phase_flush  (phase_flush),
    .phase        (phase),
    .update_valid (tracker_update_valid),
    .update_freq  (tracker_update_freq),
    .update_phase (tracker_update_phase),
    .update_block (tracker_update_block)
  );

  iqc_update_transport u_update_transport (
    .clk       (core_root_clk),
    .reset     (core_reset),
    .in_valid  (tracker_update_valid),
    .in_freq   (tracker_update_freq),
    .in_phase  (tracker_update_phase),
    .in_block  (tracker_update_block),
    .out_valid (update_valid),
    .out_freq  (update_freq),
    .out_phase (update_phase),
    .out_block (update_block)
  );

  iqc_out_buffer #(
    .W (W)
  ) u_out_buffer (
    .clk              (back_clk),
    .reset            (core_reset),
    .in_valid         (ifft_valid),
    .in_first         (ifft_first),
    .in_data          (ifft_data),
    .phase_valid      (phase_valid),
    .phase_flush      (phase_flush),
    .phase            (phase),
    .sym_valid        (buffer_sym_valid),
    .sym_data         (sym_data),
    .block_done       (block_done),
    .block_done_flush (block_done_flush),
    .busy             (buffer_busy),
    .scan_en          (scan_en)
  );

  // sym_valid is held low from the cycle core_rst_n falls
  assign sym_valid = buffer_sym_valid & ~sym_port_reset;

  // ==========================================================================
  // Test
  // ==========================================================================

  // The chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Symbols stop before the back gate closes
  assert property (@(posedge core_root_clk) core_reset || back_enable || !buffer_sym_valid);

  // Tracker return: an update reaches the derotator's hold register at most
  // 14 cycles after the last word of a data block leaves the IFFT, so it
  // must be at the derotator input within 13.
  assign ifft_position = ifft_first ? 8'd0 : ifft_count;
  assign ifft_data_end = ifft_valid & (ifft_position == 8'd255) & ifft_data_block;

  always_ff @(posedge back_clk) begin
    if (core_reset) begin
      ifft_count      <= '0;
      ifft_data_block <= 1'b0;
    end else if (ifft_valid) begin
      ifft_count <= ifft_position + 8'd1;
      if (ifft_first) begin
        ifft_data_block <= ~block_flush;
      end
    end
  end

  always_ff @(posedge core_root_clk) begin
    if (core_reset) begin
      return_wait <= '0;
    end else if (ifft_data_end & copy_loop_enable) begin
      return_wait <= 4'd1;
    end else if (update_valid) begin
      return_wait <= '0;
    end else if (return_wait != 4'd0) begin
      return_wait <= return_wait + 4'd1;
    end
  end

  assert property (@(posedge core_root_clk) core_reset || (return_wait != 4'd13) || update_valid);

endmodule
