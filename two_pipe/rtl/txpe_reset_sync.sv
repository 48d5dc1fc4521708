// =============================================================================
// txpe_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module txpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_n_out,
  output logic synced_n
);

  logic stage1;
  logic stage2;

  // Both edges of the port pass the two stages, with no clear pin, so the
  // reset is asserted and released on an edge of clk and can be timed. The
  // clock must run while the port is low, or the reset never arrives.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan shift and capture take the reset straight from the port
  assign rst_n_out = test_mode ? rst_n : stage2;
  assign rst = ~rst_n_out;
  assign synced_n = stage2;

endmodule
