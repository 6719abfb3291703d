// ============================================================================
// iqc_butterfly.sv : butterfly output scaling for eighth-turn twiddles
// ============================================================================

module iqc_butterfly #(
  parameter int W           = 12,
  parameter int SCALE       = 0,
  parameter bit INVERSE     = 1'b0,
  parameter bit EIGHTH      = 1'b0,
  parameter bit TIED_SELECT = 1'b0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic                in_pass,
  input  logic [1:0]          in_octant,
  input  logic signed [W:0]   in_sum_real,
  input  logic signed [W:0]   in_sum_imag,
  input  logic signed [W:0]   in_difference_real,
  input  logic signed [W:0]   in_difference_imag,
  output logic signed [W-1:0] out_real,
  output logic signed [W-1:0] out_imag
);

  // A sum passes as sum * 2**(W-1), which rounds exactly like rnd(sum, SCALE).
  // Twiddles of octants 0 and 2 multiply by 2**(W-1) - 1 and octants 1 and 3
  // by the table's eighth-turn value. The sign is applied after rounding as
  // rnd(-p, k) = -((p + 2**(k-1) - 1) >> k). Results are ready two cycles
  // after in_valid, three with EIGHTH.
  localparam int SPLIT      = W / 2;
  localparam int SHIFT      = W - 1 + SCALE;
  localparam int HIGH       = (W + 2) + (W - SPLIT);
  localparam int LOW        = (W + 2) + (SPLIT + 1);
  localparam int FULL       = 2 * W + 3;
  localparam int ROUNDED    = W + 3;
  localparam int HALF       = 1 << (SHIFT - 1);
  localparam int LIMIT_HIGH = (1 << (W - 1)) - 1;
  localparam int LIMIT_LOW  = -(1 << (W - 1));
  localparam bit TIED       = TIED_SELECT && !EIGHTH;

  logic signed [W+1:0]       real_plus_imag;
  logic signed [W+1:0]       real_minus_imag;
  logic signed [W+1:0]       select_real;
  logic signed [W+1:0]       select_imag;
  logic                      select_negate_real;
  logic                      select_negate_imag;
  logic                      select_eighth;
  logic                      select_full;
  logic                      valid_1;
  logic signed [W+1:0]       operand_real;
  logic signed [W+1:0]       operand_imag;
  logic                      operand_negate_real;
  logic                      operand_negate_imag;
  logic                      operand_full;
  logic signed [ROUNDED-1:0] rounded_real;
  logic signed [ROUNDED-1:0] rounded_imag;
  logic                      rounded_negate_real;
  logic                      rounded_negate_imag;
  logic signed [ROUNDED-1:0] signed_real;
  logic signed [ROUNDED-1:0] signed_imag;

  // Operand by octant
  assign real_plus_imag  = (W + 2)'(in_difference_real) + (W + 2)'(in_difference_imag);
  assign real_minus_imag = (W + 2)'(in_difference_real) - (W + 2)'(in_difference_imag);

  always_comb begin
    select_real        = (W + 2)'(in_difference_real);
    select_imag        = (W + 2)'(in_difference_imag);
    select_negate_real = 1'b0;
    select_negate_imag = 1'b0;
    select_eighth      = 1'b0;
    select_full        = 1'b1;
    if (in_pass) begin
      select_real = (W + 2)'(in_sum_real);
      select_imag = (W + 2)'(in_sum_imag);
      select_full = 1'b0;
    end else begin
      case (in_octant)
        2'd1 : begin
          select_real        = INVERSE ? real_minus_imag : real_plus_imag;
          select_imag        = INVERSE ? real_plus_imag : real_minus_imag;
          select_negate_imag = !INVERSE;
          select_eighth      = 1'b1;
          select_full        = 1'b0;
        end
        2'd2 : begin
          select_real        = (W + 2)'(in_difference_imag);
          select_imag        = (W + 2)'(in_difference_real);
          select_negate_real = INVERSE;
          select_negate_imag = !INVERSE;
        end
        2'd3 : begin
          select_real        = INVERSE ? real_plus_imag : real_minus_imag;
          select_imag        = INVERSE ? real_minus_imag : real_plus_imag;
          select_negate_real = 1'b1;
          select_negate_imag = !INVERSE;
          select_eighth      = 1'b1;
          select_full        = 1'b0;
        end
        default : begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_real <= select_real;
      operand_imag <= select_imag;
    end
  end

  // Operand flags. A lane whose in_pass and in_octant are tied at the
  // instance takes its flags as constants, not as flops that only ever load
  // one value, so that the RTL and the netlist have the same flops. Lanes
  // with eighth-turn twiddles keep their flags registered.
  generate
    if (TIED) begin : g_tied
      assign operand_negate_real = select_negate_real;
      assign operand_negate_imag = select_negate_imag;
      assign operand_full        = select_full;
    end else begin : g_flags
      always_ff @(posedge clk) begin
        if (in_valid) begin
          operand_negate_real <= select_negate_real;
          operand_negate_imag <= select_negate_imag;
          operand_full        <= select_full;
        end
      end
    end
  endgenerate

  generate
    if (EIGHTH) begin : g_eighth
      logic signed [W-1:0]       eighth_real;
      logic signed [W-1:0]       eighth_imag;
      logic signed [W-SPLIT-1:0] eighth_high;
      logic signed [SPLIT:0]     eighth_low;
      logic                      valid_2;
      logic                      operand_eighth;
      logic signed [HIGH-1:0]    high_real;
      logic signed [HIGH-1:0]    high_imag;
      logic signed [LOW-1:0]     low_real;
      logic signed [LOW-1:0]     low_imag;
      logic                      product_negate_real;
      logic                      product_negate_imag;
      logic                      product_subtract;
      logic signed [FULL-1:0]    full_real;
      logic signed [FULL-1:0]    full_imag;

      // Eighth-turn constant
      iqc_twiddle_rom #(
        .W       (W),
        .LOG2N   (3),
        .INVERSE (1'b0)
      ) u_eighth (
        .index        (2'd1),
        .twiddle_real (eighth_real),
        .twiddle_imag (eighth_imag)
      );

      assign eighth_high = eighth_real[W-1:SPLIT];
      assign eighth_low  = {1'b0, eighth_real[SPLIT-1:0]};

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_2 <= 1'b0;
        end else begin
          valid_2 <= valid_1;
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          operand_eighth <= select_eighth;
        end
      end

      // Partial products
      always_ff @(posedge clk) begin
        if (valid_1) begin
          if (operand_eighth) begin
            high_real <= operand_real * eighth_high;
            high_imag <= operand_imag * eighth_high;
            low_real  <= operand_real * eighth_low;
            low_imag  <= operand_imag * eighth_low;
          end else begin
            high_real <= HIGH'(operand_real) <<< (W - 1 - SPLIT);
            high_imag <= HIGH'(operand_imag) <<< (W - 1 - SPLIT);
            low_real  <= operand_full ? LOW'(operand_real) : '0;
            low_imag  <= operand_full ? LOW'(operand_imag) : '0;
          end
          product_negate_real <= operand_negate_real;
          product_negate_imag <= operand_negate_imag;
          product_subtract    <= operand_full;
        end
      end

      // Sums and rounding
      assign full_real = (FULL'(high_real) <<< SPLIT) + (FULL'(low_real) ^ {FULL{product_subtract}})
                       + FULL'(HALF) + FULL'(product_subtract) - FULL'(product_negate_real);
      assign full_imag = (FULL'(high_imag) <<< SPLIT) + (FULL'(low_imag) ^ {FULL{product_subtract}})
                       + FULL'(HALF) + FULL'(product_subtract) - FULL'(product_negate_imag);

      always_ff @(posedge clk) begin
        if (valid_2) begin
          rounded_real        <= ROUNDED'(full_real >>> SHIFT);
          rounded_imag        <= ROUNDED'(full_imag >>> SHIFT);
          rounded_negate_real <= product_negate_real;
          rounded_negate_imag <= product_negate_imag;
        end
      end
    end else begin : g_full_scale
      logic signed [FULL-1:0] full_real;
      logic signed [FULL-1:0] full_imag;

      // Sums and rounding
      assign full_real = (FULL'(operand_real) <<< (W - 1)) - (operand_full ? FULL'(operand_real) : '0)
                       + FULL'(HALF) - FULL'(operand_negate_real);
      assign full_imag = (FULL'(operand_imag) <<< (W - 1)) - (operand_full ? FULL'(operand_imag) : '0)
                       + FULL'(HALF) - FULL'(operand_negate_imag);

      always_ff @(posedge clk) begin
        if (valid_1) begin
          rounded_real <= ROUNDED'(full_real >>> SHIFT);
          rounded_imag <= ROUNDED'(full_imag >>> SHIFT);
        end
      end

      if (TIED) begin : g_tied
        assign rounded_negate_real = operand_negate_real;
        assign rounded_negate_imag = operand_negate_imag;
      end else begin : g_flags
        always_ff @(posedge clk) begin
          if (valid_1) begin
            rounded_negate_real <= operand_negate_real;
            rounded_negate_imag <= operand_negate_imag;
          end
        end
      end
    end
  endgenerate

  // Sign and saturation
  assign signed_real = rounded_negate_real ? -rounded_real : rounded_real;
  assign signed_imag = rounded_negate_imag ? -rounded_imag : rounded_imag;

  always_comb begin
    if (signed_real > ROUNDED'(LIMIT_HIGH)) begin
      out_real = W'(LIMIT_HIGH);
    end else if (signed_real < ROUNDED'(LIMIT_LOW)) begin
      out_real = W'(LIMIT_LOW);
    end else begin
      out_real = W'(signed_real);
    end
  end

  always_comb begin
    if (signed_imag > ROUNDED'(LIMIT_HIGH)) begin
      out_imag = W'(LIMIT_HIGH);
    end else if (signed_imag < ROUNDED'(LIMIT_LOW)) begin
      out_imag = W'(LIMIT_LOW);
    end else begin
      out_imag = W'(signed_imag);
    end
  end

endmodule
