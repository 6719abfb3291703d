// ============================================================================
// iqc_derotator.sv : NCO, update hold queue and derotator
// ============================================================================

module iqc_derotator #(
  parameter int W = 12
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           in_valid,
  input  logic           in_first,
  input  logic [39:0]    in_data,
  input  logic           packet_start,
  input  logic [31:0]    start_freq,
  input  logic [31:0]    start_phase,
  input  logic           update_valid,
  input  logic [31:0]    update_freq,
  input  logic [31:0]    update_phase,
  input  logic [7:0]     update_block,
  output logic           out_valid,
  output logic           out_first,
  output logic [4*W-1:0] out_data,
  output logic [7:0]     block_number
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SHIFT       = 22 - W;
  localparam int PARTIAL     = 18;
  localparam int TOTAL       = 24;

  localparam logic signed [PARTIAL-1:0] ROUND = PARTIAL'(1 << (SHIFT - 1));

  logic                      word_valid;
  logic                      word_first;
  logic                      word_start;
  logic [39:0]               word_data;
  logic                      landing;
  logic                      queue_push;
  logic [2:0]                queue_count;
  logic [2:0]                queue_tail;
  // Packed, so that synthesis keeps every entry bit as its own register
  // rather than inferring a memory and merging entry pairs into one word
  logic [QUEUE_DEPTH-1:0][7:0]  queue_block;
  logic [QUEUE_DEPTH-1:0][31:0] queue_freq;
  logic [QUEUE_DEPTH-1:0][31:0] queue_phase;
  logic [7:0]                head_distance;
  logic                      update_ready;
  logic [31:0]               landing_freq;
  logic [31:0]               landing_step;
  logic [31:0]               landing_offset;
  logic [31:0]               next_landing_freq;
  logic [31:0]               next_landing_step;
  logic [31:0]               next_landing_offset;
  logic [31:0]               phase;
  logic [31:0]               next_phase;
  logic [31:0]               frequency;
  logic [9:0]                sample_index [2];
  logic                      table_valid;
  logic                      table_first;
  logic [39:0]               table_data;
  logic [9:0]                table_index [2];
  logic signed [11:0]        table_sine [2];
  logic signed [11:0]        table_cosine [2];
  logic                      multiply_valid;
  logic                      multiply_first;
  logic [39:0]               multiply_data;
  logic signed [11:0]        multiply_sine [2];
  logic signed [11:0]        multiply_cosine [2];
  logic                      sum_valid;
  logic                      sum_first;
  logic signed [PARTIAL-1:0] sum_low [4];
  logic signed [PARTIAL-1:0] sum_high [4];
  logic signed [TOTAL-1:0]   total [4];
  logic [3:0]                total_fits;

  // Input register
  // The word and its block flags are registered here, so that the selects of
  // the one-cycle accumulator loop start at local flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_valid & in_first;
      word_start <= in_valid & in_first & packet_start;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_data <= in_data;
    end
  end

  // Block events
  assign landing = word_first & ~word_start & update_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_number <= 8'hFF;
    end else if (word_first) begin
      block_number <= block_number + 8'd1;
    end
  end

  // Hold queue, head in slot 0
  assign queue_push = update_valid & ~word_start;
  assign queue_tail = landing ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else if (word_start) begin
      queue_count <= '0;
    end else if (queue_push & ~landing) begin
      queue_count <= queue_count + 3'd1;
    end else if (landing & ~queue_push) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic load_update;

    assign load_update = queue_push & (queue_tail == 3'(slot));

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_update) begin
          queue_block[slot] <= update_block;
          queue_freq[slot]  <= update_freq;
          queue_phase[slot] <= update_phase;
        end else if (landing) begin
          queue_block[slot] <= queue_block[slot+1];
          queue_freq[slot]  <= queue_freq[slot+1];
          queue_phase[slot] <= queue_phase[slot+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load_update) begin
          queue_block[slot] <= update_block;
          queue_freq[slot]  <= update_freq;
          queue_phase[slot] <= update_phase;
        end
      end
    end
  end

  // Landing values of the head update
  // These lag the queue and F by a cycle, so an update must reach the queue
  // at least two cycles before the first word of its block.
  assign head_distance = queue_block[0] - block_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= (queue_count != 3'd0) & (head_distance == 8'd1);
    end
  end

  iqc_landing_sum u_landing_sum (
    .frequency      (frequency),
    .head_freq      (queue_freq[0]),
    .head_phase     (queue_phase[0]),
    .landing_freq   (next_landing_freq),
    .landing_step   (next_landing_step),
    .landing_offset (next_landing_offset)
  );

  always_ff @(posedge clk) begin
    landing_freq   <= next_landing_freq;
    landing_step   <= next_landing_step;
    landing_offset <= next_landing_offset;
  end

  // Phase accumulator
  iqc_phase_step u_phase_step (
    .word_start     (word_start),
    .landing        (landing),
    .phase          (phase),
    .frequency      (frequency),
    .start_phase    (start_phase),
    .start_freq     (start_freq),
    .head_phase     (queue_phase[0]),
    .landing_step   (landing_step),
    .landing_offset (landing_offset),
    .next_phase     (next_phase),
    .sample_index   (sample_index)
  );

  always_ff @(posedge clk) begin
    if (word_valid) begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      frequency <= start_freq;
    end else if (landing) begin
      frequency <= landing_freq;
    end
  end

  // Table indices
  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
    end else begin
      table_valid <= word_valid;
      table_first <= word_first;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      table_data     <= word_data;
      table_index[0] <= sample_index[0];
      table_index[1] <= sample_index[1];
    end
  end

  // Sine and cosine
  for (genvar s = 0; s < 2; s++) begin : g_table
    iqc_sine_table u_table (
      .index  (table_index[s]),
      .sine   (table_sine[s]),
      .cosine (table_cosine[s])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
    end else begin
      multiply_valid <= table_valid;
      multiply_first <= table_first;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      multiply_data      <= table_data;
      multiply_sine[0]   <= table_sine[0];
      multiply_sine[1]   <= table_sine[1];
      multiply_cosine[0] <= table_cosine[0];
      multiply_cosine[1] <= table_cosine[1];
    end
  end

  // Partial products, samples split at bit 5
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= multiply_valid;
      sum_first <= multiply_first;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic signed [5:0] low_i;
    logic signed [5:0] low_q;
    logic signed [4:0] high_i;
    logic signed [4:0] high_q;

    assign low_i  = {1'b0, multiply_data[20*s +: 5]};
    assign high_i = multiply_data[20*s+5 +: 5];
    assign low_q  = {1'b0, multiply_data[20*s+10 +: 5]};
    assign high_q = multiply_data[20*s+15 +: 5];

    always_ff @(posedge clk) begin
      if (multiply_valid) begin
        sum_low[2*s]    <= low_i * multiply_cosine[s] + low_q * multiply_sine[s] + ROUND;
        sum_high[2*s]   <= high_i * multiply_cosine[s] + high_q * multiply_sine[s];
        sum_low[2*s+1]  <= low_q * multiply_cosine[s] - low_i * multiply_sine[s] + ROUND;
        sum_high[2*s+1] <= high_q * multiply_cosine[s] - high_i * multiply_sine[s];
      end
    end
  end

  // Rounded outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      out_first <= sum_first;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_component
    assign total[c]      = (TOTAL'(sum_high[c]) <<< 5) + TOTAL'(sum_low[c]);
    assign total_fits[c] = (total[c][TOTAL-1:SHIFT+W-1] == '0)
                         | (total[c][TOTAL-1:SHIFT+W-1] == '1);

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        out_data[c*W +: W] <= total[c][SHIFT +: W];
      end
    end
  end

  assert property (@(posedge clk) reset || !sum_valid || (&total_fits));
  assert property (@(posedge clk)
    reset || queue_count == 3'd0 || (head_distance != 8'd0 && !head_distance[7]));
  assert property (@(posedge clk)
    reset || !(queue_push && !landing && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) reset || !landing || queue_count != 3'd0);

endmodule
