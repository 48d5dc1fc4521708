// =============================================================================
// txpe_inv_delay.sv : flip-flop sample delay line
// =============================================================================

module txpe_inv_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  generate
    if (DEPTH == 0) begin : g_wire
      assign out_data = in_data;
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
