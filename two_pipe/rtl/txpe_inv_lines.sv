// =============================================================================
// txpe_inv_lines.sv : S4 delay lines of 128 and 64 samples in CT1
// =============================================================================

module txpe_inv_lines (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] long_in,
  output logic [31:0] long_out,
  input  logic [31:0] short_in,
  output logic [31:0] short_out,
  output logic        write,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic        read,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Word schedule
  // ---------------------------------------------------------------------------

  // The long line owns even cycles and words 0 to 63, the short line odd
  // cycles and words 64 to 95. Each line reads two words ahead of its write,
  // so a read never meets the write of the same word. A line of 2M words then
  // delays by 2M - 1 samples, which with the butterfly register closes a loop
  // of 128 or 64 cycles.
  logic       odd;
  logic [5:0] word;
  logic [5:0] long_read_word;
  logic [4:0] short_read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd  <= 1'b0;
      word <= 6'd0;
    end else begin
      odd <= !odd;
      if (odd) begin
        word <= word + 6'd1;
      end
    end
  end

  assign long_read_word  = word + 6'd2;
  assign short_read_word = word[4:0] + 5'd2;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  logic [31:0] long_hold;
  logic [31:0] short_hold;

  always_ff @(posedge clk) begin
    if (odd) begin
      long_hold <= long_in;
    end else begin
      short_hold <= short_in;
    end
  end

  assign write         = 1'b1;
  assign write_mask    = '1;
  assign write_address = odd ? {2'b10, word[4:0]} : {1'b0, word};
  assign write_data    = odd ? {short_in, short_hold} : {long_in, long_hold};

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // Read data arrives in the cycle after the request. The low sample goes out
  // at once and the high sample one cycle later.
  logic [31:0] long_spare;
  logic [31:0] short_spare;

  assign read         = 1'b1;
  assign read_address = odd ? {2'b10, short_read_word} : {1'b0, long_read_word};

  always_ff @(posedge clk) begin
    if (odd) begin
      long_out    <= read_data[31:0];
      long_spare  <= read_data[63:32];
      short_out   <= short_spare;
    end else begin
      short_out   <= read_data[31:0];
      short_spare <= read_data[63:32];
      long_out    <= long_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (write_address != read_address);
    end
  end

endmodule
