// =============================================================================
// txpe_outbuf.sv : output stage, overlap drop and beat packing
// =============================================================================

module txpe_outbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [31:0]  in_data,

  output logic         smp_out_valid,
  output logic [127:0] smp_out_data
);

  logic gated_clk;
  logic stage_valid;

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | stage_valid | smp_out_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Position in the block
  // ---------------------------------------------------------------------------
  logic [7:0] next_position;
  logic [7:0] position;
  logic       kept;

  assign position = in_first ? 8'd0 : next_position;
  assign kept = in_valid & (position[7:6] != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      next_position <= position + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register and lane select
  // ---------------------------------------------------------------------------
  logic [31:0] stage_data;
  logic [2:0]  stage_lane;
  logic        stage_emit;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_lane <= 3'd0;
      stage_emit <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_lane[0] <= kept & (position[1:0] == 2'd0);
      stage_lane[1] <= kept & (position[1:0] == 2'd1);
      stage_lane[2] <= kept & (position[1:0] == 2'd2);
      stage_emit <= kept & (position[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Saturation to 12 bits
  // ---------------------------------------------------------------------------
  logic [15:0] real_part;
  logic [15:0] imag_part;
  logic [31:0] sample;

  always_comb begin
    real_part = stage_data[15:0];
    imag_part = stage_data[31:16];
    if ($signed(real_part) > 16'sd2047) begin
      real_part = 16'd2047;
    end else if ($signed(real_part) < -16'sd2048) begin
      real_part = 16'hF800;
    end
    if ($signed(imag_part) > 16'sd2047) begin
      imag_part = 16'd2047;
    end else if ($signed(imag_part) < -16'sd2048) begin
      imag_part = 16'hF800;
    end
  end

  assign sample = {imag_part, real_part};

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------
  logic [31:0] lane [3];

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (stage_lane[index]) begin
        lane[index] <= sample;
      end
    end
    if (stage_emit) begin
      smp_out_data <= {sample, lane[2], lane[1], lane[0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      smp_out_valid <= 1'b0;
    end else begin
      smp_out_valid <= stage_emit;
    end
  end

endmodule
