// =============================================================================
// txpe_inbuf.sv : input buffer, block framing and column reads
// =============================================================================

module txpe_inbuf #(
  parameter int PIPES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_sync,
  input  logic         test_enable,

  input  logic         blk_in_valid,
  output logic         blk_in_ready,
  input  logic         blk_in_first,
  input  logic         blk_in_pol,
  input  logic [127:0] blk_in_data,

  output logic         block_start,
  output logic         block_pol,
  input  logic [1:0]   block_coef_sel,
  output logic         framing_error,
  output logic         late_block,

  output logic [PIPES-1:0]       out_valid,
  output logic [PIPES-1:0]       out_first,
  output logic [PIPES-1:0]       out_pol,
  output logic [PIPES-1:0][1:0]  out_coef_sel,
  output logic [PIPES-1:0][31:0] out_data
);

  localparam logic [1:0] HUNT     = 2'd0;
  localparam logic [1:0] EXPECT_X = 2'd1;
  localparam logic [1:0] EXPECT_Y = 2'd2;
  localparam logic [1:0] IN_BLOCK = 2'd3;

  // Two pipes take an X and a Y block as one pair of 128 interleaved beats
  localparam int BEATS      = 64 * PIPES;
  localparam int COUNT_BITS = $clog2(BEATS) + 1;

  // block_cycle counts from the cycle in which beat 0 was taken, and a beat
  // is judged one cycle after it is taken. The limits below are therefore one
  // more than the cycle of the take: the last written beat is taken in cycle
  // 127 of a block or 254 of a pair, a new X block may be taken from cycle
  // 256 on.
  localparam logic [8:0] LAST_WRITE  = (PIPES == 1) ? 9'd128 : 9'd255;
  localparam logic [8:0] READ_SETUP  = (PIPES == 1) ? 9'd129 : 9'd256;
  localparam logic [8:0] FULL_LAST   = 9'd254;
  localparam logic [8:0] BLOCK_END   = 9'd256;
  localparam logic [8:0] CYCLE_IDLE  = 9'd511;

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  logic         ready_q;
  logic         take;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_pol;
  logic [127:0] beat_data;

  assign blk_in_ready = ready_q & rst_n_sync;
  assign take = blk_in_valid & blk_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Loaded whenever the port is open, so the late valid input does not
  // drive the enable of 130 flops. The port is closed in the cycle after a
  // take, which keeps the beat for its second write.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_first <= blk_in_first;
      beat_pol <= blk_in_pol;
      beat_data <= blk_in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Block window
  // ---------------------------------------------------------------------------
  // The compares on block_cycle are registered one cycle ahead, so the
  // decision on a beat, and the bank write it drives, see only flops.
  logic [8:0] block_cycle;
  logic [8:0] cycle_next;
  logic       write_open;
  logic       hunt_clear;
  logic       block_end;
  logic       read_start;
  logic       full_window;
  logic       start;

  always_comb begin
    cycle_next = block_cycle;
    if (start) begin
      cycle_next = 9'd2;
    end else if (block_cycle != CYCLE_IDLE) begin
      cycle_next = block_cycle + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_cycle <= CYCLE_IDLE;
      write_open <= 1'b0;
      hunt_clear <= 1'b1;
      block_end <= 1'b0;
      read_start <= 1'b0;
      full_window <= 1'b0;
    end else begin
      block_cycle <= cycle_next;
      write_open <= cycle_next <= LAST_WRITE;
      hunt_clear <= cycle_next > BLOCK_END;
      block_end <= cycle_next == BLOCK_END;
      read_start <= cycle_next == READ_SETUP;
      full_window <= cycle_next <= FULL_LAST;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  logic [1:0]            state;
  logic [1:0]            state_next;
  logic [COUNT_BITS-1:0] beat_count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  write_bank;
  logic                  error;
  logic                  write_low;
  logic                  full_next;
  logic                  misplaced;

  // Pair beat j is X for even j and Y for odd j, and only beats 0 and 1 are
  // first beats. Beat 0 is judged by the hunt, so beat_count is j here.
  if (PIPES == 1) begin : g_block_rule
    assign misplaced = beat_first;
  end else begin : g_pair_rule
    assign misplaced = beat_count[COUNT_BITS-1] | (beat_pol != beat_count[0])
                     | (beat_first != (beat_count == COUNT_BITS'(1)));
  end

  always_comb begin
    start = 1'b0;
    error = 1'b0;
    write_low = 1'b0;
    count_next = beat_count;

    if (beat_valid) begin
      case (state)
        IN_BLOCK: begin
          if (misplaced) begin
            error = 1'b1;
          end else begin
            count_next = beat_count + COUNT_BITS'(1);
            write_low = write_open;
          end
        end
        EXPECT_X: begin
          start = beat_first & !beat_pol;
          error = !start;
        end
        EXPECT_Y: begin
          start = beat_first;
          error = !beat_first | !beat_pol;
        end
        default: begin
          start = beat_first & !beat_pol & hunt_clear;
        end
      endcase
    end

    if (start) begin
      count_next = COUNT_BITS'(1);
      write_low = 1'b1;
    end
  end

  always_comb begin
    state_next = state;
    if (start) begin
      state_next = IN_BLOCK;
    end else if (error) begin
      state_next = HUNT;
    end else if (state == IN_BLOCK && block_end) begin
      state_next = (block_pol || PIPES == 2) ? EXPECT_X : EXPECT_Y;
    end
  end

  // Once every beat is in, the port stays closed until cycle 256.
  assign full_next = count_next == COUNT_BITS'(BEATS) && full_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      state <= HUNT;
      beat_count <= '0;
      write_bank <= 1'b1;
      block_start <= 1'b0;
      block_pol <= 1'b0;
      framing_error <= 1'b0;
      late_block <= 1'b0;
    end else begin
      ready_q <= !take & !full_next;
      state <= state_next;
      beat_count <= count_next;
      if (start) begin
        write_bank <= !write_bank;
        block_pol <= beat_pol;
      end
      block_start <= start;
      framing_error <= error;
      late_block <= read_start & (beat_count != COUNT_BITS'(BEATS));
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------
  logic                  target_bank;
  logic [COUNT_BITS-2:0] write_index;
  logic                  write_high;
  logic [COUNT_BITS-2:0] high_index;
  logic [7:0]            write_address;
  logic [63:0]           write_data;

  assign target_bank = start ? !write_bank : write_bank;
  assign write_index = start ? '0 : beat_count[COUNT_BITS-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_high <= 1'b0;
    end else begin
      write_high <= write_low;
    end
  end

  always_ff @(posedge clk) begin
    high_index <= write_index;
  end

  // X beat k of a pair writes words 2k and 2k + 1, Y beat k words 128 + 2k
  // and 129 + 2k
  if (PIPES == 1) begin : g_block_words
    assign write_address = write_high ? {1'b0, high_index, 1'b1} : {1'b0, write_index, 1'b0};
  end else begin : g_pair_words
    assign write_address = write_high ? {high_index[0], high_index[6:1], 1'b1}
                                      : {write_index[0], write_index[6:1], 1'b0};
  end
  assign write_data = write_high ? beat_data[127:64] : beat_data[63:0];

  // ---------------------------------------------------------------------------
  // Column reads
  // ---------------------------------------------------------------------------
  logic        read_clk;
  logic        read_busy;
  logic        read_active;
  logic        read_issue;
  logic [7:0]  read_count;
  logic        read_bank;
  logic [1:0]  read_coef_sel;
  logic [7:0]  read_address;
  logic [63:0] read_data [2];
  logic        stage_valid;
  logic        stage_bank;

  txpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start | read_busy | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  if (PIPES == 1) begin : g_block_read
    logic        read_pol;
    logic        stage_first;
    logic        stage_half;
    logic [3:0]  stage_index;
    logic        stage_pol;
    logic [1:0]  stage_coef_sel;
    logic [31:0] bank_high;
    logic [31:0] spare_data [16];

    assign read_busy = read_active | stage_valid | out_valid;
    assign read_issue = read_active & !read_count[4];

    // Position t = 16 n2 + n1 reads sample n2 + 16 n1. Positions t and t + 16
    // with t[4] = 0 take the two halves of one word, so only the first reads
    // the bank and the high half waits in spare word t[3:0].
    assign read_address = {1'b0, read_count[3:0], read_count[7:5]};

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_active <= 1'b0;
        stage_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (read_start) begin
          read_active <= 1'b1;
        end else if (read_count == 8'd255) begin
          read_active <= 1'b0;
        end
        stage_valid <= read_active;
        out_valid <= stage_valid;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_start) begin
        read_count <= 8'd0;
        read_bank <= write_bank;
        read_pol <= block_pol;
        read_coef_sel <= block_coef_sel;
      end else begin
        read_count <= read_count + 8'd1;
      end
      stage_first <= read_active & (read_count == 8'd0);
      stage_half <= read_count[4];
      stage_index <= read_count[3:0];
      stage_bank <= read_bank;
      stage_pol <= read_pol;
      stage_coef_sel <= read_coef_sel;
      out_first <= stage_first;
      out_pol <= stage_pol;
      out_coef_sel <= stage_coef_sel;
      out_data <= stage_half ? spare_data[stage_index] : read_data[stage_bank][31:0];
    end

    // Each spare word is clocked only in the cycle in which it takes a high
    // half.
    assign bank_high = read_data[stage_bank][63:32];

    for (genvar index = 0; index < 16; index++) begin : g_spare
      logic        spare_clk;
      logic [31:0] word;

      txpe_clock_gate u_gate (
        .clk         (read_clk),
        .enable      (stage_valid & !stage_half & (stage_index == 4'(index))),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
      );

      always_ff @(posedge spare_clk) begin
        word <= bank_high;
      end

      assign spare_data[index] = word;
    end

    // A high half goes out 16 cycles after the bank returned it
    a_spare_word : assert property (@(posedge read_clk) disable iff (rst !== 1'b0)
      stage_valid && stage_half |-> spare_data[stage_index] === $past(bank_high, 16));

  end else begin : g_pair_read
    logic        stage_pipe;
    logic [3:0]  stage_row;
    logic [2:0]  stage_column_pair;
    logic [63:0] column_in;
    logic [1:0]  take_busy;

    assign read_issue = read_active;

    // Read r serves pipe r[0] with row n1 = r[4:1] of column pair m = r[7:5].
    // Word 128 p + 8 n1 + m holds column 2m in its low half and column 2m + 1
    // in its high half.
    assign read_address = {read_count[0], read_count[4:1], read_count[7:5]};

    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_active <= 1'b0;
        stage_valid <= 1'b0;
      end else begin
        if (read_start) begin
          read_active <= 1'b1;
        end else if (read_count == 8'd255) begin
          read_active <= 1'b0;
        end
        stage_valid <= read_active;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_start) begin
        read_count <= 8'd0;
        read_bank <= write_bank;
        read_coef_sel <= block_coef_sel;
      end else begin
        read_count <= read_count + 8'd1;
      end
      stage_pipe <= read_count[0];
      stage_row <= read_count[4:1];
      stage_column_pair <= read_count[7:5];
      stage_bank <= read_bank;
    end

    assign column_in = read_data[stage_bank];

    // Column buffers
    assign read_busy = read_active | stage_valid | (|take_busy);

    for (genvar pipe = 0; pipe < 2; pipe++) begin : g_column
      logic        take_start;
      logic        take_active;
      logic [7:0]  take_count;
      logic [1:0]  take_coef_sel;
      logic [63:0] word [16];
      logic [63:0] take_word;
      logic        deliver_valid;
      logic        deliver_first;
      logic [1:0]  deliver_coef_sel;
      logic [31:0] deliver_data;

      // Pipe p takes position 0 in cycle 274 + p, the first cycle in which
      // row 15 of column 0 can reach pipe 0. Position t = 32 m + 16 h + n1
      // takes half h of word n1.
      assign take_start = read_active & (read_count == 8'(16 + pipe));
      assign take_word = word[take_count[3:0]];
      assign take_busy[pipe] = take_active | deliver_valid;

      always_ff @(posedge read_clk) begin
        if (rst) begin
          take_active <= 1'b0;
          deliver_valid <= 1'b0;
        end else begin
          take_active <= take_start | (take_active & (take_count != 8'd255));
          deliver_valid <= take_active;
        end
      end

      always_ff @(posedge read_clk) begin
        take_count <= take_start ? 8'd0 : take_count + 8'd1;
        if (take_start) begin
          take_coef_sel <= read_coef_sel;
        end
        deliver_first <= take_active & (take_count == 8'd0);
        deliver_coef_sel <= take_coef_sel;
        deliver_data <= take_count[4] ? take_word[63:32] : take_word[31:0];
      end

      assign out_valid[pipe] = deliver_valid;
      assign out_first[pipe] = deliver_first;
      assign out_pol[pipe] = 1'(pipe);
      assign out_coef_sel[pipe] = deliver_coef_sel;
      assign out_data[pipe] = deliver_data;

      // Each word is clocked only in the cycle in which it takes a read
      for (genvar row = 0; row < 16; row++) begin : g_word
        logic        word_write;
        logic        word_clk;
        logic [63:0] word_data;

        assign word_write = stage_valid & (stage_pipe == 1'(pipe)) & (stage_row == 4'(row));

        txpe_clock_gate u_gate (
          .clk         (read_clk),
          .enable      (word_write),
          .test_enable (test_enable),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_data <= column_in;
        end

        assign word[row] = word_data;

        // The low half of row n1 leaves 16 - n1 cycles after the read of its
        // column pair arrived, and the high half 32 - n1 cycles after it.
        a_column_low : assert property (@(posedge read_clk) disable iff (rst !== 1'b0)
          take_active && take_count[4:0] == 5'(row) |->
            $past(stage_column_pair, 16 - row) == take_count[7:5]
            && word_data[31:0] === $past(column_in[31:0], 16 - row));
        a_column_high : assert property (@(posedge read_clk) disable iff (rst !== 1'b0)
          take_active && take_count[4:0] == 5'(16 + row) |->
            $past(stage_column_pair, 32 - row) == take_count[7:5]
            && word_data[63:32] === $past(column_in[63:32], 32 - row));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = (write_low & (target_bank == 1'(bank))) | (write_high & (write_bank == 1'(bank)));
    assign bank_read = read_issue & (read_bank == 1'(bank));

    // A bank is never written while it is read: the read of a block or pair
    // ends before the one after next begins to write. The address select
    // therefore needs only the read side.
    txpe_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (bank_write | bank_read),
      .write       (bank_write),
      .address     (bank_read ? read_address : write_address),
      .write_data  (write_data),
      .read_data   (read_data[bank])
    );

    a_bank_single_port : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bank_write && bank_read));
  end

endmodule
