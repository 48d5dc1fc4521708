// =============================================================================
// txpe_fwd.sv : forward transform, column DFT16, corner turn, row DFT16
// =============================================================================

module txpe_fwd (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_pol,
  input  logic [1:0]  in_coef_sel,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_pol,
  output logic [1:0]  out_coef_sel,
  output logic [31:0] out_data
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Cycles after the first sample enters S1
  localparam int DFT_LATENCY      = 22;
  localparam int TWIDDLE_LATENCY  = 2;
  localparam int MULTIPLY_LATENCY = 3;
  localparam int TWIDDLE_START    = DFT_LATENCY - TWIDDLE_LATENCY - 1;
  localparam int WRITE_START      = DFT_LATENCY + MULTIPLY_LATENCY - 1;

  // Read position 15 (row 0, n2 = 15) needs write position 240, the largest
  // lead of a write over its read. One more cycle passes between a write and
  // a read that can see it.
  localparam int TURN_SPAN        = 225;
  localparam int READ_START       = WRITE_START + 1 + TURN_SPAN;

  // Cycles from the first sample at the ports to the first bin: input
  // register, S1 to the read, read address, macro and half select, S2
  localparam int LATENCY          = 1 + READ_START + 3 + DFT_LATENCY;
  localparam int BUSY_CYCLES      = LATENCY + 255;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The busy count runs on the free clock, because it opens the gate.
  logic       start;
  logic [9:0] busy_count;
  logic       gated_clk;

  assign start = in_valid & in_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= 10'd0;
    end else if (start) begin
      busy_count <= 10'(BUSY_CYCLES);
    end else if (busy_count != 10'd0) begin
      busy_count <= busy_count - 10'd1;
    end
  end

  txpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | start | (busy_count != 10'd0)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input register and block timer
  // ---------------------------------------------------------------------------

  logic        s1_first;
  logic [31:0] s1_data;
  logic [2:0]  sideband_in;
  logic [2:0]  sideband_turn;
  logic [7:0]  timer_count;
  logic        timer_running;
  logic [7:0]  block_time;
  logic        timing;

  always_ff @(posedge gated_clk) begin
    s1_data <= in_data;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_first    <= 1'b0;
      sideband_in <= 3'd0;
    end else begin
      s1_first <= start;
      if (start) begin
        sideband_in <= {in_pol, in_coef_sel};
      end
    end
  end

  assign block_time = s1_first ? 8'd0 : timer_count;
  assign timing     = s1_first | timer_running;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      timer_count   <= 8'd0;
      timer_running <= 1'b0;
    end else begin
      timer_count   <= block_time + 8'd1;
      timer_running <= timing & (block_time != 8'(READ_START));
    end
  end

  // ---------------------------------------------------------------------------
  // S1
  // ---------------------------------------------------------------------------

  logic [15:0] s1_out_re;
  logic [15:0] s1_out_im;

  txpe_fwd_dft16 #(
    .SHIFT_A (0),
    .SHIFT_B (0),
    .SHIFT_C (0),
    .SHIFT_D (1)
  ) u_s1 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_first    (s1_first),
    .in_re       (s1_data[15:0]),
    .in_im       (s1_data[31:16]),
    .out_first   (),
    .next_first  (),
    .out_re      (s1_out_re),
    .out_im      (s1_out_im)
  );

  // ---------------------------------------------------------------------------
  // W256^(n2 k1)
  // ---------------------------------------------------------------------------

  // S1 leaves column n2 = position[7:4] with k1 = bitrev4(position[3:0])
  logic [7:0]  twiddle_count;
  logic [7:0]  twiddle_position;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [7:0]  exponent;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [15:0] turn_re;
  logic [15:0] turn_im;

  assign twiddle_position = (timing && block_time == 8'(TWIDDLE_START)) ? 8'd0 : twiddle_count;
  assign column           = twiddle_position[7:4];
  assign row              = {twiddle_position[0], twiddle_position[1], twiddle_position[2], twiddle_position[3]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      twiddle_count <= 8'd0;
    end else begin
      twiddle_count <= twiddle_position + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    exponent <= column * row;
  end

  txpe_twiddle u_twiddle (
    .clk      (gated_clk),
    .exponent (exponent),
    .w_re     (twiddle_re),
    .w_im     (twiddle_im)
  );

  txpe_cmul #(
    .SHIFT (14)
  ) u_twiddle_multiply (
    .clk  (gated_clk),
    .a_re (s1_out_re),
    .a_im (s1_out_im),
    .b_re (twiddle_re),
    .b_im (twiddle_im),
    .p_re (turn_re),
    .p_im (turn_im)
  );

  // ---------------------------------------------------------------------------
  // CT0 write
  // ---------------------------------------------------------------------------

  // Slots are used in place. A block written in sample order is read in
  // transposed order, so the next block is written in transposed order and
  // read in sample order, and the two maps alternate.
  logic       write_start;
  logic [7:0] write_count;
  logic       write_running;
  logic [7:0] write_position;
  logic       write_active;
  logic       write_transposed;
  logic       block_transposed;
  logic [7:0] write_slot;
  logic       ct_write;
  logic [6:0] ct_write_address;
  logic       ct_write_high;

  assign write_start      = timing && block_time == 8'(WRITE_START);
  assign write_position   = write_start ? 8'd0 : write_count;
  assign write_active     = write_start | write_running;
  assign block_transposed = write_start ? ~write_transposed : write_transposed;
  assign write_slot       = block_transposed ? {write_position[3:0], write_position[7:4]} : write_position;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_count      <= 8'd0;
      write_running    <= 1'b0;
      write_transposed <= 1'b0;
      ct_write         <= 1'b0;
    end else begin
      write_count      <= write_position + 8'd1;
      write_running    <= write_active & (write_position != 8'd255);
      write_transposed <= block_transposed;
      ct_write         <= write_active;
    end
  end

  // Slots s and s ^ 0x11 share a word. Their positions lie 15 or 17 apart in
  // either map, so no read meets a write to the other half of its word.
  always_ff @(posedge gated_clk) begin
    ct_write_address <= {write_slot[7:5], write_slot[4] ^ write_slot[0], write_slot[3:1]};
    ct_write_high    <= write_slot[0];
  end

  // ---------------------------------------------------------------------------
  // CT0 read
  // ---------------------------------------------------------------------------

  logic       read_start;
  logic [7:0] read_count;
  logic       read_running;
  logic [7:0] read_position;
  logic       read_active;
  logic       read_transposed;
  logic [7:0] read_slot;
  logic       ct_read;
  logic [6:0] ct_read_address;
  logic       ct_read_high;
  logic       ct_data_high;
  logic       ct_read_first;
  logic       ct_data_first;

  assign read_start    = timing && block_time == 8'(READ_START);
  assign read_position = read_start ? 8'd0 : read_count;
  assign read_active   = read_start | read_running;
  assign read_slot     = read_transposed ? read_position : {read_position[3:0], read_position[7:4]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_count      <= 8'd0;
      read_running    <= 1'b0;
      read_transposed <= 1'b0;
      sideband_turn   <= 3'd0;
      ct_read         <= 1'b0;
      ct_read_first   <= 1'b0;
      ct_data_first   <= 1'b0;
    end else begin
      read_count    <= read_position + 8'd1;
      read_running  <= read_active & (read_position != 8'd255);
      ct_read       <= read_active;
      ct_read_first <= read_start;
      ct_data_first <= ct_read_first;
      if (read_start) begin
        read_transposed <= write_transposed;
        sideband_turn   <= sideband_in;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    ct_read_address <= {read_slot[7:5], read_slot[4] ^ read_slot[0], read_slot[3:1]};
    ct_read_high    <= read_slot[0];
    ct_data_high    <= ct_read_high;
  end

  // No CT0 access in the cycle after a cycle in reset
  a_ct0_idle_after_reset : assert property (@(posedge gated_clk) disable iff (rst === 1'bx)
    rst |=> !(ct_write || ct_read));

  logic [63:0] ct_read_data;

  txpe_regfile_128x64 u_ct0 (
    .clk           (gated_clk),
    .test_enable   (test_enable),
    .write         (ct_write),
    .write_address (ct_write_address),
    .write_data    ({turn_im, turn_re, turn_im, turn_re}),
    .write_mask    ({{32{ct_write_high}}, {32{~ct_write_high}}}),
    .read          (ct_read),
    .read_address  (ct_read_address),
    .read_data     (ct_read_data)
  );

  // ---------------------------------------------------------------------------
  // S2
  // ---------------------------------------------------------------------------

  logic        s2_first;
  logic [31:0] s2_data;
  logic        s2_next_first;
  logic [7:0]  out_count;

  always_ff @(posedge gated_clk) begin
    s2_data <= ct_data_high ? ct_read_data[63:32] : ct_read_data[31:0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_first <= 1'b0;
    end else begin
      s2_first <= ct_data_first;
    end
  end

  txpe_fwd_dft16 #(
    .SHIFT_A (1),
    .SHIFT_B (1),
    .SHIFT_C (1),
    .SHIFT_D (1)
  ) u_s2 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_first    (s2_first),
    .in_re       (s2_data[15:0]),
    .in_im       (s2_data[31:16]),
    .out_first   (out_first),
    .next_first  (s2_next_first),
    .out_re      (out_data[15:0]),
    .out_im      (out_data[31:16])
  );

  // ---------------------------------------------------------------------------
  // Output framing
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_count    <= 8'd0;
      out_pol      <= 1'b0;
      out_coef_sel <= 2'd0;
    end else begin
      out_valid <= s2_next_first | (out_valid & (out_count != 8'd255));
      out_count <= s2_next_first ? 8'd0 : out_count + 8'd1;
      if (s2_next_first) begin
        {out_pol, out_coef_sel} <= sideband_turn;
      end
    end
  end

endmodule
