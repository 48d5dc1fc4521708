// =============================================================================
// txpe_scan_tb.sv : shift through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module txpe_scan_tb;

  localparam int  CHAINS      = 16;
  localparam real HALF_NS     = 5.0;
  localparam int  EXTRA_BITS  = 256;
  localparam int  ERROR_LIMIT = 20;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         fab_clk       = 1'b0;
  logic         scan_en       = 1'b1;
  logic         test_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  logic         blk_in_ready;
  logic         smp_out_valid;
  logic [127:0] smp_out_data;
  logic         fab_rpt_ready;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic [31:0]  fab_hrdata;
  logic         fab_irq;

  // Functional inputs idle and the resets released, so every flop takes
  // its scan input
  txpe dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .blk_in_valid  (1'b0),
    .blk_in_ready  (blk_in_ready),
    .blk_in_first  (1'b0),
    .blk_in_pol    (1'b0),
    .blk_in_data   (128'd0),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .fab_rpt_valid (1'b0),
    .fab_rpt_ready (fab_rpt_ready),
    .fab_rpt_data  (32'd0),
    .fab_hsel      (1'b0),
    .fab_haddr     (12'd0),
    .fab_htrans    (2'b00),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks shift together at 100 MHz
  always #(HALF_NS) begin
    clk     = ~clk;
    fab_clk = ~fab_clk;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths and inversions
  // ---------------------------------------------------------------------------
  // Both files come from the layout database, one hex line a chain.
  logic [31:0] length    [CHAINS];
  logic [31:0] inversion [CHAINS];
  int          longest = 0;
  string       length_file;
  string       inversion_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file) || !$value$plusargs("inversions=%s", inversion_file)) begin
      $display("SCAN FAIL no +lengths= or +inversions= file given");
      $fatal(1, "no chain lengths");
    end
    foreach (length[c]) begin
      length[c]    = 'x;
      inversion[c] = 'x;
    end
    $readmemh(length_file, length);
    $readmemh(inversion_file, inversion);
    foreach (length[c]) begin
      if ($isunknown(length[c]) || length[c] == 0) begin
        $display("SCAN FAIL chain %0d has no length in %s", c, length_file);
        $fatal(1, "chain lengths unreadable");
      end
      if ($isunknown(inversion[c]) || inversion[c] > 1) begin
        $display("SCAN FAIL chain %0d has no inversion in %s", c, inversion_file);
        $fatal(1, "chain inversions unreadable");
      end
      if (int'(length[c]) > longest)
        longest = int'(length[c]);
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // A pseudo-random bit stream goes into each chain. The bit driven before
  // edge n must come out after edge n + length - 1, at the chain's own
  // length, and inverted where the chain inverts.
  logic [CHAINS-1:0] sent [$];
  logic [31:0]       lfsr [CHAINS];
  int                errors  = 0;
  int                checked [CHAINS];
  int                wrong   [CHAINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("SCAN FAIL %s", message);
  endfunction

  initial begin
    int cycles;
    #1;
    foreach (lfsr[c]) begin
      lfsr[c]    = 32'hACE1_0000 + 32'(c * 7919 + 1);
      checked[c] = 0;
      wrong[c]   = 0;
    end
    cycles = longest + EXTRA_BITS;

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= int'(length[c])) begin
          logic expected;
          expected = sent[n - int'(length[c])][c] ^ inversion[c][0];
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            fail($sformatf("chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                           c, n - int'(length[c]), scan_out[c], length[c], expected));
          end
          checked[c]++;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]    = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
      sent.push_back(scan_in);
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] < EXTRA_BITS)
        fail($sformatf("chain %0d: only %0d bits checked", c, checked[c]));
      else
        $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", c, length[c],
                 inversion[c][0] ? "inverting" : "not inverting", checked[c], wrong[c]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
