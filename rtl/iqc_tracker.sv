// ============================================================================
// iqc_tracker.sv : guard correlation, block angle and NCO update
// ============================================================================

module iqc_tracker #(
  parameter int W = 12
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           in_valid,
  input  logic           in_first,
  input  logic [4*W-1:0] in_data,
  input  logic           block_flush,
  input  logic [127:0]   guard,
  input  logic           loop_enable,
  input  logic [3:0]     gain_freq,
  input  logic [3:0]     gain_phase,
  output logic           phase_valid,
  output logic           phase_flush,
  output logic [15:0]    phase,
  output logic           update_valid,
  output logic [31:0]    update_freq,
  output logic [31:0]    update_phase,
  output logic [7:0]     update_block
);

  localparam int CORRELATION   = W + 8;
  localparam int UPDATE_DELAY  = 5;
  localparam int RETURN_CYCLES = 9;

  logic [7:0]                    word_count;
  logic [7:0]                    word_index;
  logic [7:0]                    block_number;
  logic                          block_is_flush;
  logic                          guard_word;
  logic                          last_word;
  logic [4:0]                    guard_row;
  logic [3:0]                    guard_bits;
  logic                          first_guard;
  logic signed [CORRELATION-1:0] correlation_i;
  logic signed [CORRELATION-1:0] correlation_q;
  logic signed [CORRELATION-1:0] next_correlation_i;
  logic signed [CORRELATION-1:0] next_correlation_q;
  logic                          correlation_done;
  logic                          flush_done;
  logic                          block_update;
  logic                          angle_valid;
  logic [15:0]                   angle;
  logic signed [31:0]            error_freq;
  logic signed [31:0]            error_phase;
  logic                          return_start;

  // Word position and block kind
  assign word_index = in_first ? 8'd0 : word_count;
  assign last_word  = in_valid & (word_index == 8'd255);
  assign guard_word = in_valid & (word_index[2:0] == 3'd7) & ~block_is_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
    end else if (in_valid) begin
      word_count <= word_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_number   <= 8'hFF;
      block_is_flush <= 1'b0;
    end else if (in_valid & in_first) begin
      block_number   <= block_number + 8'd1;
      block_is_flush <= block_flush;
    end
  end

  // Guard symbols, selected a cycle ahead
  // The count holds 8k+6 or 8k+7 in the cycle before guard word 8k+7, and
  // guard row k is bitrev5(k).
  assign guard_row = {word_count[3], word_count[4], word_count[5], word_count[6], word_count[7]};

  always_ff @(posedge clk) begin
    guard_bits <= guard[4*guard_row +: 4];
  end

  // Correlation
  // The first guard word of a block is word 7; its flag is set at word 6 so
  // that no compare sits in front of the accumulator.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_guard <= 1'b0;
    end else if (in_valid) begin
      first_guard <= (word_index == 8'd6);
    end
  end

  iqc_correlation_sum #(
    .W           (W),
    .CORRELATION (CORRELATION)
  ) u_correlation_sum (
    .in_data       (in_data),
    .guard_bits    (guard_bits),
    .clear         (first_guard),
    .correlation_i (correlation_i),
    .correlation_q (correlation_q),
    .sum_i         (next_correlation_i),
    .sum_q         (next_correlation_q)
  );

  always_ff @(posedge clk) begin
    if (guard_word) begin
      correlation_i <= next_correlation_i;
      correlation_q <= next_correlation_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      correlation_done <= 1'b0;
      flush_done       <= 1'b0;
    end else begin
      correlation_done <= last_word & ~block_is_flush;
      flush_done       <= last_word & block_is_flush;
    end
  end

  // Angle
  iqc_cordic #(
    .WIDTH (CORRELATION)
  ) u_cordic (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (correlation_done),
    .in_x      (correlation_i),
    .in_y      (correlation_q),
    .out_valid (angle_valid),
    .out_angle (angle)
  );

  assign phase_valid = angle_valid | flush_done;
  assign phase_flush = flush_done;
  assign phase       = angle;

  // Target block and loop state, taken at the last word
  always_ff @(posedge clk) begin
    if (reset) begin
      block_update <= 1'b0;
    end else if (last_word & ~block_is_flush) begin
      block_update <= loop_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word & ~block_is_flush) begin
      update_block <= block_number + 8'(UPDATE_DELAY);
    end
  end

  // Loop filter
  assign error_freq  = {{9{angle[15]}}, angle, 7'd0};
  assign error_phase = {angle, 16'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= angle_valid & block_update;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_valid) begin
      update_freq  <= error_freq >>> gain_freq;
      update_phase <= error_phase >>> gain_phase;
    end
  end

  assign return_start = last_word & ~block_is_flush & loop_enable;

  assert property (@(posedge clk) reset || update_valid == $past(return_start, RETURN_CYCLES));

endmodule
