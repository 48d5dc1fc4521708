// =============================================================================
// txpe_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module txpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift and capture take the reset straight from the port
  assign rst_n_out = test_mode ? rst_n : stage2;
  assign rst = ~rst_n_out;

endmodule
