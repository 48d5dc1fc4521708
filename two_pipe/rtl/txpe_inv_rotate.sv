// =============================================================================
// txpe_inv_rotate.sv : twiddle multiply between inverse stages
// =============================================================================

module txpe_inv_rotate #(
  parameter bit ROW_TWIDDLE      = 1'b0,
  parameter int INDEX_LOW        = 0,
  parameter int TWIDDLE_LATENCY  = 2,
  parameter int MULTIPLY_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lookup_first,
  input  logic        in_pol,
  input  logic [31:0] in_data,
  output logic        out_first,
  output logic        out_pol,
  output logic [31:0] out_data
);

  // ---------------------------------------------------------------------------
  // Lookup position
  // ---------------------------------------------------------------------------

  // lookup_first runs TWIDDLE_LATENCY cycles ahead of the data, so the count
  // is the position of the sample whose twiddle is being looked up.
  logic [7:0] count;
  logic [7:0] position;

  assign position = lookup_first ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else begin
      count <= position + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Exponent
  // ---------------------------------------------------------------------------

  logic [7:0] exponent;

  generate
    if (ROW_TWIDDLE) begin : g_row
      // -(n0 k1) mod 256 with n0 = position[3:0] and k1 = bitrev4(position[7:4]),
      // stepped by -k1 along a row to keep the multiply out of the lookup path
      logic [7:0] step_exponent;
      logic [3:0] row;

      assign row      = {position[4], position[5], position[6], position[7]};
      assign exponent = lookup_first ? 8'd0 : step_exponent;

      always_ff @(posedge clk) begin
        if (rst) begin
          step_exponent <= 8'd0;
        end else if (position[3:0] == 4'd15) begin
          step_exponent <= 8'd0;
        end else begin
          step_exponent <= exponent - {4'd0, row};
        end
      end
    end else begin : g_dft16
      // W16^(-n3 (k1 + 2 k2)) on position 8 k1 + 4 k2 + n3 of the DFT16
      logic [3:0] index;
      logic [3:0] product;

      assign index    = position[INDEX_LOW +: 4];
      assign product  = 4'(index[1:0] * {index[2], index[3]});
      assign exponent = {4'd0 - product, 4'd0};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Twiddle and multiply
  // ---------------------------------------------------------------------------

  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;

  txpe_twiddle u_twiddle (
    .clk      (clk),
    .exponent (exponent),
    .w_re     (twiddle_re),
    .w_im     (twiddle_im)
  );

  txpe_cmul #(
    .SHIFT (14)
  ) u_multiply (
    .clk  (clk),
    .a_re (in_data[15:0]),
    .a_im (in_data[31:16]),
    .b_re (twiddle_re),
    .b_im (twiddle_im),
    .p_re (out_data[15:0]),
    .p_im (out_data[31:16])
  );

  initial begin
    assert (u_twiddle.LATENCY == TWIDDLE_LATENCY);
    assert (u_multiply.LATENCY == MULTIPLY_LATENCY);
  end

  // ---------------------------------------------------------------------------
  // Block marker
  // ---------------------------------------------------------------------------

  logic pending;
  logic fire;

  assign fire = (lookup_first || pending) && position == 8'(TWIDDLE_LATENCY + MULTIPLY_LATENCY - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= 1'b0;
      out_first <= 1'b0;
      out_pol   <= 1'b0;
    end else begin
      pending   <= (lookup_first || pending) && !fire;
      out_first <= fire;
      if (lookup_first) begin
        out_pol <= in_pol;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A marker comes exactly one lookup and multiply after a first lookup
  a_marker_after_first : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    out_first |-> $past(lookup_first, TWIDDLE_LATENCY + MULTIPLY_LATENCY));

endmodule
