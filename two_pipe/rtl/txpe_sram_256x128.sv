// =============================================================================
// txpe_sram_256x128.sv : single-port 256x128 SRAM wrapper
// =============================================================================

module txpe_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro charges its clock energy on every edge, so its clock runs only
  // in the cycles that access it.
  logic macro_clk;

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // An access in a cycle takes the gated edge that ends it, and in func no
  // gated edge comes without an access. Both edges of clk clock the checks:
  // the enable is sampled at the rising edge and the gated clock in the high
  // phase after it. They start after the first falling edge, before which the
  // gate's latch has not taken its enable.
  //
  // The clocked check takes the gated clock only at an event that sampled clk
  // high right after one that sampled it low. Verilator can drop an edge of
  // clk from these checks when a testbench process resumes at that edge and
  // then waits on clk, and a dropped falling edge must skip the check rather
  // than pair the enable with the next low phase.
  a_bank_clocked : assert property (@(clk) disable iff (test_enable !== 1'b0)
    clk && $past(clk) === 1'b0 && $past(clk, 2) === 1'b1 && $past(enable) |-> macro_clk);
  a_bank_accessed : assert property (@(clk) disable iff (test_enable !== 1'b0)
    !clk && $past(clk) === 1'b1 && !enable |=> !macro_clk);

endmodule
