// =============================================================================
// txpe_inbuf.sv : input buffer, block framing and column reads
// =============================================================================

module txpe_inbuf (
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

  output logic         out_valid,
  output logic         out_first,
  output logic         out_pol,
  output logic [1:0]   out_coef_sel,
  output logic [31:0]  out_data
);

  localparam logic [1:0] HUNT     = 2'd0;
  localparam logic [1:0] EXPECT_X = 2'd1;
  localparam logic [1:0] EXPECT_Y = 2'd2;
  localparam logic [1:0] IN_BLOCK = 2'd3;

  // block_cycle counts from the cycle in which beat 0 was taken, and a beat
  // is judged one cycle after it is taken. The limits below are therefore one
  // more than the cycle of the take: the last written beat is taken in cycle
  // 127, a new X block may be taken from cycle 256 on.
  localparam logic [8:0] LAST_WRITE  = 9'd128;
  localparam logic [8:0] READ_SETUP  = 9'd129;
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
  logic [1:0] state;
  logic [1:0] state_next;
  logic [6:0] beat_count;
  logic [6:0] count_next;
  logic       write_bank;
  logic       error;
  logic       write_low;
  logic       full_next;

  always_comb begin
    start = 1'b0;
    error = 1'b0;
    write_low = 1'b0;
    count_next = beat_count;

    if (beat_valid) begin
      case (state)
        IN_BLOCK: begin
          if (beat_first) begin
            error = 1'b1;
          end else begin
            count_next = beat_count + 7'd1;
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
      count_next = 7'd1;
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
      state_next = block_pol ? EXPECT_X : EXPECT_Y;
    end
  end

  // Once 64 beats are in, the port stays closed until cycle 256 of the block.
  assign full_next = count_next == 7'd64 && full_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
      state <= HUNT;
      beat_count <= 7'd0;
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
      late_block <= read_start & (beat_count != 7'd64);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------
  logic       target_bank;
  logic [5:0] write_index;
  logic       write_high;
  logic [5:0] high_index;
  logic [7:0] write_address;
  logic [63:0] write_data;

  assign target_bank = start ? !write_bank : write_bank;
  assign write_index = start ? 6'd0 : beat_count[5:0];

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

  assign write_address = write_high ? {1'b0, high_index, 1'b1} : {1'b0, write_index, 1'b0};
  assign write_data = write_high ? beat_data[127:64] : beat_data[63:0];

  // ---------------------------------------------------------------------------
  // Column reads
  // ---------------------------------------------------------------------------
  logic        read_clk;
  logic        read_active;
  logic [7:0]  read_count;
  logic        read_bank;
  logic        read_pol;
  logic [1:0]  read_coef_sel;
  logic [7:0]  read_address;
  logic [63:0] read_data [2];
  logic        stage_valid;
  logic        stage_first;
  logic        stage_half;
  logic        stage_bank;
  logic        stage_pol;
  logic [1:0]  stage_coef_sel;

  txpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start | read_active | stage_valid | out_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // position t = 16 n2 + n1 reads sample n2 + 16 n1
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
    stage_bank <= read_bank;
    stage_pol <= read_pol;
    stage_coef_sel <= read_coef_sel;
    out_first <= stage_first;
    out_pol <= stage_pol;
    out_coef_sel <= stage_coef_sel;
    out_data <= stage_half ? read_data[stage_bank][63:32] : read_data[stage_bank][31:0];
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = (write_low & (target_bank == 1'(bank))) | (write_high & (write_bank == 1'(bank)));
    assign bank_read = read_active & (read_bank == 1'(bank));

    // A bank is never written while it is read: the read of a block ends
    // before the block after next begins to write. The address select
    // therefore needs only the read side.
    txpe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_read ? read_address : write_address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(bank_write && bank_read));
      end
    end
  end

endmodule
