// =============================================================================
// txpe_fwd_tb.sv : forward transform unit testbench
// =============================================================================

`timescale 1ns / 1ps

module txpe_fwd_tb;

  localparam int BLOCKS            = 7;
  localparam int SAMPLES           = BLOCKS * 256;
  localparam int WATCHDOG          = 20000;
  localparam int RESET_CYCLES      = 8;
  localparam int EXPECTED_LATENCY  = 276;

  // The reset run asserts rst for four cycles twice. The first reset comes
  // while block 1 is entering and block 0 is leaving, and block 2 starts in
  // the first cycle after it. The second comes late in block 3, and block 4
  // follows after its 300-cycle gap, when a schedule left over from block 3
  // would have fired.
  localparam int CUT_BLOCK         = 1;
  localparam int CUT_POSITION      = 100;
  localparam int LATE_CUT_BLOCK    = 3;
  localparam int LATE_CUT_POSITION = 200;
  localparam int CUT_CYCLES        = 4;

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

  // Inputs change at the falling edge, half a cycle away from the device's
  // sampling edge.
  task automatic idle_cycle();
    in_valid    = 1'b0;
    in_first    = $urandom_range(0, 1);
    in_pol      = $urandom_range(0, 1);
    in_coef_sel = $urandom_range(0, 3);
    in_data     = $urandom;
    @(negedge clk);
  endtask

  bit reset_run = 1'b0;
  int first_kept = 0;

  initial begin
    string test;
    if ($value$plusargs("test=%s", test)) begin
      reset_run = (test == "reset");
    end
  end

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_pol = 1'b0;
    in_coef_sel = 2'd0;
    in_data = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int b = 0; b < BLOCKS; b++) begin
      if (!(reset_run && b == CUT_BLOCK + 1)) begin
        repeat (int'(blocks[b][15:4])) idle_cycle();
      end
      start_cycle[b] = cycle;
      for (int t = 0; t < 256; t++) begin
        in_valid = 1'b1;
        in_first = (t == 0);
        if (t == 0) begin
          {in_pol, in_coef_sel} = blocks[b][2:0];
        end else begin
          in_pol      = $urandom_range(0, 1);
          in_coef_sel = $urandom_range(0, 3);
        end
        in_data = stimulus[b * 256 + t];
        @(negedge clk);
        if (reset_run && ((b == CUT_BLOCK && t == CUT_POSITION) ||
                          (b == LATE_CUT_BLOCK && t == LATE_CUT_POSITION))) begin
          // a block start offered during reset must be ignored
          first_kept = b + 1;
          rst      = 1'b1;
          in_valid = 1'b1;
          in_first = 1'b1;
          repeat (CUT_CYCLES) @(negedge clk);
          rst = 1'b0;
          break;
        end
      end
    end
    forever idle_cycle();
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  // Reset as the device saw it at the last rising edge
  logic reset_seen = 1'b1;

  always @(posedge clk) begin
    reset_seen <= rst;
  end

  int out_block = -1;
  int out_position = 256;
  int latency = -1;
  int received = 0;

  always @(negedge clk) begin
    if (reset_seen) begin
      out_block    = first_kept - 1;
      out_position = 256;
      received     = 0;
      if (out_valid !== 1'b0 || out_first !== 1'b0) begin
        $display("cycle %0d: output framing during reset", cycle);
        errors++;
      end
    end else begin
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
            end
            if (cycle - start_cycle[out_block] != EXPECTED_LATENCY) begin
              $display("block %0d: latency %0d cycles, expected %0d", out_block,
                       cycle - start_cycle[out_block], EXPECTED_LATENCY);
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
    int kept_samples;
    wait (!reset_seen);
    wait (cycle == WATCHDOG || (received > 0 && out_block == BLOCKS - 1 && out_position == 256));
    repeat (600) @(negedge clk);
    kept_samples = (BLOCKS - first_kept) * 256;
    $display("blocks %0d to %0d, bins %0d of %0d, latency %0d cycles, errors %0d", first_kept,
             out_block, received, kept_samples, latency, errors);
    if (errors == 0 && received == kept_samples && out_block == BLOCKS - 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
