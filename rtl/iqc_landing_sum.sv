// ============================================================================
// iqc_landing_sum.sv : NCO values at an update's landing
// ============================================================================

// Synthesis maps this logic apart from the rest of the block, so that the
// mapper's area recovery sizes these adders against their own depth rather
// than against the deepest multiplier.
module iqc_landing_sum (
  input  logic [31:0] frequency,
  input  logic [31:0] head_freq,
  input  logic [31:0] head_phase,
  output logic [31:0] landing_freq,
  output logic [31:0] landing_step,
  output logic [31:0] landing_offset
);

  logic [31:0] frequency_step;
  logic [31:0] head_step;
  logic [31:0] step_sum;
  logic [30:0] step_carry;
  logic [31:0] offset_sum;
  logic [30:0] offset_carry;

  // 2 (F + dF) + dP and F + dF + dP in carry-save form, one add each
  assign frequency_step = {frequency[30:0], 1'b0};
  assign head_step      = {head_freq[30:0], 1'b0};
  assign step_sum       = frequency_step ^ head_step ^ head_phase;
  assign step_carry     = (frequency_step[30:0] & head_step[30:0])
                        | (head_phase[30:0] & (frequency_step[30:0] | head_step[30:0]));
  assign offset_sum     = frequency ^ head_freq ^ head_phase;
  assign offset_carry   = (frequency[30:0] & head_freq[30:0])
                        | (head_phase[30:0] & (frequency[30:0] | head_freq[30:0]));

  assign landing_freq   = frequency + head_freq;
  assign landing_step   = step_sum + {step_carry, 1'b0};
  assign landing_offset = offset_sum + {offset_carry, 1'b0};

endmodule
