// =============================================================================
// txpe_inv_stage.sv : one radix-2 stage of an inverse DFT16
// =============================================================================

module txpe_inv_stage #(
  parameter int PHASE_BIT = 0,
  parameter int SHIFT     = 0,
  parameter bit PLUS_J    = 1'b0,
  parameter int LEAD      = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_first,
  input  logic        in_pol,
  input  logic [31:0] in_data,
  output logic [31:0] line_in,
  input  logic [31:0] line_out,
  output logic        out_first,
  output logic        out_pol,
  output logic [31:0] out_data
);

  localparam int DELAY = 1 << PHASE_BIT;

  initial begin
    assert (LEAD <= DELAY);
  end

  // ---------------------------------------------------------------------------
  // Position in the block
  // ---------------------------------------------------------------------------

  logic [7:0] count;
  logic [7:0] position;
  logic       phase;
  logic       plus_j;

  assign position = in_first ? 8'd0 : count;
  assign phase    = position[PHASE_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else begin
      count <= position + 8'd1;
    end
  end

  // The lower input of the odd lane is turned by +j. It is taken from the
  // count without the restart, which only falls in phase 0 where the lower
  // input bypasses the adders, to keep the first marker off the adder path.
  generate
    if (PLUS_J) begin : g_plus_j
      assign plus_j = count[PHASE_BIT-1];
    end else begin : g_no_plus_j
      assign plus_j = 1'b0;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------

  txpe_inv_butterfly #(
    .SHIFT (SHIFT)
  ) u_butterfly (
    .clk       (clk),
    .phase     (phase),
    .plus_j    (plus_j),
    .upper     (line_out),
    .lower     (in_data),
    .out_data  (out_data),
    .line_data (line_in)
  );

  // ---------------------------------------------------------------------------
  // Block marker
  // ---------------------------------------------------------------------------

  // Position 0 leaves DELAY + 1 cycles after it came in, and the marker runs
  // LEAD cycles ahead of it for a twiddle lookup downstream.
  logic pending;
  logic fire;

  assign fire = (in_first || pending) && position == 8'(DELAY - LEAD);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending   <= 1'b0;
      out_first <= 1'b0;
      out_pol   <= 1'b0;
    end else begin
      pending   <= (in_first || pending) && !fire;
      out_first <= fire;
      if (in_first) begin
        out_pol <= in_pol;
      end
    end
  end

endmodule
