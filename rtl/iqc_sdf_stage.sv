// ============================================================================
// iqc_sdf_stage.sv : radix-2 single-delay-feedback stage on two lanes
// ============================================================================

module iqc_sdf_stage #(
  parameter int W       = 12,
  parameter int DEPTH   = 128,
  parameter int LOG2N   = 9,
  parameter bit INVERSE = 1'b0,
  parameter int SCALE   = 1,
  parameter bit MEMORY  = 1'b0,
  parameter bit SWAP    = 1'b0,
  parameter int START   = 0
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           in_valid,
  input  logic [4*W-1:0] in_data,
  output logic           out_valid,
  output logic [4*W-1:0] out_data,
  output logic           read_enable,
  output logic [6:0]     read_address,
  input  logic [63:0]    read_data,
  output logic           write_enable,
  output logic [6:0]     write_address,
  output logic [63:0]    write_data,
  output logic [63:0]    write_mask
);

  function automatic int log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // DEPTH 0 is the butterfly between the two lanes of one word. Eighth-turn
  // tables (N up to 8) take the fixed-twiddle butterfly on each lane; larger
  // tables share one multiplier between the lanes, lane 1 on the first half
  // of each period and lane 0 on the second.
  localparam bit LANES         = (DEPTH == 0);
  localparam bit FIXED         = (LOG2N <= 3);
  localparam bit PAIRED        = ((1 << LOG2N) == 4 * DEPTH);
  localparam int POSITION_BITS = LANES ? 8 : log2(2 * DEPTH);
  localparam int INDEX_BITS    = LOG2N - 1;
  localparam int USED_BITS     = 4 * W + 2;
  localparam bit EIGHTH        = (LOG2N == 3);
  localparam int OUTPUT_OFFSET = (FIXED && !EIGHTH) ? 2 : 3;
  localparam int LIMIT_HIGH    = (1 << (W - 1)) - 1;
  localparam int LIMIT_LOW     = -(1 << (W - 1));

  // A halved sum always fits W bits, so only unscaled sums saturate
  function automatic logic [W-1:0] round_sum(input logic signed [W+1:0] sum);
    logic signed [W+1:0] rounded;
    rounded = (sum + (W + 2)'(SCALE)) >>> SCALE;
    if (SCALE != 0) begin
      return W'(rounded);
    end else if (rounded > (W + 2)'(LIMIT_HIGH)) begin
      return W'(LIMIT_HIGH);
    end else if (rounded < (W + 2)'(LIMIT_LOW)) begin
      return W'(LIMIT_LOW);
    end else begin
      return W'(rounded);
    end
  endfunction

  logic                      valid_0;
  logic                      valid_1;
  logic                      valid_2;
  logic                      valid_3;
  logic                      output_enable;
  logic [4*W-1:0]            data_0;
  logic signed [W-1:0]       x0_real;
  logic signed [W-1:0]       x0_imag;
  logic signed [W-1:0]       x1_real;
  logic signed [W-1:0]       x1_imag;
  logic [POSITION_BITS-1:0]  position;
  logic [2*W-1:0]            lane0_out;
  logic [2*W-1:0]            lane1_out;

  // Memory read two cycles ahead of processing
  generate
    if (MEMORY && !LANES && !FIXED) begin : g_front
      logic           front_valid_1;
      logic           front_valid_2;
      logic [4*W-1:0] front_data_1;
      logic [4*W-1:0] front_data_2;
      logic [6:0]     read_row;

      always_ff @(posedge clk) begin
        if (reset) begin
          front_valid_1 <= 1'b0;
          front_valid_2 <= 1'b0;
          read_row      <= 7'(START % DEPTH);
        end else begin
          front_valid_1 <= in_valid;
          front_valid_2 <= front_valid_1;
          if (in_valid) begin
            read_row <= 7'((int'(read_row) + 1) % DEPTH);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          front_data_1 <= in_data;
        end
      end

      always_ff @(posedge clk) begin
        if (front_valid_1) begin
          front_data_2 <= front_data_1;
        end
      end

      assign read_enable  = in_valid;
      assign read_address = read_row;
      assign valid_0      = front_valid_2;
      assign data_0       = front_data_2;
    end else begin : g_direct
      assign read_enable  = 1'b0;
      assign read_address = '0;
      assign valid_0      = in_valid;
      assign data_0       = in_data;
    end
  endgenerate

  assign x0_real = data_0[W-1:0];
  assign x0_imag = data_0[2*W-1:W];
  assign x1_real = data_0[3*W-1:2*W];
  assign x1_imag = data_0[4*W-1:3*W];

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= valid_0;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= output_enable;
    end
  end

  // Word position
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= POSITION_BITS'(START);
    end else if (valid_0) begin
      position <= position + 1'b1;
    end
  end

  // Output register
  assign output_enable = (OUTPUT_OFFSET == 3) ? valid_3 : valid_2;

  always_ff @(posedge clk) begin
    if (output_enable) begin
      out_data <= {lane1_out, lane0_out};
    end
  end

  generate
    if (LANES && FIXED) begin : g_lanes_fixed

      // Lane 0 takes the sum, lane 1 the difference times (2**(W-1) - 1)
      logic signed [W:0] sum_real;
      logic signed [W:0] sum_imag;
      logic signed [W:0] difference_real;
      logic signed [W:0] difference_imag;

      assign sum_real        = (W + 1)'(x0_real) + (W + 1)'(x1_real);
      assign sum_imag        = (W + 1)'(x0_imag) + (W + 1)'(x1_imag);
      assign difference_real = (W + 1)'(x0_real) - (W + 1)'(x1_real);
      assign difference_imag = (W + 1)'(x0_imag) - (W + 1)'(x1_imag);

      iqc_butterfly #(
        .W           (W),
        .SCALE       (SCALE),
        .INVERSE     (INVERSE),
        .EIGHTH      (EIGHTH),
        .TIED_SELECT (1'b1)
      ) u_lane0 (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (valid_0),
        .in_pass            (1'b1),
        .in_octant          (2'd0),
        .in_sum_real        (sum_real),
        .in_sum_imag        (sum_imag),
        .in_difference_real (difference_real),
        .in_difference_imag (difference_imag),
        .out_real           (lane0_out[W-1:0]),
        .out_imag           (lane0_out[2*W-1:W])
      );

      iqc_butterfly #(
        .W           (W),
        .SCALE       (SCALE),
        .INVERSE     (INVERSE),
        .EIGHTH      (EIGHTH),
        .TIED_SELECT (1'b1)
      ) u_lane1 (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (valid_0),
        .in_pass            (1'b0),
        .in_octant          (2'd0),
        .in_sum_real        (sum_real),
        .in_sum_imag        (sum_imag),
        .in_difference_real (difference_real),
        .in_difference_imag (difference_imag),
        .out_real           (lane1_out[W-1:0]),
        .out_imag           (lane1_out[2*W-1:W])
      );

    end else if (LANES) begin : g_lanes_general

      logic signed [W-1:0]  twiddle_real;
      logic signed [W-1:0]  twiddle_imag;
      logic signed [W:0]    difference_real;
      logic signed [W:0]    difference_imag;
      logic signed [W+1:0]  difference_sum;
      logic [2*W-1:0]       sum_1;
      logic [2*W-1:0]       sum_2;
      logic [2*W-1:0]       sum_3;
      logic signed [W-1:0]  product_real;
      logic signed [W-1:0]  product_imag;

      iqc_twiddle_rom #(
        .W       (W),
        .LOG2N   (LOG2N),
        .INVERSE (INVERSE)
      ) u_table (
        .index        (INDEX_BITS'(position)),
        .twiddle_real (twiddle_real),
        .twiddle_imag (twiddle_imag)
      );

      // Difference times twiddle on lane 1
      assign difference_real = (W + 1)'(x0_real) - (W + 1)'(x1_real);
      assign difference_imag = (W + 1)'(x0_imag) - (W + 1)'(x1_imag);
      assign difference_sum  = ((W + 2)'(x0_real) + (W + 2)'(x0_imag)) - ((W + 2)'(x1_real) + (W + 2)'(x1_imag));

      iqc_complex_multiplier #(
        .W     (W),
        .SCALE (SCALE)
      ) u_multiplier (
        .clk          (clk),
        .reset        (reset),
        .in_valid     (valid_0),
        .in_real      (difference_real),
        .in_imag      (difference_imag),
        .in_sum       (difference_sum),
        .twiddle_real (twiddle_real),
        .twiddle_imag (twiddle_imag),
        .out_real     (product_real),
        .out_imag     (product_imag)
      );

      // Sum on lane 0, delayed to meet the product
      always_ff @(posedge clk) begin
        if (valid_0) begin
          sum_1 <= {round_sum((W + 2)'(x0_imag) + (W + 2)'(x1_imag)),
                    round_sum((W + 2)'(x0_real) + (W + 2)'(x1_real))};
        end
      end

      always_ff @(posedge clk) begin
        if (valid_1) begin
          sum_2 <= sum_1;
        end
      end

      always_ff @(posedge clk) begin
        if (valid_2) begin
          sum_3 <= sum_2;
        end
      end

      assign lane0_out = sum_3;
      assign lane1_out = {product_imag, product_real};

    end else if (FIXED) begin : g_fixed

      logic                second;
      logic [2*W+1:0]      entry0;
      logic [2*W+1:0]      entry1;
      logic [2*W+1:0]      stored0;
      logic [2*W+1:0]      stored1;
      logic [2*W+1:0]      unused_tap0;
      logic [2*W+1:0]      unused_tap1;
      logic signed [W:0]   stored0_real;
      logic signed [W:0]   stored0_imag;
      logic signed [W:0]   stored1_real;
      logic signed [W:0]   stored1_imag;
      logic signed [W:0]   sum0_real;
      logic signed [W:0]   sum0_imag;
      logic signed [W:0]   sum1_real;
      logic signed [W:0]   sum1_imag;
      logic signed [W:0]   difference0_real;
      logic signed [W:0]   difference0_imag;
      logic signed [W:0]   difference1_real;
      logic signed [W:0]   difference1_imag;
      logic [1:0]          offset;
      logic [1:0]          octant0;
      logic [1:0]          octant1;

      assign second = position[POSITION_BITS-1];

      // Delay lines hold the first half, then the raw differences
      assign stored0_real = stored0[W:0];
      assign stored0_imag = stored0[2*W+1:W+1];
      assign stored1_real = stored1[W:0];
      assign stored1_imag = stored1[2*W+1:W+1];

      assign sum0_real        = stored0_real + (W + 1)'(x0_real);
      assign sum0_imag        = stored0_imag + (W + 1)'(x0_imag);
      assign sum1_real        = stored1_real + (W + 1)'(x1_real);
      assign sum1_imag        = stored1_imag + (W + 1)'(x1_imag);
      assign difference0_real = SWAP ? (W + 1)'(x0_real) - stored0_real : stored0_real - (W + 1)'(x0_real);
      assign difference0_imag = SWAP ? (W + 1)'(x0_imag) - stored0_imag : stored0_imag - (W + 1)'(x0_imag);
      assign difference1_real = SWAP ? (W + 1)'(x1_real) - stored1_real : stored1_real - (W + 1)'(x1_real);
      assign difference1_imag = SWAP ? (W + 1)'(x1_imag) - stored1_imag : stored1_imag - (W + 1)'(x1_imag);

      assign entry0 = second ? {difference0_imag, difference0_real} : {(W + 1)'(x0_imag), (W + 1)'(x0_real)};
      assign entry1 = second ? {difference1_imag, difference1_real} : {(W + 1)'(x1_imag), (W + 1)'(x1_real)};

      iqc_delay_line #(
        .WIDTH  (2 * W + 2),
        .DEPTH  (DEPTH),
        .TAPPED (1'b0)
      ) u_lane0_delay (
        .clk   (clk),
        .shift (valid_0),
        .entry (entry0),
        .lag   (2'd0),
        .tail  (stored0),
        .tap   (unused_tap0)
      );

      iqc_delay_line #(
        .WIDTH  (2 * W + 2),
        .DEPTH  (DEPTH),
        .TAPPED (1'b0)
      ) u_lane1_delay (
        .clk   (clk),
        .shift (valid_0),
        .entry (entry1),
        .lag   (2'd0),
        .tail  (stored1),
        .tap   (unused_tap1)
      );

      // Twiddle octant of the difference leaving each lane
      assign offset  = 2'(int'(position) % DEPTH);
      assign octant0 = 2'((PAIRED ? 2 * int'(offset) : int'(offset)) << (3 - LOG2N));
      assign octant1 = 2'((PAIRED ? 2 * int'(offset) + 1 : int'(offset)) << (3 - LOG2N));

      iqc_butterfly #(
        .W       (W),
        .SCALE   (SCALE),
        .INVERSE (INVERSE),
        .EIGHTH  (EIGHTH)
      ) u_lane0 (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (valid_0),
        .in_pass            (second),
        .in_octant          (octant0),
        .in_sum_real        (sum0_real),
        .in_sum_imag        (sum0_imag),
        .in_difference_real (stored0_real),
        .in_difference_imag (stored0_imag),
        .out_real           (lane0_out[W-1:0]),
        .out_imag           (lane0_out[2*W-1:W])
      );

      iqc_butterfly #(
        .W       (W),
        .SCALE   (SCALE),
        .INVERSE (INVERSE),
        .EIGHTH  (EIGHTH)
      ) u_lane1 (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (valid_0),
        .in_pass            (second),
        .in_octant          (octant1),
        .in_sum_real        (sum1_real),
        .in_sum_imag        (sum1_imag),
        .in_difference_real (stored1_real),
        .in_difference_imag (stored1_imag),
        .out_real           (lane1_out[W-1:0]),
        .out_imag           (lane1_out[2*W-1:W])
      );

    end else begin : g_general

      logic                 second;
      logic                 second_1;
      logic                 second_2;
      logic                 second_3;
      logic [2*W-1:0]       stored0;
      logic [2*W+1:0]       stored1;
      logic signed [W-1:0]  stored0_real;
      logic signed [W-1:0]  stored0_imag;
      logic signed [W:0]    stored1_real;
      logic signed [W:0]    stored1_imag;
      logic signed [W:0]    difference0_real;
      logic signed [W:0]    difference0_imag;
      logic signed [W+1:0]  difference0_sum;
      logic signed [W:0]    difference1_real;
      logic signed [W:0]    difference1_imag;
      logic [2*W+1:0]       entry1;
      logic [2*W-1:0]       sums0;
      logic [2*W-1:0]       sums1;
      logic [2*W-1:0]       carry0_1;
      logic [2*W-1:0]       carry0_2;
      logic [2*W-1:0]       carry0_3;
      logic [2*W-1:0]       carry1_1;
      logic [2*W-1:0]       carry1_2;
      logic [2*W-1:0]       carry1_3;
      logic [2*W-1:0]       lane0_stored;
      logic [2*W-1:0]       lane0_entry;
      logic signed [W:0]    multiplier_real;
      logic signed [W:0]    multiplier_imag;
      logic signed [W+1:0]  multiplier_sum;
      logic signed [W-1:0]  twiddle_real;
      logic signed [W-1:0]  twiddle_imag;
      logic [INDEX_BITS-1:0] table_index;
      logic signed [W-1:0]  product_real;
      logic signed [W-1:0]  product_imag;

      assign second = position[POSITION_BITS-1];

      // Stored entries: lane 0 holds the first half and then the finished
      // lane 0 products, lane 1 the first half and then the raw differences.
      assign stored0_real = stored0[W-1:0];
      assign stored0_imag = stored0[2*W-1:W];
      assign stored1_real = stored1[W:0];
      assign stored1_imag = stored1[2*W+1:W+1];

      // Sums, differences and the lane 1 entry
      assign sums0 = {round_sum((W + 2)'(stored0_imag) + (W + 2)'(x0_imag)),
                      round_sum((W + 2)'(stored0_real) + (W + 2)'(x0_real))};
      assign sums1 = {round_sum((W + 2)'(stored1_imag) + (W + 2)'(x1_imag)),
                      round_sum((W + 2)'(stored1_real) + (W + 2)'(x1_real))};

      assign difference0_real = SWAP ? (W + 1)'(x0_real) - (W + 1)'(stored0_real)
                                     : (W + 1)'(stored0_real) - (W + 1)'(x0_real);
      assign difference0_imag = SWAP ? (W + 1)'(x0_imag) - (W + 1)'(stored0_imag)
                                     : (W + 1)'(stored0_imag) - (W + 1)'(x0_imag);
      assign difference0_sum  = SWAP ? ((W + 2)'(x0_real) + (W + 2)'(x0_imag)) - ((W + 2)'(stored0_real) + (W + 2)'(stored0_imag))
                                     : ((W + 2)'(stored0_real) + (W + 2)'(stored0_imag)) - ((W + 2)'(x0_real) + (W + 2)'(x0_imag));
      assign difference1_real = SWAP ? (W + 1)'(x1_real) - stored1_real : stored1_real - (W + 1)'(x1_real);
      assign difference1_imag = SWAP ? (W + 1)'(x1_imag) - stored1_imag : stored1_imag - (W + 1)'(x1_imag);

      assign entry1 = second ? {difference1_imag, difference1_real} : {(W + 1)'(x1_imag), (W + 1)'(x1_real)};

      // Shared multiplier: lane 1 difference leaving, or lane 0 difference arriving
      assign multiplier_real = second ? difference0_real : stored1_real;
      assign multiplier_imag = second ? difference0_imag : stored1_imag;
      assign multiplier_sum  = second ? difference0_sum : (W + 2)'(stored1_real) + (W + 2)'(stored1_imag);

      // Twiddle index: lane 1 takes the odd ones on paired tables
      assign table_index = PAIRED ? INDEX_BITS'(2 * (int'(position) % DEPTH) + (second ? 0 : 1))
                                  : INDEX_BITS'(int'(position) % DEPTH);

      iqc_twiddle_rom #(
        .W       (W),
        .LOG2N   (LOG2N),
        .INVERSE (INVERSE)
      ) u_table (
        .index        (table_index),
        .twiddle_real (twiddle_real),
        .twiddle_imag (twiddle_imag)
      );

      iqc_complex_multiplier #(
        .W     (W),
        .SCALE (SCALE)
      ) u_multiplier (
        .clk          (clk),
        .reset        (reset),
        .in_valid     (valid_0),
        .in_real      (multiplier_real),
        .in_imag      (multiplier_imag),
        .in_sum       (multiplier_sum),
        .twiddle_real (twiddle_real),
        .twiddle_imag (twiddle_imag),
        .out_real     (product_real),
        .out_imag     (product_imag)
      );

      // Carry the first half of lane 0 and the rounded sums to the product
      always_ff @(posedge clk) begin
        if (valid_0) begin
          second_1 <= second;
          carry0_1 <= second ? sums0 : {x0_imag, x0_real};
          carry1_1 <= (MEMORY && !second) ? stored0 : sums1;
        end
      end

      always_ff @(posedge clk) begin
        if (valid_1) begin
          second_2 <= second_1;
          carry0_2 <= carry0_1;
          carry1_2 <= carry1_1;
        end
      end

      always_ff @(posedge clk) begin
        if (valid_2) begin
          second_3 <= second_2;
          carry0_3 <= carry0_2;
          carry1_3 <= carry1_2;
        end
      end

      assign lane0_entry = second_3 ? {product_imag, product_real} : carry0_3;
      assign lane0_out   = second_3 ? carry0_3 : lane0_stored;
      assign lane1_out   = second_3 ? carry1_3 : {product_imag, product_real};

      if (MEMORY) begin : g_memory
        logic [2*W+1:0] entry1_1;
        logic [2*W+1:0] entry1_2;
        logic [2*W+1:0] entry1_3;
        logic [6:0]     write_row;

        assign stored0      = read_data[2*W-1:0];
        assign stored1      = read_data[USED_BITS-1:2*W];
        assign lane0_stored = carry1_3;

        // Both lanes are written in one row when the lane 0 product is ready
        always_ff @(posedge clk) begin
          if (valid_0) begin
            entry1_1 <= entry1;
          end
        end

        always_ff @(posedge clk) begin
          if (valid_1) begin
            entry1_2 <= entry1_1;
          end
        end

        always_ff @(posedge clk) begin
          if (valid_2) begin
            entry1_3 <= entry1_2;
          end
        end

        always_ff @(posedge clk) begin
          if (reset) begin
            write_row <= 7'(START % DEPTH);
          end else if (valid_3) begin
            write_row <= 7'((int'(write_row) + 1) % DEPTH);
          end
        end

        assign write_enable  = valid_3;
        assign write_address = write_row;
        assign write_data    = {(64 - USED_BITS)'(0), entry1_3, lane0_entry};
        assign write_mask    = {(64 - USED_BITS)'(0), {USED_BITS{1'b1}}};
      end else begin : g_flops
        logic [2*W+1:0] unused_tap1;
        logic [1:0]     lag;

        // Lane 0 shifts three cycles late, so its early read skips the
        // shifts still in flight.
        assign lag = 2'(valid_1) + 2'(valid_2) + 2'(valid_3);

        iqc_delay_line #(
          .WIDTH  (2 * W),
          .DEPTH  (DEPTH),
          .TAPPED (1'b1)
        ) u_lane0_delay (
          .clk   (clk),
          .shift (valid_3),
          .entry (lane0_entry),
          .lag   (lag),
          .tail  (lane0_stored),
          .tap   (stored0)
        );

        iqc_delay_line #(
          .WIDTH  (2 * W + 2),
          .DEPTH  (DEPTH),
          .TAPPED (1'b0)
        ) u_lane1_delay (
          .clk   (clk),
          .shift (valid_0),
          .entry (entry1),
          .lag   (2'd0),
          .tail  (stored1),
          .tap   (unused_tap1)
        );
      end

    end
  endgenerate

  // Write port of stages without a memory
  generate
    if (!MEMORY || LANES || FIXED) begin : g_no_write
      assign write_enable  = 1'b0;
      assign write_address = '0;
      assign write_data    = '0;
      assign write_mask    = '0;
    end
  endgenerate

endmodule
