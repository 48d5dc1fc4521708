// =============================================================================
// txpe_smoke_tb.sv : four blocks through the one-pipe slice, default set
// =============================================================================

`timescale 1ps / 1ps

module txpe_smoke_tb;

  localparam int CORE_PERIOD   = 889;
  localparam int FABRIC_PERIOD = 2000;
  localparam int BLOCKS        = 4;

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         blk_in_valid = 1'b0;
  logic         blk_in_ready;
  logic         blk_in_first = 1'b0;
  logic         blk_in_pol = 1'b0;
  logic [127:0] blk_in_data = '0;
  logic         smp_out_valid;
  logic [127:0] smp_out_data;
  logic         fab_rpt_ready;
  logic [31:0]  fab_hrdata;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic         fab_irq;
  logic [15:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

  txpe #(
    .PIPES (1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .blk_in_valid  (blk_in_valid),
    .blk_in_ready  (blk_in_ready),
    .blk_in_first  (blk_in_first),
    .blk_in_pol    (blk_in_pol),
    .blk_in_data   (blk_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .fab_rpt_valid (1'b0),
    .fab_rpt_ready (fab_rpt_ready),
    .fab_rpt_data  (32'd0),
    .fab_hsel      (1'b0),
    .fab_haddr     (12'd0),
    .fab_htrans    (2'd0),
    .fab_hwrite    (1'b0),
    .fab_hsize     (3'd2),
    .fab_hburst    (3'd0),
    .fab_hprot     (4'd0),
    .fab_hwdata    (32'd0),
    .fab_hready    (1'b1),
    .fab_hreadyout (fab_hreadyout),
    .fab_hresp     (fab_hresp),
    .fab_hrdata    (fab_hrdata),
    .fab_irq       (fab_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  logic [127:0] beats_in  [64 * BLOCKS];
  logic [127:0] beats_out [48 * BLOCKS];
  int           cycle = 0;
  int           start_cycle [BLOCKS];
  int           first_out [BLOCKS];
  int           taken = 0;
  int           received = 0;
  int           mismatches = 0;
  int           last_out = -10;

  initial begin
    $readmemh("build/unit/top/blocks.hex", beats_in);
    $readmemh("build/unit/top/expect.hex", beats_out);
  end

  // ---------------------------------------------------------------------------
  // Monitor, in the middle of each cycle
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    cycle++;
    if (blk_in_valid && blk_in_ready) begin
      if (taken % 64 == 0) begin
        start_cycle[taken / 64] = cycle;
      end
      taken++;
    end
    if (smp_out_valid) begin
      if (received < 48 * BLOCKS) begin
        if (received % 48 == 0) begin
          first_out[received / 48] = cycle;
        end else if (cycle - last_out != 4) begin
          $display("ERROR: output beat %0d came %0d cycles after the one before", received, cycle - last_out);
          mismatches++;
        end
        if (smp_out_data !== beats_out[received]) begin
          if (mismatches < 10) begin
            $display("ERROR: output beat %0d is %h, expected %h", received, smp_out_data, beats_out[received]);
          end
          mismatches++;
        end
      end
      last_out = cycle;
      received++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------
  initial begin
    repeat (20) @(posedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    for (int beat = 0; beat < 64 * BLOCKS; beat++) begin
      #100;
      blk_in_valid = 1'b1;
      blk_in_first = (beat % 64 == 0);
      blk_in_pol = (beat / 64) % 2 == 1;
      blk_in_data = beats_in[beat];
      do begin
        @(posedge clk);
      end while (!(blk_in_valid && blk_in_ready));
    end
    #100;
    blk_in_valid = 1'b0;

    repeat (1400) @(posedge clk);
    for (int block = 0; block < BLOCKS; block++) begin
      $display("block %0d: first beat in cycle %0d, first output in cycle %0d, latency %0d",
               block, start_cycle[block], first_out[block], first_out[block] - start_cycle[block]);
      if (first_out[block] - start_cycle[block] != first_out[0] - start_cycle[0]) begin
        $display("ERROR: latency of block %0d differs", block);
        mismatches++;
      end
    end
    if (received != 48 * BLOCKS) begin
      $display("ERROR: %0d output beats, expected %0d", received, 48 * BLOCKS);
      mismatches++;
    end
    $display("FIGURE latency_cycles %0d", first_out[0] - start_cycle[0]);
    if (mismatches == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", mismatches);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
