// =============================================================================
// txpe_inv_tb.sv : inverse transform unit testbench
// =============================================================================

`timescale 1ns / 1ps

module txpe_inv_tb;

  localparam int BLOCKS  = 10;
  localparam int LATENCY = 273;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_pol = 1'b0;
  logic [1:0]  in_coef_sel = 2'd0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_pol;
  logic [31:0] out_data;

  txpe_inv dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_pol      (in_pol),
    .in_coef_sel (in_coef_sel),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_pol     (out_pol),
    .out_data    (out_data)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0] block_words [0:BLOCKS-1];
  logic [31:0] in_words    [0:BLOCKS*256-1];
  logic [31:0] out_words   [0:BLOCKS*256-1];
  string       test;

  initial begin
    $readmemh("build/unit/inv/blocks.hex", block_words);
    $readmemh("build/unit/inv/in.hex", in_words);
    $readmemh("build/unit/inv/out.hex", out_words);
    if (!$value$plusargs("test=%s", test)) begin
      test = "gaps";
    end
  end

  // ---------------------------------------------------------------------------
  // Expected blocks
  // ---------------------------------------------------------------------------

  // Each started block is expected LATENCY cycles after its first input. A
  // reset drops every block that has not left in full.
  int cycle = 0;
  int errors = 0;
  int checked_blocks = 0;
  int expected_block [$];
  int expected_start [$];
  int out_position = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The gate stays open while a block is inside and closes once the unit has
  // emptied, which only a gap longer than the latency allows.
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  function automatic void fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, in the middle of their cycle.
  always @(negedge clk) begin
    if (!rst) begin
      if (expected_block.size() > 0 && cycle == expected_start[0] + out_position) begin
        if (!out_valid) begin
          fail($sformatf("block %0d sample %0d missing", expected_block[0], out_position));
        end else begin
          if (out_first !== (out_position == 0)) begin
            fail($sformatf("block %0d sample %0d: first = %b", expected_block[0], out_position, out_first));
          end
          if (out_pol !== block_words[expected_block[0]][0]) begin
            fail($sformatf("block %0d sample %0d: pol = %b", expected_block[0], out_position, out_pol));
          end
          if (out_data !== out_words[expected_block[0] * 256 + out_position]) begin
            fail($sformatf("block %0d sample %0d: got %h, expected %h", expected_block[0], out_position,
                           out_data, out_words[expected_block[0] * 256 + out_position]));
          end
        end
        if (out_position == 255) begin
          void'(expected_block.pop_front());
          void'(expected_start.pop_front());
          out_position = 0;
          checked_blocks++;
        end else begin
          out_position++;
        end
      end else if (out_valid !== 1'b0 || out_first !== 1'b0) begin
        fail($sformatf("valid %b first %b outside a block", out_valid, out_first));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // A reset is released at the next drive, together with its inputs.
  logic release_pending = 1'b0;

  // Without valid, the other inputs carry noise.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rst = rst && !release_pending;
      release_pending = 1'b0;
      in_valid    = 1'b0;
      in_first    = 1'($urandom);
      in_pol      = 1'($urandom);
      in_coef_sel = 2'($urandom);
      in_data     = $urandom;
    end
  endtask

  task automatic reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    expected_block.delete();
    expected_start.delete();
    out_position = 0;
    repeat (cycles - 1) begin
      @(negedge clk);
    end
    release_pending = 1'b1;
  endtask

  // Sends samples 0 to stop - 1 of a block, all 256 when stop is 256.
  task automatic send(input int block, input int stop);
    for (int t = 0; t < stop; t++) begin
      @(negedge clk);
      rst = rst && !release_pending;
      release_pending = 1'b0;
      in_valid    = 1'b1;
      in_first    = (t == 0);
      in_pol      = block_words[block][0];
      in_coef_sel = block_words[block][2:1];
      in_data     = in_words[block * 256 + t];
      if (t == 0) begin
        expected_block.push_back(block);
        expected_start.push_back(cycle + LATENCY);
      end
    end
  endtask

  // The reset run aborts block 4 in mid-input while block 3 is leaving, and
  // resets again in the gap before block 8 while block 7 is inside. The next
  // block starts in the first cycle after each reset.
  initial begin
    int gap;
    int closed_start;
    int closed;
    #0.1;
    reset(4);
    for (int b = 0; b < BLOCKS; b++) begin
      gap = int'(block_words[b] >> 3);
      if (test == "reset" && b == 4) begin
        idle(gap);
        send(b, 100);
        reset(4);
        continue;
      end
      if (test == "reset" && b == 5) begin
        gap = 0;
      end
      if (test == "reset" && b == 8) begin
        idle(2);
        reset(4);
        gap = 0;
      end
      closed_start = cycle - gated_edges;
      idle(gap);
      closed = cycle - gated_edges - closed_start;
      if (test == "gaps" && (closed > 0) != (gap > LATENCY)) begin
        fail($sformatf("gate closed %0d cycles in a gap of %0d", closed, gap));
      end
      send(b, 256);
    end
    idle(LATENCY + 300);
    if (expected_block.size() != 0) begin
      fail($sformatf("%0d blocks never left", expected_block.size()));
    end
    $display("test %s: %0d blocks checked, latency %0d, gate closed %0d of %0d cycles, errors %0d",
             test, checked_blocks, LATENCY, cycle - gated_edges, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 1.0);
    $display("watchdog: no end after %0d cycles", TIMEOUT);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
