// ============================================================================
// iqc_correlation_sum.sv : next guard correlation of one word
// ============================================================================

// Synthesis maps this logic apart from the rest of the block, for the same
// reason as the NCO's landing sums.
module iqc_correlation_sum #(
  parameter int W           = 12,
  parameter int CORRELATION = W + 8
) (
  input  logic [4*W-1:0]                in_data,
  input  logic [3:0]                    guard_bits,
  input  logic                          clear,
  input  logic signed [CORRELATION-1:0] correlation_i,
  input  logic signed [CORRELATION-1:0] correlation_q,
  output logic signed [CORRELATION-1:0] sum_i,
  output logic signed [CORRELATION-1:0] sum_q
);

  logic signed [CORRELATION-1:0] term_i [4];
  logic signed [CORRELATION-1:0] term_q [4];
  logic [1:0]                    carry_i [2];
  logic [1:0]                    carry_q [2];

  // QPSK conjugate products, each negation as an inversion and a carry
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [W-1:0] data_i;
    logic signed [W-1:0] data_q;
    logic                negate_i;
    logic                negate_q;
    logic                keep_q;

    assign data_i   = in_data[2*lane*W +: W];
    assign data_q   = in_data[(2*lane+1)*W +: W];
    assign negate_i = guard_bits[2*lane];
    assign negate_q = guard_bits[2*lane+1];
    assign keep_q   = ~negate_q;

    assign term_i[2*lane]   = CORRELATION'(data_i) ^ {CORRELATION{negate_i}};
    assign term_i[2*lane+1] = CORRELATION'(data_q) ^ {CORRELATION{negate_q}};
    assign term_q[2*lane]   = CORRELATION'(data_q) ^ {CORRELATION{negate_i}};
    assign term_q[2*lane+1] = CORRELATION'(data_i) ^ {CORRELATION{keep_q}};
    assign carry_i[lane]    = 2'(negate_i) + 2'(negate_q);
    assign carry_q[lane]    = 2'(negate_i) + 2'(keep_q);
  end

  assign sum_i = (clear ? '0 : correlation_i)
               + term_i[0] + term_i[1] + term_i[2] + term_i[3]
               + CORRELATION'(carry_i[0]) + CORRELATION'(carry_i[1]);
  assign sum_q = (clear ? '0 : correlation_q)
               + term_q[0] + term_q[1] + term_q[2] + term_q[3]
               + CORRELATION'(carry_q[0]) + CORRELATION'(carry_q[1]);

endmodule
