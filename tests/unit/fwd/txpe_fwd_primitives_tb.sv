// =============================================================================
// txpe_fwd_primitives_tb.sv : multiply, twiddle and W16 rotation checks
// =============================================================================

`timescale 1ns / 1ps

module txpe_fwd_primitives_tb;

  localparam int CMUL_CASES   = 4000;
  localparam int ROTATE_CASES = 4000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Devices
  // ---------------------------------------------------------------------------

  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;
  logic [15:0] p_re;
  logic [15:0] p_im;
  logic [7:0]  exponent;
  logic [15:0] w_re;
  logic [15:0] w_im;

  txpe_cmul #(.SHIFT(14)) u_cmul (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  logic [3:0]  position;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;

  txpe_fwd_w16_rotate u_w16_rotate (
    .clk      (clk),
    .position (position),
    .in_re    (x_re),
    .in_im    (x_im),
    .out_re   (y_re),
    .out_im   (y_im)
  );

  txpe_twiddle u_twiddle (
    .clk      (clk),
    .exponent (exponent),
    .w_re     (w_re),
    .w_im     (w_im)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [95:0] cmul_vectors [0:CMUL_CASES-1];
  logic [31:0] twiddle_vectors [0:255];
  logic [67:0] rotate_vectors [0:ROTATE_CASES-1];
  int          errors = 0;

  initial begin
    $readmemh("build/unit/fwd/cmul.hex", cmul_vectors);
    $readmemh("build/unit/fwd/twiddle.hex", twiddle_vectors);
    $readmemh("build/unit/fwd/w16.hex", rotate_vectors);

    // Inputs change just after an edge and outputs are read just after one, so
    // a latency of n cycles shows as a lag of n - 1 loop steps.
    for (int e = 0; e < 256 + 1; e++) begin
      exponent = 8'(e);
      @(posedge clk);
      #0.1;
      if (e >= 1 && {w_im, w_re} !== twiddle_vectors[e - 1]) begin
        $display("twiddle %0d: got %h%h, expected %h", e - 1, w_im, w_re, twiddle_vectors[e - 1]);
        errors++;
      end
    end

    for (int i = 0; i < CMUL_CASES + 2; i++) begin
      if (i < CMUL_CASES) begin
        {a_im, a_re, b_im, b_re} = cmul_vectors[i][95:32];
      end
      @(posedge clk);
      #0.1;
      if (i >= 2 && {p_im, p_re} !== cmul_vectors[i - 2][31:0]) begin
        $display("cmul %0d: got %h%h, expected %h", i - 2, p_im, p_re, cmul_vectors[i - 2][31:0]);
        errors++;
      end
    end

    for (int i = 0; i < ROTATE_CASES + 2; i++) begin
      if (i < ROTATE_CASES) begin
        {position, x_im, x_re} = rotate_vectors[i][67:32];
      end
      @(posedge clk);
      #0.1;
      if (i >= 2 && {y_im, y_re} !== rotate_vectors[i - 2][31:0]) begin
        $display("w16 %0d: got %h%h, expected %h", i - 2, y_im, y_re, rotate_vectors[i - 2][31:0]);
        errors++;
      end
    end

    $display("twiddle exponents 256, products %0d, W16 products %0d, errors %0d", CMUL_CASES,
             ROTATE_CASES, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
