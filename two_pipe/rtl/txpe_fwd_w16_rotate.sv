// =============================================================================
// txpe_fwd_w16_rotate.sv : W16 twiddle multiply by constants
// =============================================================================

module txpe_fwd_w16_rotate (
  input  logic        clk,
  input  logic [3:0]  position,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Twiddle by position
  // ---------------------------------------------------------------------------

  // W16^(n3 (k1 + 2 k2)) with n3 = position[1:0], k1 = position[3] and
  // k2 = position[2]. The twiddle is (c, s) = (+-K[m], +-K[4 - m]) with
  // K = 16384, 15137, 11585, 6270, 0, so m and two signs describe it.
  logic [2:0] magnitude;
  logic       cosine_negative;
  logic       sine_negative;

  always_comb begin
    case (position)
      4'd5, 4'd10: begin
        magnitude       = 3'd2;
        cosine_negative = 1'b0;
        sine_negative   = 1'b1;
      end
      4'd6: begin
        magnitude       = 3'd4;
        cosine_negative = 1'b0;
        sine_negative   = 1'b1;
      end
      4'd7, 4'd14: begin
        magnitude       = 3'd2;
        cosine_negative = 1'b1;
        sine_negative   = 1'b1;
      end
      4'd9: begin
        magnitude       = 3'd1;
        cosine_negative = 1'b0;
        sine_negative   = 1'b1;
      end
      4'd11, 4'd13: begin
        magnitude       = 3'd3;
        cosine_negative = 1'b0;
        sine_negative   = 1'b1;
      end
      4'd15: begin
        magnitude       = 3'd1;
        cosine_negative = 1'b1;
        sine_negative   = 1'b0;
      end
      default: begin
        magnitude       = 3'd0;
        cosine_negative = 1'b0;
        sine_negative   = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Constant products
  // ---------------------------------------------------------------------------

  function automatic logic signed [30:0] pick(input logic [2:0] index, input logic signed [30:0] by_16384,
                                              input logic signed [30:0] by_15137,
                                              input logic signed [30:0] by_11585,
                                              input logic signed [30:0] by_6270);
    case (index)
      3'd0:    return by_16384;
      3'd1:    return by_15137;
      3'd2:    return by_11585;
      3'd3:    return by_6270;
      default: return 31'sd0;
    endcase
  endfunction

  logic signed [30:0] re_by_16384;
  logic signed [30:0] re_by_15137;
  logic signed [30:0] re_by_11585;
  logic signed [30:0] re_by_6270;
  logic signed [30:0] im_by_16384;
  logic signed [30:0] im_by_15137;
  logic signed [30:0] im_by_11585;
  logic signed [30:0] im_by_6270;
  logic [2:0]         sine_magnitude;

  assign re_by_16384    = 31'(signed'(in_re)) <<< 14;
  assign re_by_15137    = 31'(signed'(in_re)) * 31'sd15137;
  assign re_by_11585    = 31'(signed'(in_re)) * 31'sd11585;
  assign re_by_6270     = 31'(signed'(in_re)) * 31'sd6270;
  assign im_by_16384    = 31'(signed'(in_im)) <<< 14;
  assign im_by_15137    = 31'(signed'(in_im)) * 31'sd15137;
  assign im_by_11585    = 31'(signed'(in_im)) * 31'sd11585;
  assign im_by_6270     = 31'(signed'(in_im)) * 31'sd6270;
  assign sine_magnitude = 3'd4 - magnitude;

  logic signed [30:0] cosine_re;
  logic signed [30:0] sine_im;
  logic signed [30:0] sine_re;
  logic signed [30:0] cosine_im;
  logic               cosine_sign;
  logic               sine_sign;

  always_ff @(posedge clk) begin
    cosine_re   <= pick(magnitude, re_by_16384, re_by_15137, re_by_11585, re_by_6270);
    sine_im     <= pick(sine_magnitude, im_by_16384, im_by_15137, im_by_11585, im_by_6270);
    sine_re     <= pick(sine_magnitude, re_by_16384, re_by_15137, re_by_11585, re_by_6270);
    cosine_im   <= pick(magnitude, im_by_16384, im_by_15137, im_by_11585, im_by_6270);
    cosine_sign <= cosine_negative;
    sine_sign   <= sine_negative;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // re = c a_re - s a_im, im = s a_re + c a_im
  logic signed [32:0] cosine_re_signed;
  logic signed [32:0] sine_im_signed;
  logic signed [32:0] sine_re_signed;
  logic signed [32:0] cosine_im_signed;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign cosine_re_signed = cosine_sign ? -33'(cosine_re) : 33'(cosine_re);
  assign cosine_im_signed = cosine_sign ? -33'(cosine_im) : 33'(cosine_im);
  assign sine_im_signed   = sine_sign ? -33'(sine_im) : 33'(sine_im);
  assign sine_re_signed   = sine_sign ? -33'(sine_re) : 33'(sine_re);

  always_ff @(posedge clk) begin
    sum_re <= cosine_re_signed - sine_im_signed;
    sum_im <= sine_re_signed + cosine_im_signed;
  end

  // ---------------------------------------------------------------------------
  // Round half away from zero, saturate
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic               carry;
    logic signed [19:0] rounded;
    carry   = value[13] & (~value[32] | (|value[12:0]));
    rounded = 20'(signed'(value[32:14])) + 20'(carry);
    if (rounded > 20'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -20'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_saturate(sum_re);
    out_im <= round_saturate(sum_im);
  end

endmodule
