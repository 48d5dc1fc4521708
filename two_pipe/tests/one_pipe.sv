// =============================================================================
// one_pipe.sv : the 1.4 bench's design with one pipe
// =============================================================================

module one_pipe;
  defparam txpe_tb.dut.PIPES = 1;
endmodule
