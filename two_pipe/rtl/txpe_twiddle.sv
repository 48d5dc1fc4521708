// =============================================================================
// txpe_twiddle.sv : W256 twiddle from a quarter-wave table
// =============================================================================

module txpe_twiddle (
  input  logic        clk,
  input  logic [7:0]  exponent,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  localparam int LATENCY = 2;

  // round(16384 cos(2 pi i / 256)), i = 0 to 64
  localparam logic [14:0] COSINE [0:64] = '{
    15'd16384, 15'd16379, 15'd16364, 15'd16340, 15'd16305, 15'd16261, 15'd16207, 15'd16143,
    15'd16069, 15'd15986, 15'd15893, 15'd15791, 15'd15679, 15'd15557, 15'd15426, 15'd15286,
    15'd15137, 15'd14978, 15'd14811, 15'd14635, 15'd14449, 15'd14256, 15'd14053, 15'd13842,
    15'd13623, 15'd13395, 15'd13160, 15'd12916, 15'd12665, 15'd12406, 15'd12140, 15'd11866,
    15'd11585, 15'd11297, 15'd11003, 15'd10702, 15'd10394, 15'd10080, 15'd9760,  15'd9434,
    15'd9102,  15'd8765,  15'd8423,  15'd8076,  15'd7723,  15'd7366,  15'd7005,  15'd6639,
    15'd6270,  15'd5897,  15'd5520,  15'd5139,  15'd4756,  15'd4370,  15'd3981,  15'd3590,
    15'd3196,  15'd2801,  15'd2404,  15'd2006,  15'd1606,  15'd1205,  15'd804,   15'd402,
    15'd0
  };

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [5:0]  offset;
  logic [6:0]  mirror_index;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic [1:0]  quadrant;

  assign offset       = exponent[5:0];
  assign mirror_index = 7'd64 - {1'b0, offset};

  always_ff @(posedge clk) begin
    cosine_magnitude <= COSINE[{1'b0, offset}];
    sine_magnitude   <= COSINE[mirror_index];
    quadrant         <= exponent[7:6];
  end

  // ---------------------------------------------------------------------------
  // Quadrant folding
  // ---------------------------------------------------------------------------

  logic [15:0] cosine_positive;
  logic [15:0] cosine_negative;
  logic [15:0] sine_positive;
  logic [15:0] sine_negative;

  assign cosine_positive = {1'b0, cosine_magnitude};
  assign cosine_negative = -cosine_positive;
  assign sine_positive   = {1'b0, sine_magnitude};
  assign sine_negative   = -sine_positive;

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        w_re <= cosine_positive;
        w_im <= sine_negative;
      end
      2'd1: begin
        w_re <= sine_negative;
        w_im <= cosine_negative;
      end
      2'd2: begin
        w_re <= cosine_negative;
        w_im <= sine_positive;
      end
      default: begin
        w_re <= sine_positive;
        w_im <= cosine_positive;
      end
    endcase
  end

endmodule
