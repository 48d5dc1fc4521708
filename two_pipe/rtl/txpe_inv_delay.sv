// =============================================================================
// txpe_inv_delay.sv : sample delay line
// =============================================================================

module txpe_inv_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // Lines of four samples and more keep their words in place; a shorter one
  // shifts, since it would save too little against its output register.
  generate
    if (DEPTH == 0) begin : g_wire
      assign out_data = in_data;
    end else if (DEPTH >= 4) begin : g_pointer
      txpe_delay_line #(
        .DEPTH (DEPTH)
      ) u_line (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_data     (in_data),
        .out_data    (out_data)
      );
    end else begin : g_line
      logic [31:0] line [DEPTH];

      always_ff @(posedge clk) begin
        line[0] <= in_data;
        for (int i = 1; i < DEPTH; i++) begin
          line[i] <= line[i-1];
        end
      end

      assign out_data = line[DEPTH-1];
    end
  endgenerate

endmodule
