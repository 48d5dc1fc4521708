// =============================================================================
// txpe_inv.sv : inverse transform, S3, twiddle and S4
// =============================================================================

module txpe_inv (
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
  output logic [31:0] out_data
);

  localparam int TWIDDLE_LATENCY  = 2;
  localparam int MULTIPLY_LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // A block is inside from its first input until its last output. At most two
  // are, because the latency is below 512 cycles.
  logic [1:0] blocks;
  logic       out_last;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks <= 2'd0;
    end else begin
      blocks <= blocks + 2'(in_valid && in_first) - 2'(out_last);
    end
  end

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || in_valid || blocks != 2'd0),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        first_q;
  logic        pol_q;
  logic [31:0] data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_q <= 1'b0;
      pol_q   <= 1'b0;
    end else begin
      first_q <= in_valid && in_first;
      if (in_valid && in_first) begin
        pol_q <= in_pol;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    data_q <= in_data;
  end

  // ---------------------------------------------------------------------------
  // S3, one DFT16 per row
  // ---------------------------------------------------------------------------

  logic        row_first  [0:4];
  logic        row_pol    [0:4];
  logic [31:0] row_data   [0:4];
  logic [31:0] row_line_in  [1:4];
  logic [31:0] row_line_out [1:4];
  logic        row_rotate_first;
  logic        row_rotate_pol;
  logic [31:0] row_rotate_data;

  assign row_first[0] = first_q;
  assign row_pol[0]   = pol_q;
  assign row_data[0]  = data_q;

  txpe_inv_stage #(
    .PHASE_BIT (0),
    .SHIFT     (0),
    .PLUS_J    (1'b0),
    .LEAD      (0)
  ) u_row_stage1 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (row_first[0]),
    .in_pol    (row_pol[0]),
    .in_data   (row_data[0]),
    .line_in   (row_line_in[1]),
    .line_out  (row_line_out[1]),
    .out_first (row_first[1]),
    .out_pol   (row_pol[1]),
    .out_data  (row_data[1])
  );

  txpe_inv_delay #(
    .DEPTH (0)
  ) u_row_line1 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (row_line_in[1]),
    .out_data    (row_line_out[1])
  );

  txpe_inv_stage #(
    .PHASE_BIT (1),
    .SHIFT     (0),
    .PLUS_J    (1'b1),
    .LEAD      (TWIDDLE_LATENCY)
  ) u_row_stage2 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (row_first[1]),
    .in_pol    (row_pol[1]),
    .in_data   (row_data[1]),
    .line_in   (row_line_in[2]),
    .line_out  (row_line_out[2]),
    .out_first (row_rotate_first),
    .out_pol   (row_rotate_pol),
    .out_data  (row_rotate_data)
  );

  txpe_inv_delay #(
    .DEPTH (1)
  ) u_row_line2 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (row_line_in[2]),
    .out_data    (row_line_out[2])
  );

  txpe_inv_rotate #(
    .ROW_TWIDDLE      (1'b0),
    .INDEX_LOW        (0),
    .TWIDDLE_LATENCY  (TWIDDLE_LATENCY),
    .MULTIPLY_LATENCY (MULTIPLY_LATENCY)
  ) u_row_rotate (
    .clk          (gated_clk),
    .rst          (rst),
    .lookup_first (row_rotate_first),
    .in_pol       (row_rotate_pol),
    .in_data      (row_rotate_data),
    .out_first    (row_first[2]),
    .out_pol      (row_pol[2]),
    .out_data     (row_data[2])
  );

  txpe_inv_stage #(
    .PHASE_BIT (2),
    .SHIFT     (0),
    .PLUS_J    (1'b0),
    .LEAD      (0)
  ) u_row_stage3 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (row_first[2]),
    .in_pol    (row_pol[2]),
    .in_data   (row_data[2]),
    .line_in   (row_line_in[3]),
    .line_out  (row_line_out[3]),
    .out_first (row_first[3]),
    .out_pol   (row_pol[3]),
    .out_data  (row_data[3])
  );

  txpe_inv_delay #(
    .DEPTH (3)
  ) u_row_line3 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (row_line_in[3]),
    .out_data    (row_line_out[3])
  );

  txpe_inv_stage #(
    .PHASE_BIT (3),
    .SHIFT     (0),
    .PLUS_J    (1'b1),
    .LEAD      (TWIDDLE_LATENCY)
  ) u_row_stage4 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (row_first[3]),
    .in_pol    (row_pol[3]),
    .in_data   (row_data[3]),
    .line_in   (row_line_in[4]),
    .line_out  (row_line_out[4]),
    .out_first (row_first[4]),
    .out_pol   (row_pol[4]),
    .out_data  (row_data[4])
  );

  txpe_inv_delay #(
    .DEPTH (7)
  ) u_row_line4 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (row_line_in[4]),
    .out_data    (row_line_out[4])
  );

  // ---------------------------------------------------------------------------
  // Twiddle W256^(-n0 k1)
  // ---------------------------------------------------------------------------

  logic        column_first [0:4];
  logic        column_pol   [0:4];
  logic [31:0] column_data  [0:4];

  txpe_inv_rotate #(
    .ROW_TWIDDLE      (1'b1),
    .INDEX_LOW        (0),
    .TWIDDLE_LATENCY  (TWIDDLE_LATENCY),
    .MULTIPLY_LATENCY (MULTIPLY_LATENCY)
  ) u_twiddle (
    .clk          (gated_clk),
    .rst          (rst),
    .lookup_first (row_first[4]),
    .in_pol       (row_pol[4]),
    .in_data      (row_data[4]),
    .out_first    (column_first[0]),
    .out_pol      (column_pol[0]),
    .out_data     (column_data[0])
  );

  // ---------------------------------------------------------------------------
  // S4, sixteen interleaved DFT16s over the rows
  // ---------------------------------------------------------------------------

  logic [31:0] column_line_in  [1:4];
  logic [31:0] column_line_out [1:4];
  logic        column_rotate_first;
  logic        column_rotate_pol;
  logic [31:0] column_rotate_data;

  txpe_inv_stage #(
    .PHASE_BIT (4),
    .SHIFT     (0),
    .PLUS_J    (1'b0),
    .LEAD      (0)
  ) u_column_stage1 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (column_first[0]),
    .in_pol    (column_pol[0]),
    .in_data   (column_data[0]),
    .line_in   (column_line_in[1]),
    .line_out  (column_line_out[1]),
    .out_first (column_first[1]),
    .out_pol   (column_pol[1]),
    .out_data  (column_data[1])
  );

  txpe_inv_delay #(
    .DEPTH (15)
  ) u_column_line1 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (column_line_in[1]),
    .out_data    (column_line_out[1])
  );

  txpe_inv_stage #(
    .PHASE_BIT (5),
    .SHIFT     (1),
    .PLUS_J    (1'b1),
    .LEAD      (TWIDDLE_LATENCY)
  ) u_column_stage2 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (column_first[1]),
    .in_pol    (column_pol[1]),
    .in_data   (column_data[1]),
    .line_in   (column_line_in[2]),
    .line_out  (column_line_out[2]),
    .out_first (column_rotate_first),
    .out_pol   (column_rotate_pol),
    .out_data  (column_rotate_data)
  );

  txpe_inv_delay #(
    .DEPTH (31)
  ) u_column_line2 (
    .clk         (gated_clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_data     (column_line_in[2]),
    .out_data    (column_line_out[2])
  );

  txpe_inv_rotate #(
    .ROW_TWIDDLE      (1'b0),
    .INDEX_LOW        (4),
    .TWIDDLE_LATENCY  (TWIDDLE_LATENCY),
    .MULTIPLY_LATENCY (MULTIPLY_LATENCY)
  ) u_column_rotate (
    .clk          (gated_clk),
    .rst          (rst),
    .lookup_first (column_rotate_first),
    .in_pol       (column_rotate_pol),
    .in_data      (column_rotate_data),
    .out_first    (column_first[2]),
    .out_pol      (column_pol[2]),
    .out_data     (column_data[2])
  );

  txpe_inv_stage #(
    .PHASE_BIT (6),
    .SHIFT     (1),
    .PLUS_J    (1'b0),
    .LEAD      (0)
  ) u_column_stage3 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (column_first[2]),
    .in_pol    (column_pol[2]),
    .in_data   (column_data[2]),
    .line_in   (column_line_in[3]),
    .line_out  (column_line_out[3]),
    .out_first (column_first[3]),
    .out_pol   (column_pol[3]),
    .out_data  (column_data[3])
  );

  // The output registers take the marker one cycle early.
  txpe_inv_stage #(
    .PHASE_BIT (7),
    .SHIFT     (1),
    .PLUS_J    (1'b1),
    .LEAD      (1)
  ) u_column_stage4 (
    .clk       (gated_clk),
    .rst       (rst),
    .in_first  (column_first[3]),
    .in_pol    (column_pol[3]),
    .in_data   (column_data[3]),
    .line_in   (column_line_in[4]),
    .line_out  (column_line_out[4]),
    .out_first (column_first[4]),
    .out_pol   (column_pol[4]),
    .out_data  (column_data[4])
  );

  // ---------------------------------------------------------------------------
  // CT1, the 64 and 128 sample lines
  // ---------------------------------------------------------------------------

  logic        ct1_write;
  logic [6:0]  ct1_write_address;
  logic [63:0] ct1_write_data;
  logic [63:0] ct1_write_mask;
  logic        ct1_read;
  logic [6:0]  ct1_read_address;
  logic [63:0] ct1_read_data;

  txpe_inv_lines u_lines (
    .clk           (gated_clk),
    .rst           (rst),
    .long_in       (column_line_in[4]),
    .long_out      (column_line_out[4]),
    .short_in      (column_line_in[3]),
    .short_out     (column_line_out[3]),
    .write         (ct1_write),
    .write_address (ct1_write_address),
    .write_data    (ct1_write_data),
    .write_mask    (ct1_write_mask),
    .read          (ct1_read),
    .read_address  (ct1_read_address),
    .read_data     (ct1_read_data)
  );

  // Both ports are accessed in every cycle of the unit's clock
  txpe_regfile_128x64 #(
    .PORT_GATES (1'b0)
  ) u_ct1 (
    .clk           (gated_clk),
    .test_enable   (test_enable),
    .write         (ct1_write),
    .write_address (ct1_write_address),
    .write_data    (ct1_write_data),
    .write_mask    (ct1_write_mask),
    .read          (ct1_read),
    .read_address  (ct1_read_address),
    .read_data     (ct1_read_data)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic [7:0] out_position;

  assign out_data = column_data[4];
  assign out_last = out_valid && out_position == 8'd255;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_pol      <= 1'b0;
      out_position <= 8'd0;
    end else begin
      out_valid <= column_first[4] || (out_valid && !out_last);
      out_first <= column_first[4];
      if (column_first[4]) begin
        out_pol      <= column_pol[4];
        out_position <= 8'd0;
      end else if (out_valid) begin
        out_position <= out_position + 8'd1;
      end
    end
  end

endmodule
