// =============================================================================
// txpe_regfile_128x64.sv : 1R1W 128x64 register file wrapper
// =============================================================================

module txpe_regfile_128x64 #(
  parameter bit PORT_GATES = 1'b1
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Port clocks
  // ---------------------------------------------------------------------------

  // The macro charges its clock energy on every edge of each port clock, so
  // each port is clocked only in the cycles that access it. A user that
  // accesses both ports in every cycle of its clock needs no gates.
  logic write_clk;
  logic read_clk;

  if (PORT_GATES) begin : g_gates
    txpe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    txpe_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    // An access in a cycle takes the gated edge that ends it, and in func no
    // gated edge comes without an access. Both edges of clk clock the checks:
    // the enables are sampled at the rising edge and the gated clocks in the
    // high phase after it. They start after the first falling edge, before
    // which the gates' latches have not taken their enables.
    a_write_clocked : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && write |=> write_clk);
    a_write_accessed : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && !write |=> !write_clk);
    a_read_clocked : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && read |=> read_clk);
    a_read_accessed : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && !read |=> !read_clk);
  end else begin : g_free
    assign write_clk = clk;
    assign read_clk  = clk;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // The macro's views give no read-during-write behaviour, so a word is never
  // read in the cycle in which it is written. Unknown enables or addresses
  // before the first reset are left to the four-state reset check.
  a_no_same_word : assert property (@(posedge clk)
    write && read && !$isunknown({write_address, read_address}) |-> write_address != read_address);

endmodule
