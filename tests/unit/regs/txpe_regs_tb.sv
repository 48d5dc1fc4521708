// =============================================================================
// txpe_regs_tb.sv : register slave transfers around a fabric reset
// =============================================================================

`timescale 1ps / 1ps

module txpe_regs_tb;

  localparam int FABRIC_PERIOD = 2000;
  localparam int SKEW          = 100;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] LAMBDA_ADDRESS     = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;

  localparam logic [31:0] ID_VALUE     = 32'h5458_5045;
  localparam logic [31:0] LAMBDA_RESET = 32'h0010_0000;

  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst = 1'b1;
  int   errors = 0;
  int   cases = 0;

  always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 40) begin
        $display("ERROR at %0t ps: %s", $time, what);
      end
    end
  endfunction

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        fab_rst;
  logic        fab_rst_n_sync;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        cfg_request;
  logic [30:0] cfg_lambda;
  logic [7:0]  cfg_band_edge;
  logic        word_zero_allow;

  txpe_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (1'b0),
    .rst       (fab_rst),
    .rst_n_out (fab_rst_n_sync)
  );

  // The core side acknowledges every request at once.
  txpe_regs u_regs (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .link_rst        (fab_rst),
    .core_rst        (core_rst),
    .test_enable     (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .cfg_request     (cfg_request),
    .cfg_lambda      (cfg_lambda),
    .cfg_band_edge   (cfg_band_edge),
    .cfg_acknowledge (cfg_request),
    .status_toggle   (3'd0),
    .status_level    (3'b100),
    .word_zero       (1'b1),
    .word_zero_allow (word_zero_allow)
  );

  // ===========================================================================
  // Bus
  // ===========================================================================
  // The interconnect gives hready from this slave while it owns the data
  // phase and 1 otherwise, as a default slave would. An address phase can
  // then be taken while the slave is in reset.
  typedef struct {
    int          present;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t queue [$];
  transfer_t data_transfer;
  bit        data_open = 0;

  assign hready = data_open ? hreadyout : 1'b1;

  // ===========================================================================
  // Reset case
  // ===========================================================================
  // Cycle 1 is the cycle in which the port falls, just after an edge, so the
  // reset is asserted at the end of cycle 2. The port rises just after the
  // edge that ends cycle hold, the reset is released at the end of cycle
  // hold + 2, and cycle hold + 3 is the first cycle after the reset ends.
  // Expected per cycle: 0 and OKAY in reset, a two-cycle ERROR after it when
  // a data phase is held, read data only in the data phase of an OKAY read.
  // With both set, the core reset is asserted in the same cycles as the
  // fabric reset, as a reset of both domains gives it.
  logic [31:0] lambda_seen [$];

  task automatic reset_case(input string name, input int hold, input bit held, input int read_cycle,
                            input logic [31:0] read_value, input bit both = 1'b0);
    int          last;
    bit          taken;
    bit          ended;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    logic        expect_ready;
    logic        expect_resp;
    logic [31:0] expect_rdata;
    cases++;
    last = hold + 8;
    lambda_seen.delete();
    for (int cycle = 1; cycle <= last; cycle++) begin
      // drive just after the edge that starts the cycle
      if (cycle == 1) begin
        fab_rst_n = 1'b0;
      end
      if (cycle == hold + 1) begin
        fab_rst_n = 1'b1;
      end
      if (both) begin
        core_rst = cycle >= 3 && cycle <= hold + 2;
      end
      if (queue.size() > 0 && queue[0].present <= cycle) begin
        hsel = 1'b1;
        htrans = 2'd2;
        haddr = queue[0].address;
        hwrite = queue[0].write;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'd0;
        hwrite = 1'b0;
        haddr = 12'hFFC;
      end
      hwdata = (data_open && data_transfer.write) ? data_transfer.data : 32'hDEAD_BEEF;

      @(negedge fab_clk);
      ready = hreadyout;
      resp = hresp;
      rdata = hrdata;
      lambda_seen.push_back({1'b0, u_regs.lambda});

      if (cycle <= 2) begin
        {expect_ready, expect_resp} = 2'b10;
      end else if (cycle <= hold + 2) begin
        {expect_ready, expect_resp} = 2'b00;
      end else if (held && cycle == hold + 3) begin
        {expect_ready, expect_resp} = 2'b01;
      end else if (held && cycle == hold + 4) begin
        {expect_ready, expect_resp} = 2'b11;
      end else begin
        {expect_ready, expect_resp} = 2'b10;
      end
      expect_rdata = (cycle == read_cycle) ? read_value : 32'd0;
      check(ready === expect_ready && resp === expect_resp,
            $sformatf("%s, cycle %0d: hreadyout %b hresp %b, expected %b %b", name, cycle, ready, resp,
                      expect_ready, expect_resp));
      check(rdata === expect_rdata,
            $sformatf("%s, cycle %0d: hrdata %h, expected %h", name, cycle, rdata, expect_rdata));
      check((cycle >= 3 && cycle <= hold + 2) == (fab_rst === 1'b1),
            $sformatf("%s, cycle %0d: synchronized reset %b", name, cycle, fab_rst));

      // The bus moves on after the edge that ends the cycle, so that hready
      // does not change while the slave samples it.
      taken = hsel && htrans[1] && hready;
      ended = hready;
      @(posedge fab_clk);
      #SKEW;
      if (ended) begin
        data_open = 0;
      end
      if (taken) begin
        data_transfer = queue.pop_front();
        data_open = 1;
      end
    end
    check(queue.size() == 0 && !data_open, $sformatf("%s: transfers left on the bus", name));
    bus_idle();
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
    haddr = 12'hFFC;
  endtask

  task automatic fab_edge();
    @(posedge fab_clk);
    #SKEW;
  endtask

  function automatic transfer_t transfer(input int present, input logic write, input logic [11:0] address,
                                         input logic [31:0] data = 32'd0);
    transfer_t t;
    t.present = present;
    t.write = write;
    t.address = address;
    t.data = data;
    return t;
  endfunction

  // Out-of-reset transfers with no wait state and OKAY
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    fab_edge();
    bus_idle();
    hwdata = data;
    @(negedge fab_clk);
    check(hreadyout === 1'b1 && hresp === 1'b0, "write data phase not zero-wait OKAY");
    fab_edge();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    fab_edge();
    bus_idle();
    @(negedge fab_clk);
    check(hreadyout === 1'b1 && hresp === 1'b0, $sformatf("%s: read data phase not zero-wait OKAY", what));
    check(hrdata === value, $sformatf("%s: read %h, expected %h", what, hrdata, value));
    fab_edge();
  endtask

  function automatic bit lambda_held(input logic [31:0] value);
    foreach (lambda_seen[i]) begin
      if (lambda_seen[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    bus_idle();
    repeat (4) fab_edge();
    core_rst = 1'b0;
    repeat (6) fab_edge();
    fab_rst_n = 1'b1;
    @(posedge fab_rst_n_sync);
    #SKEW;

    // ---------------------------------------------------------------------------
    // Normal access
    // ---------------------------------------------------------------------------
    expect_read(ID_ADDRESS, ID_VALUE, "ID in the first cycle after reset");
    ahb_write(LAMBDA_ADDRESS, 32'h0000_1234);
    expect_read(LAMBDA_ADDRESS, 32'h0000_1234, "LAMBDA after its write");

    // ---------------------------------------------------------------------------
    // Row 1: data phase ends at or before the edge that asserts the reset
    // ---------------------------------------------------------------------------
    queue.push_back(transfer(1, 1'b1, LAMBDA_ADDRESS, 32'h0000_0AAA));
    reset_case("write ending at the asserting edge", 8, 0, 0, 0);
    check(lambda_seen[2] == 32'h0000_0AAA, "write ending at the asserting edge did not take effect");
    check(lambda_seen[3] == LAMBDA_RESET, "reset value did not return after the write");
    expect_read(LAMBDA_ADDRESS, LAMBDA_RESET, "LAMBDA after a reset behind its write");

    ahb_write(LAMBDA_ADDRESS, 32'h0000_0BBB);
    queue.push_back(transfer(1, 1'b0, LAMBDA_ADDRESS));
    reset_case("read ending at the asserting edge", 8, 0, 2, 32'h0000_0BBB);

    // ---------------------------------------------------------------------------
    // Row 2: data phase open after that edge
    // ---------------------------------------------------------------------------
    queue.push_back(transfer(2, 1'b1, LAMBDA_ADDRESS, 32'h0000_0CCC));
    reset_case("write taken at the asserting edge", 8, 1, 0, 0);
    check(!lambda_held(32'h0000_0CCC), "write held by the reset took effect");
    expect_read(LAMBDA_ADDRESS, LAMBDA_RESET, "LAMBDA after a held write");

    ahb_write(LAMBDA_ADDRESS, 32'h0000_0DDD);
    queue.push_back(transfer(2, 1'b0, LAMBDA_ADDRESS));
    reset_case("read taken at the asserting edge", 10, 1, 0, 0);

    // A reset of both domains clears the held data phase, which then ends
    // with OKAY in the first cycle after the reset, writes nothing and reads 0.
    queue.push_back(transfer(2, 1'b1, LAMBDA_ADDRESS, 32'h0000_0C0C));
    reset_case("write held by a reset of both domains", 8, 0, 0, 0, 1'b1);
    check(!lambda_held(32'h0000_0C0C), "write held by a reset of both domains took effect");
    expect_read(LAMBDA_ADDRESS, LAMBDA_RESET, "LAMBDA after a write held by a reset of both domains");

    ahb_write(LAMBDA_ADDRESS, 32'h0000_0D0D);
    queue.push_back(transfer(2, 1'b0, LAMBDA_ADDRESS));
    reset_case("read held by a reset of both domains", 10, 0, 0, 0, 1'b1);

    queue.push_back(transfer(6, 1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0005));
    reset_case("write taken in a reset of both domains", 8, 0, 0, 0, 1'b1);
    check(u_regs.irq_enable == 3'd0, "write taken in a reset of both domains took effect");

    // ---------------------------------------------------------------------------
    // Row 3: address phase taken while the reset is asserted
    // ---------------------------------------------------------------------------
    queue.push_back(transfer(3, 1'b1, LAMBDA_ADDRESS, 32'h0000_0EEE));
    reset_case("write taken at the first reset edge", 8, 1, 0, 0);
    check(!lambda_held(32'h0000_0EEE), "write taken in reset took effect");

    queue.push_back(transfer(6, 1'b0, ID_ADDRESS));
    reset_case("read taken in mid-reset", 10, 1, 0, 0);

    queue.push_back(transfer(10, 1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0007));
    reset_case("write taken at the releasing edge", 8, 1, 0, 0);
    check(u_regs.irq_enable == 3'd0, "write taken at the releasing edge took effect");
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after a write taken at the releasing edge");

    // ---------------------------------------------------------------------------
    // Row 4: address phase taken in the first cycle after the reset ends
    // ---------------------------------------------------------------------------
    reset_case("no transfer", 8, 0, 0, 0);

    queue.push_back(transfer(11, 1'b1, LAMBDA_ADDRESS, 32'h0000_0123));
    queue.push_back(transfer(12, 1'b0, LAMBDA_ADDRESS));
    reset_case("write and read after the reset", 8, 0, 13, 32'h0000_0123);

    queue.push_back(transfer(2, 1'b1, LAMBDA_ADDRESS, 32'h0000_0CCC));
    queue.push_back(transfer(11, 1'b0, LAMBDA_ADDRESS));
    reset_case("read behind an ERROR", 8, 1, 13, LAMBDA_RESET);

    queue.push_back(transfer(2, 1'b0, ID_ADDRESS));
    queue.push_back(transfer(11, 1'b1, LAMBDA_ADDRESS, 32'h0000_0456));
    queue.push_back(transfer(13, 1'b0, LAMBDA_ADDRESS));
    reset_case("write and read behind an ERROR", 8, 1, 14, 32'h0000_0456);

    // ---------------------------------------------------------------------------
    // End
    // ---------------------------------------------------------------------------
    repeat (4) fab_edge();
    expect_read(LAMBDA_ADDRESS, 32'h0000_0456, "LAMBDA at the end");
    check(cfg_lambda == 31'h0000_0456, "configuration not sent after the last write");
    $display("reset cases %0d", cases);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd10_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
