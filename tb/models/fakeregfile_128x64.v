// =============================================================================
// fakeregfile_128x64.v : simulation model of the 1R1W register file macro
// =============================================================================

// Pins follow the macro's LEF and Liberty. By default a read of the word
// written in the same cycle returns the old contents. With REGFILE_COLLISION
// defined such a read returns all bits unknown, because the macro's views
// give no read-during-write behaviour.
module fakeregfile_128x64 (
  input              wclk,
  input              wen_in,
  input      [6:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  input              rclk,
  input              ren_in,
  input      [6:0]   raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
`ifdef REGFILE_COLLISION
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
`else
      rdata_out <= mem[raddr_in];
`endif
    end
  end

endmodule
