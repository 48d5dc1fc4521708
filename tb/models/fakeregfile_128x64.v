// =============================================================================
// fakeregfile_128x64.v : simulation model of the 1R1W register file macro
// =============================================================================

// Pins follow the macro's LEF and Liberty. A read of the word written in the
// same cycle returns the old contents.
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
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
