// =============================================================================
// txpe_rpt_fifo.sv : report FIFO from fab_clk to clk
// =============================================================================

module txpe_rpt_fifo (
  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        fab_run,
  input  logic        fab_rpt_valid,
  output logic        fab_rpt_ready,
  input  logic [31:0] fab_rpt_data,
  output logic        word_zero,
  input  logic        word_zero_allow,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic        fifo_start,
  output logic [31:0] fifo_data
);

  localparam logic [9:0] LAST_WORD = 10'd515;

  logic [32:0] storage [16];
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] read_gray_fab;
  logic [9:0] word_count;
  logic       full;
  logic       word_taken;

  txpe_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .async_in (read_gray),
    .sync_out (read_gray_fab)
  );

  assign full = write_gray == {~read_gray_fab[4:3], read_gray_fab[2:0]};
  assign word_zero = word_count == 10'd0;
  assign fab_rpt_ready = !full & (!word_zero | word_zero_allow) & fab_run;
  assign word_taken = fab_rpt_valid & fab_rpt_ready;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      word_count <= 10'd0;
    end else if (word_taken) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      word_count <= (word_count == LAST_WORD) ? 10'd0 : word_count + 10'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (word_taken) begin
      storage[write_binary[3:0]] <= {word_zero, fab_rpt_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_core;
  logic       empty;
  logic       load;

  txpe_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign load = !empty & (!fifo_valid | fifo_ready);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      fifo_valid <= 1'b0;
    end else begin
      if (load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      fifo_valid <= load | (fifo_valid & !fifo_ready);
    end
  end

  // The word is held in fab_clk flops since it was written, and the pointer
  // that made the FIFO non-empty has passed the synchronizer since then.
  always_ff @(posedge clk) begin
    if (load) begin
      {fifo_start, fifo_data} <= storage[read_binary[3:0]];
    end
  end

endmodule
