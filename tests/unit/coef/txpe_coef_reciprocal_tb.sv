// =============================================================================
// txpe_coef_reciprocal_tb.sv : reciprocal over every mantissa
// =============================================================================

`timescale 1ns / 1ps

module txpe_coef_reciprocal_tb;

  localparam int COUNT = 2 * 32768 + 32767;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_value = '0;
  logic [31:0] in_context = '0;
  logic        out_valid;
  logic [15:0] out_r;
  logic [4:0]  out_exponent;
  logic [31:0] out_context;

  always #0.4445 clk = ~clk;

  txpe_coef_reciprocal dut (
    .clk          (clk),
    .data_clk     (clk),
    .rst          (rst),
    .flush        (1'b0),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .in_context   (in_context),
    .out_valid    (out_valid),
    .out_r        (out_r),
    .out_exponent (out_exponent),
    .out_context  (out_context)
  );

  logic [55:0] vectors [COUNT];
  logic [31:0] contexts [COUNT];
  int          sent = 0;
  int          checked = 0;
  int          errors = 0;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/coef";
    end
    $readmemh({folder, "/reciprocal.hex"}, vectors);
    if (vectors[COUNT - 1][55:24] == 32'd0) begin
      $error("reciprocal vectors missing in %s", folder);
      $finish;
    end
  end

  // One value every second cycle, as the engine sends them
  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    while (sent < COUNT) begin
      @(posedge clk);
      #0.1;
      in_valid = 1'b1;
      in_value = vectors[sent][55:24];
      in_context = $urandom;
      contexts[sent] = in_context;
      sent++;
      @(posedge clk);
      #0.1;
      in_valid = 1'b0;
      in_value = $urandom;
      in_context = $urandom;
    end
  end

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (checked >= COUNT) begin
        $error("output beyond the last value");
        errors++;
      end else if (out_r !== vectors[checked][23:8] || out_exponent !== vectors[checked][4:0]
                   || out_context !== contexts[checked]) begin
        if (errors < 20) begin
          $error("d %08x: got r %04x e %0d, expected r %04x e %0d", vectors[checked][55:24], out_r, out_exponent,
                 vectors[checked][23:8], vectors[checked][7:0]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    wait (sent == COUNT);
    repeat (40) @(posedge clk);
    if (checked != COUNT) begin
      $error("%0d of %0d values came out", checked, COUNT);
      errors++;
    end
    $display("reciprocal values checked %0d", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
