// =============================================================================
// txpe_fwd_tb.sv : forward transform unit testbench
// =============================================================================

`timescale 1ns / 1ps

module txpe_fwd_tb;

  localparam int BLOCKS      = 7;
  localparam int SAMPLES     = BLOCKS * 256;
  localparam int WATCHDOG    = 20000;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic        in_pol;
  logic [1:0]  in_coef_sel;
  logic [31:0] in_data;
  logic        out_valid;
  logic        out_first;
  logic        out_pol;
  logic [1:0]  out_coef_sel;
  logic [31:0] out_data;

  txpe_fwd dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_pol       (in_pol),
    .in_coef_sel  (in_coef_sel),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_pol      (out_pol),
    .out_coef_sel (out_coef_sel),
    .out_data     (out_data)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] stimulus [0:SAMPLES-1];
  logic [31:0] expected [0:SAMPLES-1];
  logic [15:0] blocks [0:BLOCKS-1];
  int          start_cycle [0:BLOCKS-1];
  int          cycle = 0;
  int          errors = 0;
  logic        driving_done = 1'b0;

  initial begin
    $readmemh("build/unit/fwd/fwd_in.hex", stimulus);
    $readmemh("build/unit/fwd/fwd_out.hex", expected);
    $readmemh("build/unit/fwd/fwd_blocks.hex", blocks);
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  task automatic idle_cycle();
    in_valid    <= 1'b0;
    in_first    <= $urandom_range(0, 1);
    in_pol      <= $urandom_range(0, 1);
    in_coef_sel <= $urandom_range(0, 3);
    in_data     <= $urandom;
    @(negedge clk);
  endtask

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_pol = 1'b0;
    in_coef_sel = 2'd0;
    in_data = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    for (int b = 0; b < BLOCKS; b++) begin
      repeat (int'(blocks[b][15:4])) idle_cycle();
      start_cycle[b] = cycle;
      for (int t = 0; t < 256; t++) begin
        in_valid <= 1'b1;
        in_first <= (t == 0);
        if (t == 0) begin
          {in_pol, in_coef_sel} <= blocks[b][2:0];
        end else begin
          in_pol      <= $urandom_range(0, 1);
          in_coef_sel <= $urandom_range(0, 3);
        end
        in_data <= stimulus[b * 256 + t];
        @(negedge clk);
      end
    end
    forever idle_cycle();
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  int out_block = -1;
  int out_position = 256;
  int latency = -1;
  int received = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (out_first && !out_valid) begin
        $display("cycle %0d: out_first without out_valid", cycle);
        errors++;
      end
      if (out_valid) begin
        if (out_first) begin
          if (out_position != 256 && out_block >= 0) begin
            $display("cycle %0d: block %0d cut at bin %0d", cycle, out_block, out_position);
            errors++;
          end
          out_block++;
          out_position = 0;
          if (out_block < BLOCKS) begin
            if (latency < 0) begin
              latency = cycle - start_cycle[out_block];
            end else if (cycle - start_cycle[out_block] != latency) begin
              $display("block %0d: latency %0d, earlier blocks %0d", out_block,
                       cycle - start_cycle[out_block], latency);
              errors++;
            end
          end
        end
        if (out_block < 0 || out_block >= BLOCKS || out_position >= 256) begin
          $display("cycle %0d: out_valid outside a block", cycle);
          errors++;
        end else begin
          if (out_data !== expected[out_block * 256 + out_position]) begin
            if (errors < 20) begin
              $display("block %0d bin position %0d: got %h, expected %h", out_block, out_position,
                       out_data, expected[out_block * 256 + out_position]);
            end
            errors++;
          end
          if ({out_pol, out_coef_sel} !== blocks[out_block][2:0]) begin
            $display("block %0d position %0d: sideband %b, expected %b", out_block, out_position,
                     {out_pol, out_coef_sel}, blocks[out_block][2:0]);
            errors++;
          end
          received++;
          out_position++;
        end
      end else if (out_position > 0 && out_position < 256) begin
        $display("cycle %0d: out_valid dropped at bin %0d of block %0d", cycle, out_position, out_block);
        errors++;
        out_position = 256;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of test
  // ---------------------------------------------------------------------------

  initial begin
    wait (received == SAMPLES || cycle == WATCHDOG);
    repeat (600) @(negedge clk);
    $display("blocks %0d, bins %0d of %0d, latency %0d cycles, errors %0d", out_block + 1, received,
             SAMPLES, latency, errors);
    if (errors == 0 && received == SAMPLES && out_block == BLOCKS - 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
