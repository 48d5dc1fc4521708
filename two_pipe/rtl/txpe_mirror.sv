// =============================================================================
// txpe_mirror.sv : mirror-pair buffer and bin multiply
// =============================================================================

module txpe_mirror (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_pol,
  input  logic [1:0]   in_coef_sel,
  input  logic [31:0]  in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_pol,
  output logic [1:0]   out_coef_sel,
  output logic [31:0]  out_data,
  output logic         coef_rd_en,
  output logic         coef_rd_bank,
  output logic [7:0]   coef_rd_addr,
  input  logic [127:0] coef_rd_data,
  output logic         mirror_done,
  output logic [1:0]   mirror_done_sel
);

  localparam logic signed [15:0] COEF_ONE       = 16'sd8192;
  localparam logic signed [15:0] COEF_SQRT_HALF = 16'sd5793;

  // ---------------------------------------------------------------------------
  // Stream order and buffer layout
  // ---------------------------------------------------------------------------

  // Rows and the bins within a row both arrive in bit-reversed order, so the
  // bin at a stream position is the position with all eight bits reversed.
  function automatic logic [7:0] bin_at(input logic [7:0] position);
    logic [7:0] bin;
    for (int i = 0; i < 8; i++) begin
      bin[i] = position[7 - i];
    end
    return bin;
  endfunction

  function automatic logic [6:0] word_of(input logic [7:0] bin);
    logic [7:0] mirror;
    mirror = 8'd0 - bin;
    return bin[7] ? mirror[6:0] : bin[6:0];
  endfunction

  // Later of the two stream positions that fill a word
  function automatic logic [7:0] last_position(input logic [6:0] word);
    logic [7:0] low_bin;
    logic [7:0] high_bin;
    logic [7:0] low_position;
    logic [7:0] high_position;
    low_bin = {1'b0, word};
    high_bin = 8'd0 - low_bin;
    if (word == 7'd0) begin
      high_bin = 8'd128;
    end
    low_position = bin_at(low_bin);
    high_position = bin_at(high_bin);
    return (low_position > high_position) ? low_position : high_position;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic busy;

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | in_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [7:0]  input_count;
  logic [7:0]  input_position;
  logic        write_valid;
  logic [7:0]  write_position;
  logic [31:0] write_sample;
  logic        block_pol;
  logic [1:0]  block_sel;
  logic [7:0]  write_bin;
  logic [6:0]  write_address;

  assign input_position = in_first ? 8'd0 : input_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      input_count <= '0;
      write_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        input_count <= input_position + 8'd1;
      end
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    write_position <= input_position;
    write_sample <= in_data;
    if (in_valid && in_first) begin
      block_pol <= in_pol;
      block_sel <= in_coef_sel;
    end
  end

  assign write_bin = bin_at(write_position);
  assign write_address = word_of(write_bin);

  // ---------------------------------------------------------------------------
  // Coefficient fetch
  // ---------------------------------------------------------------------------

  // Fetch runs one cycle ahead of the buffer read, because the coefficient
  // read takes two cycles and the buffer read one.
  logic       fetch_start;
  logic       fetch_active;
  logic [7:0] fetch_count;
  logic       fetch_pol;
  logic [1:0] fetch_sel;
  logic       fetch_last;

  assign fetch_start = write_valid && (write_position == 8'd126);
  assign fetch_last = fetch_active && (fetch_count == 8'd255);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_count <= '0;
      mirror_done <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_count <= '0;
      end else if (fetch_last) begin
        fetch_active <= 1'b0;
      end else if (fetch_active) begin
        fetch_count <= fetch_count + 8'd1;
      end
      mirror_done <= fetch_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fetch_start) begin
      fetch_pol <= block_pol;
      fetch_sel <= block_sel;
    end
    if (fetch_last) begin
      mirror_done_sel <= fetch_sel;
    end
  end

  // No coefficient read without an active set, since the engine may then be
  // writing either bank.
  assign coef_rd_en = fetch_active && fetch_sel[1];
  assign coef_rd_bank = fetch_sel[0];
  assign coef_rd_addr = bin_at(fetch_count);

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  logic        read_active;
  logic [7:0]  read_count;
  logic        read_pol;
  logic [1:0]  read_sel;
  logic [7:0]  read_bin;
  logic [6:0]  read_address;
  logic [63:0] read_word;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else begin
      read_active <= fetch_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    read_count <= fetch_count;
    read_pol <= fetch_pol;
    read_sel <= fetch_sel;
  end

  assign read_bin = bin_at(read_count);
  assign read_address = word_of(read_bin);

  txpe_regfile_128x64 u_buf (
    .clk           (unit_clk),
    .test_enable   (test_enable),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    ({write_sample, write_sample}),
    .write_mask    ({{32{write_bin[7]}}, {32{~write_bin[7]}}}),
    .read          (read_active),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  // Bin k sits in the high half from 128 up. Its mirror 256 - k sits in the
  // other half, except for bins 0 and 128, which are their own mirrors.
  logic       pick_valid;
  logic       pick_first;
  logic       pick_pol;
  logic [1:0] pick_sel;
  logic       pick_bin_high;
  logic       pick_mirror_high;
  logic [2:0] pick_octant;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= read_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    pick_first <= (read_count == 8'd0);
    pick_pol <= read_pol;
    pick_sel <= read_sel;
    pick_bin_high <= read_bin[7];
    pick_mirror_high <= (read_bin == 8'd128) || (!read_bin[7] && (read_bin != 8'd0));
    pick_octant <= read_bin[2:0];
  end

  logic               operand_valid;
  logic               operand_first;
  logic               operand_pol;
  logic [1:0]         operand_sel;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] xm_re;
  logic signed [15:0] xm_im;
  logic signed [15:0] c1_re;
  logic signed [15:0] c1_im;
  logic signed [15:0] c2_re;
  logic signed [15:0] c2_im;
  logic [31:0]        bin_sample;
  logic [31:0]        mirror_sample;
  logic [31:0]        c1_word;
  logic [31:0]        c2_word;
  logic signed [15:0] default_re;
  logic signed [15:0] default_im;

  assign bin_sample = pick_bin_high ? read_word[63:32] : read_word[31:0];
  assign mirror_sample = pick_mirror_high ? read_word[63:32] : read_word[31:0];
  assign c1_word = pick_pol ? coef_rd_data[95:64] : coef_rd_data[31:0];
  assign c2_word = pick_pol ? coef_rd_data[127:96] : coef_rd_data[63:32];

  // Without a set, C1(k) = W256^(32k) gives the bulk delay of a computed set
  // at unit gain. It repeats with k mod 8, and bin 256 - k gets the conjugate.
  always_comb begin
    case (pick_octant)
      3'd0: {default_re, default_im} = {COEF_ONE, 16'sd0};
      3'd1: {default_re, default_im} = {COEF_SQRT_HALF, -COEF_SQRT_HALF};
      3'd2: {default_re, default_im} = {16'sd0, -COEF_ONE};
      3'd3: {default_re, default_im} = {-COEF_SQRT_HALF, -COEF_SQRT_HALF};
      3'd4: {default_re, default_im} = {-COEF_ONE, 16'sd0};
      3'd5: {default_re, default_im} = {-COEF_SQRT_HALF, COEF_SQRT_HALF};
      3'd6: {default_re, default_im} = {16'sd0, COEF_ONE};
      default: {default_re, default_im} = {COEF_SQRT_HALF, COEF_SQRT_HALF};
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= pick_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    operand_first <= pick_first;
    operand_pol <= pick_pol;
    operand_sel <= pick_sel;
    x_re <= bin_sample[15:0];
    x_im <= bin_sample[31:16];
    xm_re <= mirror_sample[15:0];
    xm_im <= mirror_sample[31:16];

    // default set without an active set
    if (pick_sel[1]) begin
      c1_re <= c1_word[15:0];
      c1_im <= c1_word[31:16];
      c2_re <= c2_word[15:0];
      c2_im <= c2_word[31:16];
    end else begin
      c1_re <= default_re;
      c1_im <= default_im;
      c2_re <= '0;
      c2_im <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Eight real products, each split on its data operand into a signed high
  // byte and an unsigned low byte. Each register sums the high or the low
  // partial products of a pair of terms, so the stage holds a 16x8 tree of
  // two products. Terms 0 to 3 sum to the real part and 4 to 7 to the
  // imaginary part.
  logic signed [15:0] term_coef   [8];
  logic signed [15:0] term_sample [8];
  logic               term_negate [8];

  assign term_coef[0] = c1_re;
  assign term_sample[0] = x_re;
  assign term_negate[0] = 1'b0;
  assign term_coef[1] = c1_im;
  assign term_sample[1] = x_im;
  assign term_negate[1] = 1'b1;
  assign term_coef[2] = c2_re;
  assign term_sample[2] = xm_re;
  assign term_negate[2] = 1'b0;
  assign term_coef[3] = c2_im;
  assign term_sample[3] = xm_im;
  assign term_negate[3] = 1'b0;
  assign term_coef[4] = c1_re;
  assign term_sample[4] = x_im;
  assign term_negate[4] = 1'b0;
  assign term_coef[5] = c1_im;
  assign term_sample[5] = x_re;
  assign term_negate[5] = 1'b0;
  assign term_coef[6] = c2_im;
  assign term_sample[6] = xm_re;
  assign term_negate[6] = 1'b0;
  assign term_coef[7] = c2_re;
  assign term_sample[7] = xm_im;
  assign term_negate[7] = 1'b1;

  // Pair q of part p holds terms 4p + 2q and 4p + 2q + 1
  logic signed [24:0] next_high [2][2];
  logic signed [24:0] next_low  [2][2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int pair = 0; pair < 2; pair++) begin
        next_high[part][pair] = '0;
        next_low[part][pair] = '0;
        for (int i = 4 * part + 2 * pair; i < 4 * part + 2 * pair + 2; i++) begin
          if (term_negate[i]) begin
            next_high[part][pair] = next_high[part][pair] - term_coef[i] * $signed(term_sample[i][15:8]);
            next_low[part][pair] = next_low[part][pair] - term_coef[i] * $signed({1'b0, term_sample[i][7:0]});
          end else begin
            next_high[part][pair] = next_high[part][pair] + term_coef[i] * $signed(term_sample[i][15:8]);
            next_low[part][pair] = next_low[part][pair] + term_coef[i] * $signed({1'b0, term_sample[i][7:0]});
          end
        end
      end
    end
  end

  logic               product_valid;
  logic               product_first;
  logic               product_pol;
  logic [1:0]         product_sel;
  logic signed [24:0] product_high [2][2];
  logic signed [24:0] product_low  [2][2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    product_first <= operand_first;
    product_pol <= operand_pol;
    product_sel <= operand_sel;
    product_high <= next_high;
    product_low <= next_low;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // The full-precision sum with half an LSB of the 13-bit shift added is held
  // as a carry-save pair above bit 13, the carry into bit 13 and a flag that
  // the sum's low 13 bits are zero.
  function automatic logic [33:0] compress_sum(input logic [33:0] a, input logic [33:0] b,
                                              input logic [33:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [33:0] compress_carry(input logic [33:0] a, input logic [33:0] b,
                                                input logic [33:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [33:0] high_first   [2];
  logic [33:0] high_second  [2];
  logic [33:0] low_first    [2];
  logic [33:0] low_second   [2];
  logic [33:0] first_save   [2];
  logic [33:0] first_carry  [2];
  logic [33:0] second_save  [2];
  logic [33:0] second_carry [2];
  logic [33:0] third_save   [2];
  logic [33:0] third_carry  [2];
  logic [13:0] low_sum      [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      high_first[part] = 34'(product_high[part][0]) << 8;
      high_second[part] = 34'(product_high[part][1]) << 8;
      low_first[part] = 34'(product_low[part][0]);
      low_second[part] = 34'(product_low[part][1]);

      // level 1: both high pair sums and the first low pair sum
      first_save[part] = compress_sum(high_first[part], high_second[part], low_first[part]);
      first_carry[part] = compress_carry(high_first[part], high_second[part], low_first[part]);

      // level 2: the second low pair sum
      second_save[part] = compress_sum(first_save[part], first_carry[part], low_second[part]);
      second_carry[part] = compress_carry(first_save[part], first_carry[part], low_second[part]);

      // level 3: the rounding constant
      third_save[part] = compress_sum(second_save[part], second_carry[part], 34'd4096);
      third_carry[part] = compress_carry(second_save[part], second_carry[part], 34'd4096);

      // low 13 bits
      low_sum[part] = 14'(third_save[part][12:0]) + 14'(third_carry[part][12:0]);
    end
  end

  logic               sum_valid;
  logic               sum_first;
  logic               sum_pol;
  logic [1:0]         sum_sel;
  logic [20:0]        sum_save      [2];
  logic [20:0]        sum_carry     [2];
  logic               sum_low_carry [2];
  logic               sum_low_zero  [2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    sum_first <= product_first;
    sum_pol <= product_pol;
    sum_sel <= product_sel;
    for (int part = 0; part < 2; part++) begin
      sum_save[part] <= third_save[part][33:13];
      sum_carry[part] <= third_carry[part][33:13];
      sum_low_carry[part] <= low_sum[part][13];
      sum_low_zero[part] <= (low_sum[part][12:0] == 13'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------

  // The biased sum v + 4096 shifted by 13, and the flag for its low 13 bits.
  // A negative tie (v + 4096 a multiple of 8192 and not above zero) rounds
  // one further down, away from zero.
  function automatic logic [15:0] round_saturate(input logic signed [20:0] shifted,
                                                 input logic low_zero);
    logic               negative_tie;
    logic signed [20:0] rounded;
    negative_tie = low_zero && (shifted[20] || (shifted == 21'd0));
    rounded = shifted - 21'(negative_tie);
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [20:0] biased_high [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      biased_high[part] = sum_save[part] + sum_carry[part] + 21'(sum_low_carry[part]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    out_first <= sum_first;
    out_pol <= sum_pol;
    out_coef_sel <= sum_sel;
    out_data <= {round_saturate(biased_high[1], sum_low_zero[1]),
                 round_saturate(biased_high[0], sum_low_zero[0])};
  end

  assign busy = write_valid || fetch_active || read_active || pick_valid || operand_valid
             || product_valid || sum_valid || out_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The reset is unknown until its synchronizer has taken two edges, so the
  // checks wait until it is 0.

  // Input blocks are 256 consecutive samples, so blocks start at least 256
  // cycles apart.
  a_first_on_boundary : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid && in_first |-> input_count == 8'd0);
  a_block_contiguous : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    input_count != 8'd0 |-> in_valid && !in_first);
  a_block_starts_first : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid && input_count == 8'd0 |-> in_first);

  // Reads trail writes by exactly 128 positions of the same block
  a_read_offset : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_active && read_count < 8'd128 |-> write_valid && write_position == read_count + 8'd128);
  a_write_offset : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_valid && write_position >= 8'd128 |-> read_active && read_count == write_position - 8'd128);

  // A read comes after the writes of both of its bins
  a_pair_written : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_active |-> 9'(last_position(read_address)) < 9'(read_count) + 9'd128);

  // Before position 128 the read side can only hold the previous block, and
  // it must have read the word twice before the new block writes it.
  a_reads_before_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_valid && write_position < 8'd128 && read_active |-> last_position(write_address) < read_count);

  // No stage holds a valid bin in the cycle after a cycle in reset
  a_empty_after_reset : assert property (@(posedge clk) disable iff (rst === 1'bx)
    rst |=> !(pick_valid || operand_valid || product_valid || sum_valid || out_valid));

endmodule
