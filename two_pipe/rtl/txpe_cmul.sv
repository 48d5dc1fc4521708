// =============================================================================
// txpe_cmul.sv : pipelined complex multiply with rounding
// =============================================================================

module txpe_cmul #(
  parameter int SHIFT = 14
) (
  input  logic        clk,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  output logic [15:0] p_re,
  output logic [15:0] p_im
);

  localparam int LATENCY = 3;
  localparam int HIGH_WIDTH = 33 - SHIFT;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each 16x16 product is split on the b operand into an unsigned low byte and
  // a signed high byte, so that the first stage is two 16x8 arrays.
  logic signed [15:0] a_re_signed;
  logic signed [15:0] a_im_signed;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  assign a_re_signed = a_re;
  assign a_im_signed = a_im;
  assign b_re_low    = {1'b0, b_re[7:0]};
  assign b_im_low    = {1'b0, b_im[7:0]};
  assign b_re_high   = b_re[15:8];
  assign b_im_high   = b_im[15:8];

  logic signed [23:0] re_re_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_low;
  logic signed [23:0] im_re_high;

  always_ff @(posedge clk) begin
    re_re_low  <= a_re_signed * b_re_low;
    re_re_high <= a_re_signed * b_re_high;
    im_im_low  <= a_im_signed * b_im_low;
    im_im_high <= a_im_signed * b_im_high;
    re_im_low  <= a_re_signed * b_im_low;
    re_im_high <= a_re_signed * b_im_high;
    im_re_low  <= a_im_signed * b_re_low;
    im_re_high <= a_im_signed * b_re_high;
  end

  // ---------------------------------------------------------------------------
  // Full-precision sums
  // ---------------------------------------------------------------------------

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 33'(re_re_low) + (33'(re_re_high) <<< 8) - 33'(im_im_low) - (33'(im_im_high) <<< 8);
    sum_im <= 33'(re_im_low) + (33'(re_im_high) <<< 8) + 33'(im_re_low) + (33'(im_re_high) <<< 8);
  end

  // ---------------------------------------------------------------------------
  // Round half away from zero, saturate
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic [32:0]                  rest_mask;
    logic                         carry;
    logic signed [HIGH_WIDTH-1:0] high;
    logic signed [HIGH_WIDTH:0]   rounded;
    rest_mask = (33'd1 << (SHIFT - 1)) - 33'd1;
    carry     = value[SHIFT-1] & (~value[32] | (|(value & rest_mask)));
    high      = value[32:SHIFT];
    rounded   = (HIGH_WIDTH + 1)'(high) + (HIGH_WIDTH + 1)'(carry);
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    p_re <= round_saturate(sum_re);
    p_im <= round_saturate(sum_im);
  end

endmodule
