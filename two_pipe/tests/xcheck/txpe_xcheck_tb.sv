// =============================================================================
// txpe_xcheck_tb.sv : four-state reset check of the outputs
// =============================================================================

`timescale 1ns / 1ps

module txpe_xcheck_tb;

  localparam real CLK_HIGH_NS = 0.444;
  localparam real CLK_LOW_NS  = 0.445;
  localparam real FAB_HALF_NS = 1.0;

  localparam int RESET_CYCLES = 8;
  localparam int BEATS_IN     = 64;
  localparam int BEATS_OUT    = 48;
  localparam int ERROR_LIMIT  = 20;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         fab_clk       = 1'b0;
  logic         fab_rst_n     = 1'b0;

  logic         blk_in_valid  = 1'b0;
  logic         blk_in_ready;
  logic         blk_in_first  = 1'b0;
  logic         blk_in_pol    = 1'b0;
  logic [127:0] blk_in_data   = 'x;

  logic         smp_out_valid;
  logic [127:0] smp_out_data;

  logic         fab_rpt_valid = 1'b0;
  logic         fab_rpt_ready;
  logic [31:0]  fab_rpt_data  = 'x;

  logic         fab_hsel      = 1'b0;
  logic [11:0]  fab_haddr     = 'x;
  logic [1:0]   fab_htrans    = 2'b00;
  logic         fab_hwrite    = 1'bx;
  logic [2:0]   fab_hsize     = 'x;
  logic [2:0]   fab_hburst    = 'x;
  logic [3:0]   fab_hprot     = 'x;
  logic [31:0]  fab_hwdata    = 'x;
  logic         fab_hready;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic [31:0]  fab_hrdata;
  logic         fab_irq;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = 'x;
  logic [15:0]  scan_out;

  txpe dut (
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
    .fab_rpt_valid (fab_rpt_valid),
    .fab_rpt_ready (fab_rpt_ready),
    .fab_rpt_data  (fab_rpt_data),
    .fab_hsel      (fab_hsel),
    .fab_haddr     (fab_haddr),
    .fab_htrans    (fab_htrans),
    .fab_hwrite    (fab_hwrite),
    .fab_hsize     (fab_hsize),
    .fab_hburst    (fab_hburst),
    .fab_hprot     (fab_hprot),
    .fab_hwdata    (fab_hwdata),
    .fab_hready    (fab_hready),
    .fab_hreadyout (fab_hreadyout),
    .fab_hresp     (fab_hresp),
    .fab_hrdata    (fab_hrdata),
    .fab_irq       (fab_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // From power-up through the first reset and its reads, fab_hready is the
  // slave's own fab_hreadyout, as on a bus with no other HREADY source. A
  // default slave's 1 takes over after that.
  bit loop_bus = 1'b1;

  assign fab_hready = loop_bus ? fab_hreadyout : 1'b1;

  always #(CLK_LOW_NS) begin
    clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  initial begin
    #0.37;
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int  errors     = 0;
  bit  checking   = 1'b0;
  int  beats_out  = 0;
  int  reads_done = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("XCHECK FAIL %s at %0.3f ns", message, $realtime);
  endfunction

  // A reset is asserted in a domain just after the second edge of its clock
  // after the port falls, and released just after the second edge after the
  // port rises. Each pair of flops below holds the port at those two edges.
  logic [1:0] core_seen = 2'b00;
  logic [1:0] fab_seen  = 2'b00;
  logic [1:0] core_seen_fab = 2'b00;

  always @(posedge clk) begin
    core_seen <= {core_seen[0], rst_n};
  end

  always @(posedge fab_clk) begin
    fab_seen <= {fab_seen[0], fab_rst_n};
    core_seen_fab <= {core_seen_fab[0], rst_n};
  end

  always @(negedge clk) begin : core_outputs
    if (checking) begin
      if ($isunknown(blk_in_ready))
        fail("blk_in_ready is unknown");
      if ($isunknown(smp_out_valid))
        fail("smp_out_valid is unknown");
      if (smp_out_valid === 1'b1) begin
        beats_out++;
        if ($isunknown(smp_out_data))
          fail($sformatf("smp_out_data is %h in a valid beat", smp_out_data));
      end
      if (!core_seen[1] && blk_in_ready !== 1'b0)
        fail("blk_in_ready is not 0 while the core reset is asserted");
    end
  end

  always @(negedge fab_clk) begin : fabric_outputs
    if (checking) begin
      if ($isunknown(fab_rpt_ready))
        fail("fab_rpt_ready is unknown");
      if ($isunknown(fab_hreadyout))
        fail("fab_hreadyout is unknown");
      if ($isunknown(fab_hresp))
        fail("fab_hresp is unknown");
      if ($isunknown(fab_irq))
        fail("fab_irq is unknown");
      if ((!core_seen_fab[1] || !fab_seen[1]) && fab_rpt_ready !== 1'b0)
        fail("fab_rpt_ready is not 0 while a reset is asserted in the fabric domain");
      if (!fab_seen[1] && (fab_hreadyout !== 1'b0 || fab_hresp !== 1'b0))
        fail("fab_hreadyout or fab_hresp is not 0 while the fabric reset is asserted");
      if (loop_bus && fab_seen[1] && (fab_hreadyout !== 1'b1 || fab_hresp !== 1'b0))
        fail($sformatf("fab_hreadyout %b and fab_hresp %b after the power-up reset on the loop bus, expected 1 and 0",
                       fab_hreadyout, fab_hresp));
    end
  end

  // The ready outputs change only at an edge of their clock, never with the
  // port itself. An output whose clock has an edge within the 1 ps window is
  // not compared.
  realtime clk_edge = -1.0;
  realtime fab_edge = -1.0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge fab_clk) fab_edge = $realtime;

  task automatic ready_held(input logic core_ready, input logic report_ready, input logic bus_ready,
                            input string which);
    realtime start;
    start = $realtime;
    #0.001;
    if (clk_edge < start && blk_in_ready !== core_ready)
      fail($sformatf("blk_in_ready changed with the %s reset port", which));
    if (fab_edge < start && (fab_rpt_ready !== report_ready || fab_hreadyout !== bus_ready))
      fail($sformatf("a fabric ready output changed with the %s reset port", which));
  endtask

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  // One address phase a cycle, from 0x000 to 0x014. Read data is taken in
  // the middle of each data phase.
  task automatic read_registers();
    for (int address = 0; address <= 12'h018; address += 4) begin
      @(negedge fab_clk);
      if (address != 0) begin
        reads_done++;
        if ($isunknown(fab_hrdata))
          fail($sformatf("fab_hrdata is %h in the data phase of a read of 0x%03h", fab_hrdata, address - 4));
        if (fab_hreadyout !== 1'b1 || fab_hresp !== 1'b0)
          fail($sformatf("read of 0x%03h is not a zero-wait OKAY", address - 4));
      end
      if (address <= 12'h014) begin
        fab_hsel   = 1'b1;
        fab_htrans = 2'b10;
        fab_haddr  = 12'(address);
        fab_hwrite = 1'b0;
        fab_hsize  = 3'd2;
      end else begin
        fab_hsel   = 1'b0;
        fab_htrans = 2'b00;
        fab_haddr  = 'x;
        fab_hwrite = 1'bx;
        fab_hsize  = 'x;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Each port is held low for RESET_CYCLES cycles of fab_clk or more.
  task automatic core_reset();
    logic core_ready;
    logic report_ready;
    logic bus_ready;
    @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    {core_ready, report_ready, bus_ready} = {blk_in_ready, fab_rpt_ready, fab_hreadyout};
    rst_n = 1'b0;
    ready_held(core_ready, report_ready, bus_ready, "core");
    #(2.0 * FAB_HALF_NS * RESET_CYCLES);
    @(posedge clk);
    #(CLK_HIGH_NS / 2.0);
    {core_ready, report_ready, bus_ready} = {blk_in_ready, fab_rpt_ready, fab_hreadyout};
    rst_n = 1'b1;
    ready_held(core_ready, report_ready, bus_ready, "core");
  endtask

  task automatic fabric_reset();
    logic core_ready;
    logic report_ready;
    logic bus_ready;
    @(posedge fab_clk);
    #(FAB_HALF_NS / 2.0);
    {core_ready, report_ready, bus_ready} = {blk_in_ready, fab_rpt_ready, fab_hreadyout};
    fab_rst_n = 1'b0;
    ready_held(core_ready, report_ready, bus_ready, "fabric");
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(FAB_HALF_NS / 2.0);
    {core_ready, report_ready, bus_ready} = {blk_in_ready, fab_rpt_ready, fab_hreadyout};
    fab_rst_n = 1'b1;
    ready_held(core_ready, report_ready, bus_ready, "fabric");
  endtask

  // ---------------------------------------------------------------------------
  // Blocks
  // ---------------------------------------------------------------------------
  // Beat j of block b holds a ramp, so every sample is known and nonzero.
  // Pair beat j is X beat j/2 for even j and Y beat (j - 1)/2 for odd j, one
  // every two cycles. A beat offered while blk_in_ready is 1 is taken at the
  // coming edge.
  task automatic send_pair(int block);
    int beat = 0;
    while (beat < 2 * BEATS_IN) begin
      @(negedge clk);
      blk_in_valid = 1'b1;
      blk_in_first = (beat < 2);
      blk_in_pol   = beat[0];
      for (int lane = 0; lane < 4; lane++)
        blk_in_data[32 * lane +: 32] = {16'(-((block + beat[0]) * 64 + beat / 2)), 16'(4 * (beat / 2) + lane + block + beat[0])};
      if (blk_in_ready === 1'b1)
        beat++;
    end
    @(negedge clk);
    blk_in_valid = 1'b0;
    blk_in_first = 1'b0;
    blk_in_data  = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    // Both resets from the first instant, every register unknown. The units'
    // assertions stay off until the synchronizers assert the resets, because
    // rst itself is unknown at the first two edges.
    $assertoff;
    repeat (4) @(posedge clk);
    repeat (4) @(posedge fab_clk);
    $asserton;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    fork
      #(CLK_HIGH_NS / 2.0) rst_n = 1'b1;
      #(FAB_HALF_NS / 2.0) fab_rst_n = 1'b1;
    join

    // idle, every clock gate shut
    repeat (200) @(posedge clk);
    read_registers();
    loop_bus = 1'b0;

    // core reset alone, then fabric reset alone
    core_reset();
    repeat (200) @(posedge clk);
    read_registers();
    fabric_reset();
    repeat (100) @(posedge fab_clk);
    read_registers();

    // one X and Y pair with the default set
    send_pair(0);
    repeat (1400) @(posedge clk);
    read_registers();

    if (beats_out != 2 * BEATS_OUT)
      fail($sformatf("%0d output beats, expected %0d", beats_out, 2 * BEATS_OUT));
    if (reads_done != 4 * 6)
      fail($sformatf("%0d read data phases, expected %0d", reads_done, 4 * 6));
    $display("%0d output beats and %0d read data phases checked", beats_out, reads_done);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL watchdog at 20 us");
    $fatal(1, "watchdog");
  end

endmodule
