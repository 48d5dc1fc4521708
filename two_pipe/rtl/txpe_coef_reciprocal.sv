// =============================================================================
// txpe_coef_reciprocal.sv : seeded Newton-Raphson reciprocal
// =============================================================================

module txpe_coef_reciprocal (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [31:0] in_context,
  output logic        out_valid,
  output logic [15:0] out_r,
  output logic [4:0]  out_exponent,
  output logic [31:0] out_context
);

  // 1/d is r * 2^-(e + 16), with r in Q0.16 and e the leading-one position.
  // Inputs come at most every second cycle, always on the same phase.

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  typedef logic [15:0] seed_table_t [64];

  // 65536 / (1 + (i + 0.5) / 64), rounded to nearest
  function automatic seed_table_t seed_table();
    seed_table_t entries;
    for (int i = 0; i < 64; i++) begin
      entries[i] = 16'((2 * 8388608 + 129 + 2 * i) / (2 * (129 + 2 * i)));
    end
    return entries;
  endfunction

  localparam seed_table_t SEED = seed_table();

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------------------
  // Normalization and seed
  // ---------------------------------------------------------------------------

  logic               exponent_valid;
  logic [31:0]        exponent_context;
  logic [31:0]        exponent_d;
  logic [4:0]         exponent;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    exponent_context <= in_context;
    exponent_d <= in_value;
    exponent <= leading_one(in_value);
  end

  logic               seed_valid;
  logic [31:0]        seed_context;
  logic [4:0]         seed_exponent;
  logic [15:0]        seed_mantissa;
  logic [15:0]        seed;
  logic [31:0]        normalized;

  assign normalized = exponent_d << (5'd31 - exponent);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= exponent_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    seed_context <= exponent_context;
    seed_exponent <= exponent;
    seed_mantissa <= normalized[31:16];
    seed <= SEED[normalized[30:25]];
  end

  // ---------------------------------------------------------------------------
  // Newton-Raphson loop
  // ---------------------------------------------------------------------------

  // A word passes the five stages twice. Its second pass enters five cycles
  // after its first, on the phase that new words never use.
  logic               step_valid   [1:5];
  logic               step_second  [1:5];
  logic [31:0]        step_context [1:5];
  logic [4:0]         step_exponent[1:5];
  logic [15:0]        step_mantissa[1:5];
  logic [15:0]        step_r       [1:2];
  logic [23:0]        product_high;
  logic [23:0]        product_low;
  logic [15:0]        error;
  logic [23:0]        correction_high;
  logic [23:0]        correction_low;
  logic [16:0]        refined;
  logic [15:0]        step_result;

  logic               loop_back;
  logic               entry_valid;
  logic               entry_second;
  logic [31:0]        entry_context;
  logic [4:0]         entry_exponent;
  logic [15:0]        entry_mantissa;
  logic [15:0]        entry_r;
  logic [33:0]        error_full;
  logic [31:0]        refined_full;

  assign loop_back = step_valid[5] && !step_second[5];
  assign entry_valid = loop_back || seed_valid;
  assign entry_second = loop_back;
  assign entry_context = loop_back ? step_context[5] : seed_context;
  assign entry_exponent = loop_back ? step_exponent[5] : seed_exponent;
  assign entry_mantissa = loop_back ? step_mantissa[5] : seed_mantissa;
  assign entry_r = loop_back ? step_result : seed;

  // 2 - m r, with m r in Q1.31, rounded to Q1.15
  assign error_full = 34'h1_0000_8000 - ((34'(product_high) << 8) + 34'(product_low));

  // r (2 - m r), rounded to Q0.16
  assign refined_full = (32'(correction_high) << 8) + 32'(correction_low) + 32'h0000_4000;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int s = 1; s <= 5; s++) begin
        step_valid[s] <= 1'b0;
      end
    end else begin
      step_valid[1] <= entry_valid;
      for (int s = 2; s <= 5; s++) begin
        step_valid[s] <= step_valid[s - 1];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    step_second[1] <= entry_second;
    step_context[1] <= entry_context;
    step_exponent[1] <= entry_exponent;
    step_mantissa[1] <= entry_mantissa;
    step_r[1] <= entry_r;
    for (int s = 2; s <= 5; s++) begin
      step_second[s] <= step_second[s - 1];
      step_context[s] <= step_context[s - 1];
      step_exponent[s] <= step_exponent[s - 1];
      step_mantissa[s] <= step_mantissa[s - 1];
    end
    step_r[2] <= step_r[1];

    // m r
    product_high <= entry_mantissa * entry_r[15:8];
    product_low <= entry_mantissa * entry_r[7:0];

    // error stays between 32515 and 33022 for every mantissa, so 16 bits hold it
    error <= error_full[31:16];

    correction_high <= step_r[2] * error[15:8];
    correction_low <= step_r[2] * error[7:0];

    refined <= refined_full[31:15];

    step_result <= refined[16] ? 16'hffff : refined[15:0];
  end

  assign out_valid = step_valid[5] && step_second[5];
  assign out_r = step_result;
  assign out_exponent = step_exponent[5];
  assign out_context = step_context[5];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The reset is unknown until its synchronizer has taken two edges, so the
  // checks wait until it is 0.
  a_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(loop_back && seed_valid));
  a_input_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid |-> !exponent_valid);
  a_error_width : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    step_valid[1] |-> error_full[33:32] == 2'd0);

endmodule
