// =============================================================================
// txpe_fwd_sdf_stage.sv : single-path delay feedback butterfly stage
// =============================================================================

module txpe_fwd_sdf_stage #(
  parameter int          DELAY  = 8,
  parameter int          SHIFT  = 0,
  parameter logic [15:0] ROTATE = 16'h0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_first,
  output logic        next_first,
  output logic [3:0]  out_position,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int MODE_BIT  = (DELAY == 8) ? 3 : (DELAY == 4) ? 2 : (DELAY == 2) ? 1 : 0;
  localparam int ROUND_BIT = (SHIFT > 0) ? SHIFT - 1 : 0;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [16:0] value);
    logic signed [16:0] high;
    logic               carry;
    if (SHIFT == 0) begin
      return saturate(value);
    end
    high  = value >>> SHIFT;
    carry = value[ROUND_BIT] & (~value[16] | (|(value & ((17'd1 << ROUND_BIT) - 17'd1))));
    return saturate(high + 17'(carry));
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    return saturate(-{value[15], value});
  endfunction

  // ---------------------------------------------------------------------------
  // Input position
  // ---------------------------------------------------------------------------

  logic [3:0] position_count;
  logic [3:0] in_position;
  logic       butterfly;

  assign in_position = in_first ? 4'd0 : position_count;
  assign butterfly   = in_position[MODE_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      position_count <= 4'd0;
    end else begin
      position_count <= in_position + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line and butterfly
  // ---------------------------------------------------------------------------

  logic [31:0]        head;
  logic [15:0]        head_re;
  logic [15:0]        head_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [31:0]        feed;

  assign head_re = head[15:0];
  assign head_im = head[31:16];

  assign sum_re        = 17'(signed'(head_re)) + 17'(signed'(in_re));
  assign sum_im        = 17'(signed'(head_im)) + 17'(signed'(in_im));
  assign difference_re = 17'(signed'(head_re)) - 17'(signed'(in_re));
  assign difference_im = 17'(signed'(head_im)) - 17'(signed'(in_im));

  assign feed = butterfly ? {round_saturate(difference_im), round_saturate(difference_re)} : {in_im, in_re};

  // Lines of four samples and more keep their words in place; a shorter one
  // shifts, since it would save too little against its output register.
  if (DELAY >= 4) begin : g_pointer
    txpe_delay_line #(
      .DEPTH (DELAY)
    ) u_line (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .in_data     (feed),
      .out_data    (head)
    );
  end else begin : g_shift
    logic [31:0] delay_line [DELAY];

    always_ff @(posedge clk) begin
      delay_line[0] <= feed;
      for (int i = 1; i < DELAY; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end

    assign head = delay_line[DELAY-1];
  end

  // ---------------------------------------------------------------------------
  // Output position
  // ---------------------------------------------------------------------------

  logic [DELAY-1:0] first_delay;
  logic [3:0]       next_position;

  assign next_first    = first_delay[DELAY-1];
  assign next_position = next_first ? 4'd0 : out_position + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay  <= '0;
      out_first    <= 1'b0;
      out_position <= 4'd0;
    end else begin
      first_delay  <= DELAY'({first_delay, in_first});
      out_first    <= next_first;
      out_position <= next_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The following stage applies -j to some inputs. Those words always leave
  // here from the delay line, so the rotation is done on the short path and
  // keyed on the position that the word will have at the next stage.
  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_re <= round_saturate(sum_re);
      out_im <= round_saturate(sum_im);
    end else if (ROTATE[next_position]) begin
      out_re <= head_im;
      out_im <= negate(head_re);
    end else begin
      out_re <= head_re;
      out_im <= head_im;
    end
  end

endmodule
