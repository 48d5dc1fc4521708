// =============================================================================
// txpe_outbuf.sv : output stage, overlap drop and beat packing
// =============================================================================

module txpe_outbuf #(
  parameter int PIPES = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic [PIPES-1:0]       in_valid,
  input  logic [PIPES-1:0]       in_first,
  input  logic [PIPES-1:0]       in_pol,
  input  logic [PIPES-1:0][31:0] in_data,

  output logic                   smp_out_valid,
  output logic                   smp_out_pol,
  output logic [127:0]           smp_out_data
);

  logic             gated_clk;
  logic [PIPES-1:0] lane_busy;

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|lane_busy) | smp_out_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [PIPES-1:0]        stage_emit;
  logic [PIPES-1:0]        stage_pol;
  logic [PIPES-1:0][127:0] stage_beat;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic        pipe_valid;
    logic        pipe_first;
    logic        pipe_pol;
    logic [31:0] pipe_data;
    logic        stage_valid;
    logic        emit;
    logic        emit_pol;

    // -------------------------------------------------------------------------
    // Input
    // -------------------------------------------------------------------------
    // Pipe 1 runs one cycle behind pipe 0 and its blocks enter two cycles
    // after theirs, so one register here gives X and Y one latency.
    if (pipe == 0) begin : g_direct
      assign pipe_valid = in_valid[pipe];
      assign pipe_first = in_first[pipe];
      assign pipe_data = in_data[pipe];
      assign lane_busy[pipe] = in_valid[pipe] | stage_valid;
    end else begin : g_even
      logic        even_valid;
      logic        even_first;
      logic [31:0] even_data;

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          even_valid <= 1'b0;
          even_first <= 1'b0;
        end else begin
          even_valid <= in_valid[pipe];
          even_first <= in_first[pipe];
        end
      end

      always_ff @(posedge gated_clk) begin
        even_data <= in_data[pipe];
      end

      assign pipe_valid = even_valid;
      assign pipe_first = even_first;
      assign pipe_data = even_data;
      assign lane_busy[pipe] = in_valid[pipe] | even_valid | stage_valid;
    end

    // One pipe carries the block's polarization, two pipes one each
    assign pipe_pol = (PIPES == 1) ? in_pol[pipe] : 1'(pipe);

    // -------------------------------------------------------------------------
    // Position in the block
    // -------------------------------------------------------------------------
    logic [7:0] next_position;
    logic [7:0] position;
    logic       kept;

    assign position = pipe_first ? 8'd0 : next_position;
    assign kept = pipe_valid & (position[7:6] != 2'd0);

    always_ff @(posedge gated_clk) begin
      if (pipe_valid) begin
        next_position <= position + 8'd1;
      end
    end

    // -------------------------------------------------------------------------
    // Input register and lane select
    // -------------------------------------------------------------------------
    logic [31:0] stage_data;
    logic [2:0]  stage_lane;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
        stage_lane <= 3'd0;
        emit <= 1'b0;
      end else begin
        stage_valid <= pipe_valid;
        stage_lane[0] <= kept & (position[1:0] == 2'd0);
        stage_lane[1] <= kept & (position[1:0] == 2'd1);
        stage_lane[2] <= kept & (position[1:0] == 2'd2);
        emit <= kept & (position[1:0] == 2'd3);
      end
    end

    always_ff @(posedge gated_clk) begin
      stage_data <= pipe_data;
      emit_pol <= pipe_pol;
    end

    // -------------------------------------------------------------------------
    // Saturation to 12 bits
    // -------------------------------------------------------------------------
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

    // -------------------------------------------------------------------------
    // Packing
    // -------------------------------------------------------------------------
    logic [31:0] lane [3];

    always_ff @(posedge gated_clk) begin
      for (int index = 0; index < 3; index++) begin
        if (stage_lane[index]) begin
          lane[index] <= sample;
        end
      end
    end

    assign stage_emit[pipe] = emit;
    assign stage_pol[pipe] = emit_pol;
    assign stage_beat[pipe] = {sample, lane[2], lane[1], lane[0]};
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  // X beats leave two cycles before Y beats, one every four cycles each, so
  // the pipes never emit together and an AND-OR merges them.
  logic [127:0] beat_next;
  logic         pol_next;

  always_comb begin
    beat_next = '0;
    pol_next = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      beat_next = beat_next | ({128{stage_emit[pipe]}} & stage_beat[pipe]);
      pol_next = pol_next | (stage_emit[pipe] & stage_pol[pipe]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|stage_emit) begin
      smp_out_data <= beat_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      smp_out_valid <= 1'b0;
      smp_out_pol <= 1'b0;
    end else begin
      smp_out_valid <= |stage_emit;
      smp_out_pol <= pol_next;
    end
  end

  // X and Y beats never share a cycle
  a_beats_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(stage_emit));

endmodule
