// =============================================================================
// txpe_delay_line.sv : pointer-addressed sample delay line
// =============================================================================

module txpe_delay_line #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int WORDS = DEPTH - 1;
  localparam int BITS  = $clog2(WORDS);

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------

  // The reset also clears a value above the last word left by a scan shift
  logic [BITS-1:0] pointer;

  always_ff @(posedge clk) begin
    if (rst || pointer >= BITS'(WORDS - 1)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  // Each word is clocked only in the cycle in which the pointer writes it. The
  // output register takes the word under the pointer in that same cycle, so
  // the output is the input of DEPTH cycles before.
  logic [WIDTH-1:0] word_data [WORDS];

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    txpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pointer == BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign word_data[i] = word;

    // A word takes the gated edge that ends each cycle in which the pointer
    // is on it, and no other. Both edges of clk clock the checks, from the
    // first falling edge on.
    a_word_clocked : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && pointer == BITS'(i) |=> word_clk);
    a_word_shut : assert property (@(clk) disable iff (test_enable !== 1'b0)
      !clk && $past(clk) === 1'b1 && pointer != BITS'(i) |=> !word_clk);
  end

  always_ff @(posedge clk) begin
    out_data <= word_data[pointer];
  end

  // Outside reset the pointer steps once a cycle through the words, and the
  // output takes the word under it. With the word gates' checks above, that
  // makes the output the input of DEPTH cycles before (specification, section
  // 8.5), after any reset, without a check that spans the reset.
  // The edge before a capture edge is a shift edge, after which the pointer
  // and the output hold scanned values: both checks skip that edge.
  a_pointer_steps : assert property (@(posedge clk) disable iff (rst !== 1'b0 || test_enable !== 1'b0)
    $past(rst) === 1'b0 && $past(test_enable) === 1'b0
      |-> pointer == (($past(pointer) >= BITS'(WORDS - 1)) ? '0 : $past(pointer) + 1'b1));
  a_line_output : assert property (@(posedge clk) disable iff (test_enable !== 1'b0)
    $past(test_enable) === 1'b0 |-> out_data === $past(word_data[pointer]));

endmodule
