// =============================================================================
// txpe_coef_engine.sv : regularized inverse and coefficient words
// =============================================================================

module txpe_coef_engine (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [30:0]  lambda,
  input  logic [7:0]   band_edge,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_last
);

  // Words enter at most every second cycle and always on the same phase, so
  // two operations whose depths differ by an odd number of stages never meet.
  // The Newton-Raphson loop, the gain multiply (real, then imaginary part)
  // and the delay rotation (C1, then C2) share their hardware that way.

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat(rnd(a + b, 1)) and sat(rnd(a - b, 1))
  function automatic logic [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b,
                                           input logic difference);
    logic signed [17:0] sum;
    logic signed [17:0] rounded;
    if (difference) begin
      sum = 18'(a) - 18'(b);
    end else begin
      sum = 18'(a) + 18'(b);
    end
    rounded = (sum + ((sum < 0) ? 18'sd0 : 18'sd1)) >>> 1;
    return saturate18(rounded);
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  // ---------------------------------------------------------------------------
  // Denominator
  // ---------------------------------------------------------------------------

  logic               input_valid;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    input_re <= in_data[15:0];
    input_im <= in_data[31:16];
  end

  // Squares as high-byte and low-byte partial products, joined next stage
  logic               square_valid;
  logic signed [15:0] square_h_re;
  logic signed [15:0] square_h_im;
  logic signed [25:0] square_high;
  logic signed [25:0] square_low;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    square_h_re <= input_re;
    square_h_im <= input_im;
    square_high <= input_re * $signed(input_re[15:8]) + input_im * $signed(input_im[15:8]);
    square_low <= input_re * $signed({1'b0, input_re[7:0]}) + input_im * $signed({1'b0, input_im[7:0]});
  end

  // d = |H|^2 + lambda is below 2^32
  logic               denominator_valid;
  logic signed [15:0] denominator_h_re;
  logic signed [15:0] denominator_h_im;
  logic [31:0]        denominator;
  logic signed [33:0] denominator_sum;

  assign denominator_sum = ($signed(34'(square_high)) <<< 8) + 34'(square_low) + $signed({3'b000, lambda});

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      denominator_valid <= 1'b0;
    end else begin
      denominator_valid <= square_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    denominator_h_re <= square_h_re;
    denominator_h_im <= square_h_im;
    denominator <= denominator_sum[31:0];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal
  // ---------------------------------------------------------------------------

  logic               step_exit;
  logic [15:0]        step_result;
  logic [4:0]         step_exponent;
  logic [31:0]        step_context;
  logic signed [15:0] step_h_re;
  logic signed [15:0] step_h_im;

  txpe_coef_reciprocal u_reciprocal (
    .clk          (clk),
    .data_clk     (data_clk),
    .rst          (rst),
    .flush        (flush),
    .in_valid     (denominator_valid),
    .in_value     (denominator),
    .in_context   ({denominator_h_im, denominator_h_re}),
    .out_valid    (step_exit),
    .out_r        (step_result),
    .out_exponent (step_exponent),
    .out_context  (step_context)
  );

  assign step_h_re = step_context[15:0];
  assign step_h_im = step_context[31:16];

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  // G = conj(H) r, shifted right by e - 11 with rounding. The real part goes
  // through the multiply first and the imaginary part one cycle later.
  logic               hold_valid;
  logic signed [15:0] hold_h_im;
  logic [15:0]        hold_r;
  logic [4:0]         hold_exponent;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= step_exit;
    end
  end

  always_ff @(posedge data_clk) begin
    hold_h_im <= step_h_im;
    hold_r <= step_result;
    hold_exponent <= step_exponent;
  end

  logic signed [16:0] gain_operand;
  logic [15:0]        gain_r;
  logic [4:0]         gain_exponent;

  assign gain_operand = step_exit ? 17'(step_h_re) : -17'(hold_h_im);
  assign gain_r = step_exit ? step_result : hold_r;
  assign gain_exponent = step_exit ? step_exponent : hold_exponent;

  logic               gain_valid    [1:4];
  logic               gain_imag     [1:4];
  logic [4:0]         gain_shift    [1:2];
  logic signed [25:0] gain_high;
  logic signed [25:0] gain_low;
  logic signed [31:0] gain_product;
  logic signed [17:0] gain_shifted;
  logic               gain_down;
  logic [15:0]        gain_value;

  // rnd(v, e - 11) equals rnd(v * 2^11, e). With x = v * 2^12 and
  // y = x >> e, that is (y + 1) >> 1, less one for a negative exact tie.
  logic signed [43:0] gain_scaled;
  logic signed [43:0] gain_floor;
  logic [43:0]        gain_mask;
  logic               gain_sticky;
  logic               gain_fits;

  assign gain_scaled = {gain_product, 12'd0};
  assign gain_floor = gain_scaled >>> gain_shift[2];
  assign gain_mask = ~(44'hfff_ffff_ffff << gain_shift[2]);
  assign gain_sticky = |(gain_scaled & gain_mask);
  assign gain_fits = (gain_floor[43:17] == {27{gain_floor[17]}});

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int s = 1; s <= 4; s++) begin
        gain_valid[s] <= 1'b0;
      end
    end else begin
      gain_valid[1] <= step_exit || hold_valid;
      for (int s = 2; s <= 4; s++) begin
        gain_valid[s] <= gain_valid[s - 1];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    gain_imag[1] <= !step_exit;
    for (int s = 2; s <= 4; s++) begin
      gain_imag[s] <= gain_imag[s - 1];
    end
    gain_shift[1] <= gain_exponent;
    gain_shift[2] <= gain_shift[1];

    gain_high <= gain_operand * $signed({1'b0, gain_r[15:8]});
    gain_low <= gain_operand * $signed({1'b0, gain_r[7:0]});

    gain_product <= 32'(($signed(34'(gain_high)) <<< 8) + 34'(gain_low));

    if (gain_fits) begin
      gain_shifted <= gain_floor[17:0];
    end else begin
      gain_shifted <= gain_floor[43] ? -18'sd131072 : 18'sd131071;
    end
    gain_down <= gain_product[31] && !gain_sticky;

    gain_value <= saturate18(18'((19'(gain_shifted) + (gain_down ? 19'sd0 : 19'sd1)) >>> 1));
  end

  // ---------------------------------------------------------------------------
  // C1 and C2
  // ---------------------------------------------------------------------------

  logic        gain_ready;
  logic [15:0] gain_real;
  logic [9:0]  beat;
  logic [15:0] in_phase_re;
  logic [15:0] in_phase_im;

  assign gain_ready = gain_valid[4] && gain_imag[4];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      beat <= '0;
    end else if (gain_ready) begin
      beat <= beat + 10'd1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (gain_valid[4] && !gain_imag[4]) begin
      gain_real <= gain_value;
    end
    if (gain_ready && !beat[0]) begin
      in_phase_re <= gain_real;
      in_phase_im <= gain_value;
    end
  end

  logic        pair_valid;
  logic        pair_second;
  logic        pair_pol;
  logic [7:0]  pair_bin;
  logic [15:0] c1_re;
  logic [15:0] c1_im;
  logic [15:0] c2_re;
  logic [15:0] c2_im;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pair_valid <= 1'b0;
      pair_second <= 1'b0;
    end else begin
      pair_valid <= gain_ready && beat[0];
      pair_second <= pair_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (gain_ready && beat[0]) begin
      pair_pol <= beat[1];
      pair_bin <= beat[9:2];
      c1_re <= half_sum(in_phase_re, gain_real, 1'b0);
      c1_im <= half_sum(in_phase_im, gain_value, 1'b0);
      c2_re <= half_sum(in_phase_re, gain_real, 1'b1);
      c2_im <= half_sum(in_phase_im, gain_value, 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Delay rotation
  // ---------------------------------------------------------------------------

  // W256^(32k) takes eight values: a multiple of 16384 on one axis for even
  // k, and 11585 on both axes for odd k. The signs below give u = W x / |W|.
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;
  logic [2:0]         rotate_step;
  logic signed [17:0] u_re;
  logic signed [17:0] u_im;

  assign rotate_re = pair_valid ? c1_re : c2_re;
  assign rotate_im = pair_valid ? c1_im : c2_im;
  assign rotate_step = pair_bin[2:0];

  always_comb begin
    case (rotate_step)
      3'd0: begin
        u_re = 18'(rotate_re);
        u_im = 18'(rotate_im);
      end
      3'd1: begin
        u_re = 18'(rotate_re) + 18'(rotate_im);
        u_im = 18'(rotate_im) - 18'(rotate_re);
      end
      3'd2: begin
        u_re = 18'(rotate_im);
        u_im = -18'(rotate_re);
      end
      3'd3: begin
        u_re = 18'(rotate_im) - 18'(rotate_re);
        u_im = -18'(rotate_re) - 18'(rotate_im);
      end
      3'd4: begin
        u_re = -18'(rotate_re);
        u_im = -18'(rotate_im);
      end
      3'd5: begin
        u_re = -18'(rotate_re) - 18'(rotate_im);
        u_im = 18'(rotate_re) - 18'(rotate_im);
      end
      3'd6: begin
        u_re = -18'(rotate_im);
        u_im = 18'(rotate_re);
      end
      default: begin
        u_re = 18'(rotate_re) - 18'(rotate_im);
        u_im = 18'(rotate_re) + 18'(rotate_im);
      end
    endcase
  end

  logic               turn_valid;
  logic               turn_second;
  logic               turn_pol;
  logic               turn_odd;
  logic [7:0]         turn_bin;
  logic signed [17:0] turn_re;
  logic signed [17:0] turn_im;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= pair_valid || pair_second;
    end
  end

  always_ff @(posedge data_clk) begin
    turn_second <= !pair_valid;
    turn_pol <= pair_pol;
    turn_odd <= rotate_step[0];
    turn_bin <= pair_bin;
    turn_re <= u_re;
    turn_im <= u_im;
  end

  // Both cases leave a value in units of 2^-14 with half an LSB added
  function automatic logic [15:0] scale(input logic signed [17:0] value, input logic odd);
    logic signed [31:0] product;
    if (odd) begin
      product = 32'(value * 15'sd11585) + 32'sd8192 - 32'(value < 0);
    end else begin
      product = 32'(value) <<< 14;
    end
    return saturate18(18'(product >>> 14));
  endfunction

  // ---------------------------------------------------------------------------
  // Bank words
  // ---------------------------------------------------------------------------

  // The word is built in the write register. The next bin's first value
  // arrives four cycles after the last one, when both writes are done.
  logic [31:0] coefficient;
  logic [1:0]  slot;
  logic        word_done;
  logic        mirror_pending;

  assign coefficient = (turn_bin > band_edge) ? 32'd0 : {scale(turn_im, turn_odd), scale(turn_re, turn_odd)};
  assign slot = {turn_pol, turn_second};
  assign word_done = turn_valid && (slot == 2'd3);

  // Word k, then word 256 - k with the conjugates, on the next cycle
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_valid <= 1'b0;
      mirror_pending <= 1'b0;
    end else begin
      write_valid <= word_done || mirror_pending;
      mirror_pending <= word_done && (turn_bin != 8'd0) && (turn_bin != 8'd128);
    end
  end

  always_ff @(posedge data_clk) begin
    // One fixed slice per slot. A part-select at 32 * slot becomes a shift by
    // a negative amount in the netlist that the mutant runs read, and the
    // simulator takes that amount as positive.
    for (int i = 0; i < 4; i++) begin
      if (turn_valid) begin
        if (slot == 2'(i)) begin
          write_data[32 * i +: 32] <= coefficient;
        end
      end else if (mirror_pending) begin
        write_data[32 * i + 16 +: 16] <= negate(write_data[32 * i + 16 +: 16]);
      end
    end
    if (word_done) begin
      write_address <= turn_bin;
      write_last <= (turn_bin == 8'd128);
    end else if (mirror_pending) begin
      write_address <= 8'd0 - write_address;
      write_last <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The reset is unknown until its synchronizer has taken two edges, so the
  // checks wait until it is 0.
  a_input_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid |-> !input_valid);
  a_gain_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(step_exit && hold_valid));
  a_rotate_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pair_valid && pair_second));
  a_word_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(turn_valid && mirror_pending));

endmodule
