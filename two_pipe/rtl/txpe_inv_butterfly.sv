// =============================================================================
// txpe_inv_butterfly.sv : radix-2 delay-feedback butterfly, inverse
// =============================================================================

module txpe_inv_butterfly #(
  parameter int SHIFT = 0
) (
  input  logic        clk,
  input  logic        phase,
  input  logic        plus_j,
  input  logic [31:0] upper,
  input  logic [31:0] lower,
  output logic [31:0] out_data,
  output logic [31:0] line_data
);

  initial begin
    assert (SHIFT == 0 || SHIFT == 1);
  end

  // ---------------------------------------------------------------------------
  // Round half away from zero, saturate
  // ---------------------------------------------------------------------------

  // With a shift of 1, a negative sum rounds to sum >>> 1 and a positive one
  // to (sum + 1) >> 1, which is formed beside the sum to keep the increment
  // off the carry chain. Only a positive sum of 65535 then overflows.
  function automatic logic [15:0] round_saturate(input logic [16:0] value, input logic [16:0] value_up);
    if (SHIFT == 0) begin
      if (value[16] != value[15]) begin
        return value[16] ? 16'h8000 : 16'h7fff;
      end
      return value[15:0];
    end
    if (value[16]) begin
      return value[16:1];
    end
    if (value_up[16]) begin
      return 16'h7fff;
    end
    return value_up[16:1];
  endfunction

  // ---------------------------------------------------------------------------
  // Lower operand
  // ---------------------------------------------------------------------------

  // +j(x) is (sat(-x_im), x_re). The negation is folded into the adders as an
  // inverted operand and a carry, and the carry is dropped for x_im = -32768
  // so that the sum sees the saturated 32767.
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic               carry_re;

  assign upper_re   = upper[15:0];
  assign upper_im   = upper[31:16];
  assign operand_re = plus_j ? ~lower[31:16] : lower[15:0];
  assign operand_im = plus_j ? lower[15:0] : lower[31:16];
  assign carry_re   = plus_j && (lower[31:16] != 16'h8000);

  // ---------------------------------------------------------------------------
  // Sum and difference
  // ---------------------------------------------------------------------------

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [16:0] sum_re_up;
  logic signed [16:0] sum_im_up;
  logic signed [16:0] difference_re_up;
  logic signed [16:0] difference_im_up;

  assign sum_re           = upper_re + operand_re + signed'({16'd0, carry_re});
  assign sum_im           = upper_im + operand_im;
  assign difference_re    = upper_re + ~operand_re + signed'({16'd0, !carry_re});
  assign difference_im    = upper_im + ~operand_im + 17'sd1;
  assign sum_re_up        = upper_re + operand_re + signed'({15'd0, carry_re, !carry_re});
  assign sum_im_up        = upper_im + operand_im + 17'sd1;
  assign difference_re_up = upper_re + ~operand_re + signed'({15'd0, !carry_re, carry_re});
  assign difference_im_up = upper_im + ~operand_im + 17'sd2;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Phase 0 sends the waiting difference out and the new sample into the line.
  always_ff @(posedge clk) begin
    if (phase) begin
      out_data  <= {round_saturate(sum_im, sum_im_up), round_saturate(sum_re, sum_re_up)};
      line_data <= {round_saturate(difference_im, difference_im_up), round_saturate(difference_re, difference_re_up)};
    end else begin
      out_data  <= upper;
      line_data <= lower;
    end
  end

endmodule
