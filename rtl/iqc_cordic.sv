// ============================================================================
// iqc_cordic.sv : pipelined vectoring CORDIC angle
// ============================================================================

module iqc_cordic #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic                    out_valid,
  output logic [15:0]             out_angle
);

  localparam int ITERATIONS = 14;
  localparam int STAGES     = 7;
  localparam int INNER      = WIDTH + 2;

  // atan(2**-i) in units of 2 pi / 65536, iteration 0 in the low bits
  localparam logic [16*ITERATIONS-1:0] ANGLE = {
    16'd1,   16'd3,   16'd5,    16'd10,   16'd20,   16'd41,   16'd81,
    16'd163, 16'd326, 16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Sum of the first count angles
  function automatic logic [15:0] angle_sum(input int count);
    logic [15:0] sum;
    sum = '0;
    for (int k = 0; k < count; k++) begin
      sum = sum + ANGLE[16*k +: 16];
    end
    return sum;
  endfunction

  localparam logic [15:0] ANGLE_TOTAL = angle_sum(ITERATIONS);

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_enable;
  logic                    negative;
  logic                    first_positive;
  logic                    first_flip;
  logic                    first_keep;
  logic signed [INNER-1:0] x_extended;
  logic signed [INNER-1:0] y_extended;
  logic signed [INNER-1:0] x_next [ITERATIONS];
  logic signed [INNER-1:0] y_next [ITERATIONS];
  logic [15:0]             z_next [ITERATIONS];

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], in_valid};
  assign out_valid    = stage_valid[STAGES-1];

  // Iteration 0 with the negation of left-half vectors folded in
  // Both steps make one sum each, x1 = s x + e y and y1 = s y - e x, with
  // s = -1 for x < 0 and e = s d0, so the negation costs no extra add.
  assign x_extended     = INNER'(in_x);
  assign y_extended     = INNER'(in_y);
  assign negative       = in_x[WIDTH-1];
  assign first_positive = negative ? (in_y[WIDTH-1] | (in_y == '0)) : ~in_y[WIDTH-1];
  assign first_flip     = negative ^ ~first_positive;
  assign first_keep     = ~first_flip;

  assign x_next[0] = (x_extended ^ {INNER{negative}}) + (y_extended ^ {INNER{first_flip}})
                   + INNER'(negative) + INNER'(first_flip);
  assign y_next[0] = (y_extended ^ {INNER{negative}}) + (x_extended ^ {INNER{first_keep}})
                   + INNER'(negative) + INNER'(first_keep);
  assign z_next[0] = {negative, 15'd0} + (first_positive ? ANGLE[15:0] : -ANGLE[15:0]);

  // Iterations 1 to 13, registered before 1, 3, 5, 7, 9 and 11
  // Bits of z that never vary are tied, not registered, so that the RTL and
  // the netlist have the same flops. Entering iteration 1, z is 2**13 or
  // -2**13 plus a multiple of 2**15, which fixes bits 13 to 0. Each later
  // step adds or subtracts one angle, so bit 0 keeps the parity of the sum.
  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iteration
    localparam int NARROW = WIDTH + 3 - i;

    logic signed [INNER-1:0]  x_start;
    logic signed [INNER-1:0]  y_start;
    logic [15:0]              z_start;
    logic                     positive;
    logic signed [NARROW-1:0] y_short;
    logic signed [NARROW-1:0] x_shifted;
    logic signed [NARROW-1:0] y_sum;

    if (i % 2 == 1 && i < ITERATIONS - 1) begin : g_register
      localparam int          FIXED_BITS = (i == 1) ? 14 : 1;
      localparam logic [15:0] FIXED_Z    = angle_sum(i);

      always_ff @(posedge clk) begin
        if (stage_enable[i / 2]) begin
          x_start                <= x_next[i-1];
          y_start                <= y_next[i-1];
          z_start[15:FIXED_BITS] <= z_next[i-1][15:FIXED_BITS];
        end
      end

      assign z_start[FIXED_BITS-1:0] = FIXED_Z[FIXED_BITS-1:0];
    end else begin : g_chain
      assign x_start = x_next[i-1];
      assign y_start = y_next[i-1];
      assign z_start = z_next[i-1];
    end

    // |y| entering iteration i stays below x 2**(1-i) + i, so y and the
    // y update need only WIDTH + 3 - i bits.
    assign y_short   = y_start[NARROW-1:0];
    assign x_shifted = NARROW'(x_start >>> i);
    assign positive  = ~y_short[NARROW-1];

    assign x_next[i] = positive ? x_start + (y_start >>> i) : x_start - (y_start >>> i);
    assign y_sum     = positive ? y_short - x_shifted : y_short + x_shifted;
    assign y_next[i] = INNER'(y_sum);
    assign z_next[i] = positive ? z_start + ANGLE[16*i +: 16] : z_start - ANGLE[16*i +: 16];
  end

  // Angle, bit 0 fixed by the parity of all angles
  always_ff @(posedge clk) begin
    if (stage_enable[STAGES-1]) begin
      out_angle[15:1] <= z_next[ITERATIONS-1][15:1];
    end
  end

  assign out_angle[0] = ANGLE_TOTAL[0];

endmodule
