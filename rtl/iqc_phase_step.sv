// ============================================================================
// iqc_phase_step.sv : NCO phase step and sample table indices
// ============================================================================

// Synthesis maps this logic apart from the rest of the block, because the
// phase loop must close in one cycle.
module iqc_phase_step (
  input  logic        word_start,
  input  logic        landing,
  input  logic [31:0] phase,
  input  logic [31:0] frequency,
  input  logic [31:0] start_phase,
  input  logic [31:0] start_freq,
  input  logic [31:0] head_phase,
  input  logic [31:0] landing_step,
  input  logic [31:0] landing_offset,
  output logic [31:0] next_phase,
  output logic [9:0]  sample_index [2]
);

  logic [31:0] word_phase;
  logic [31:0] word_step;
  logic [31:0] sample0_offset;
  logic [31:0] sample1_offset;

  assign word_phase = word_start ? start_phase : phase;

  always_comb begin
    if (word_start) begin
      word_step      = {start_freq[30:0], 1'b0};
      sample0_offset = '0;
      sample1_offset = start_freq;
    end else if (landing) begin
      word_step      = landing_step;
      sample0_offset = head_phase;
      sample1_offset = landing_offset;
    end else begin
      word_step      = {frequency[30:0], 1'b0};
      sample0_offset = '0;
      sample1_offset = frequency;
    end
  end

  assign next_phase      = word_phase + word_step;
  assign sample_index[0] = 10'((word_phase + sample0_offset) >> 22);
  assign sample_index[1] = 10'((word_phase + sample1_offset) >> 22);

endmodule
