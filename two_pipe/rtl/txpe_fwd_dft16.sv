// =============================================================================
// txpe_fwd_dft16.sv : radix-2^2 delay feedback DFT16
// =============================================================================

module txpe_fwd_dft16 #(
  parameter int SHIFT_A = 0,
  parameter int SHIFT_B = 0,
  parameter int SHIFT_C = 0,
  parameter int SHIFT_D = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_first,
  output logic        next_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // 15 cycles of delay lines, one register a butterfly, three the W16 twiddle
  localparam int LATENCY        = 22;
  localparam int ROTATE_LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Stages A and B
  // ---------------------------------------------------------------------------

  logic        a_first;
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic        b_first;
  logic [3:0]  b_position;
  logic [15:0] b_re;
  logic [15:0] b_im;

  txpe_fwd_sdf_stage #(
    .DELAY  (8),
    .SHIFT  (SHIFT_A),
    .ROTATE (16'hf000)
  ) u_stage_a (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .in_first      (in_first),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_first     (a_first),
    .next_first    (),
    .out_position  (),
    .out_re        (a_re),
    .out_im        (a_im)
  );

  txpe_fwd_sdf_stage #(
    .DELAY  (4),
    .SHIFT  (SHIFT_B),
    .ROTATE (16'h0000)
  ) u_stage_b (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .in_first      (a_first),
    .in_re         (a_re),
    .in_im         (a_im),
    .out_first     (b_first),
    .next_first    (),
    .out_position  (b_position),
    .out_re        (b_re),
    .out_im        (b_im)
  );

  // ---------------------------------------------------------------------------
  // W16 twiddle
  // ---------------------------------------------------------------------------

  logic [15:0]               c_in_re;
  logic [15:0]               c_in_im;
  logic [ROTATE_LATENCY-1:0] rotate_first;

  txpe_fwd_w16_rotate u_w16_rotate (
    .clk      (clk),
    .position (b_position),
    .in_re    (b_re),
    .in_im    (b_im),
    .out_re   (c_in_re),
    .out_im   (c_in_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_first <= '0;
    end else begin
      rotate_first <= {rotate_first[ROTATE_LATENCY-2:0], b_first};
    end
  end

  // ---------------------------------------------------------------------------
  // Stages C and D
  // ---------------------------------------------------------------------------

  logic        c_first;
  logic [15:0] c_re;
  logic [15:0] c_im;

  txpe_fwd_sdf_stage #(
    .DELAY  (2),
    .SHIFT  (SHIFT_C),
    .ROTATE (16'h8888)
  ) u_stage_c (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .in_first      (rotate_first[ROTATE_LATENCY-1]),
    .in_re         (c_in_re),
    .in_im         (c_in_im),
    .out_first     (c_first),
    .next_first    (),
    .out_position  (),
    .out_re        (c_re),
    .out_im        (c_im)
  );

  txpe_fwd_sdf_stage #(
    .DELAY  (1),
    .SHIFT  (SHIFT_D),
    .ROTATE (16'h0000)
  ) u_stage_d (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .in_first      (c_first),
    .in_re         (c_re),
    .in_im         (c_im),
    .out_first     (out_first),
    .next_first    (next_first),
    .out_position  (),
    .out_re        (out_re),
    .out_im        (out_im)
  );

endmodule
