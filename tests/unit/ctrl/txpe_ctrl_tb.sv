// =============================================================================
// txpe_ctrl_tb.sv : unit test of registers, report FIFO and set control
// =============================================================================

`timescale 1ps / 1ps

module txpe_ctrl_tb;

  localparam int CORE_PERIOD   = 889;
  localparam int FABRIC_PERIOD = 2000;
  localparam int SKEW          = 100;
  localparam int RESET_CYCLES  = 8;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] LAMBDA_ADDRESS     = 12'h004;
  localparam logic [11:0] BAND_EDGE_ADDRESS  = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;

  localparam logic [30:0] LAMBDA_RESET    = 31'h0010_0000;
  localparam logic [7:0]  BAND_EDGE_RESET = 8'd128;

  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  int   errors = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(317);
    forever #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
  end

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR at %0t ps: %s", $time, what);
      end
    end
  endfunction

  // ===========================================================================
  // Design under test: resets as in the top, registers, FIFO and control
  // ===========================================================================
  logic rst;
  logic rst_n_sync;
  logic fab_rst;
  logic fab_rst_n_sync;
  logic core_rst_fab;
  logic core_rst_n_fab;
  logic fab_rst_core;
  logic link_rst_core;
  logic link_rst_fab;

  txpe_reset_sync u_rst_sync (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst(rst), .rst_n_out(rst_n_sync));
  txpe_reset_sync u_fab_rst_sync (
    .clk(fab_clk), .rst_n(fab_rst_n), .test_mode(1'b0), .rst(fab_rst), .rst_n_out(fab_rst_n_sync));
  txpe_reset_sync u_rst_sync_fab (
    .clk(fab_clk), .rst_n(rst_n), .test_mode(1'b0), .rst(core_rst_fab), .rst_n_out(core_rst_n_fab));
  txpe_reset_sync u_fab_rst_sync_core (
    .clk(clk), .rst_n(fab_rst_n), .test_mode(1'b0), .rst(fab_rst_core), .rst_n_out());

  assign link_rst_core = rst | fab_rst_core;
  assign link_rst_fab = fab_rst | core_rst_fab;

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

  assign hready = hreadyout;

  logic        fab_rpt_valid = 1'b0;
  logic        fab_rpt_ready;
  logic [31:0] fab_rpt_data = '0;
  logic        word_zero;
  logic        word_zero_allow;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic        fifo_start;
  logic [31:0] fifo_data;

  logic        cfg_request;
  logic        cfg_acknowledge;
  logic [30:0] cfg_lambda_held;
  logic [7:0]  cfg_band_edge_held;
  logic [30:0] cfg_lambda;
  logic [7:0]  cfg_band_edge;
  logic [2:0]  status_toggle;

  logic        block_start = 1'b0;
  logic        block_pol = 1'b0;
  logic [1:0]  block_coef_sel;
  logic        set_done = 1'b0;
  logic        engine_idle = 1'b1;
  logic        shadow_bank;
  logic        set_ready;
  logic        mirror_done = 1'b0;
  logic [1:0]  mirror_done_sel = 2'd0;
  logic        set_active;
  logic        swap_pending;
  logic        set_armed;
  logic        framing_error = 1'b0;
  logic        late_block = 1'b0;

  txpe_regs u_regs (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .link_rst        (link_rst_fab),
    .core_rst        (core_rst_fab),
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
    .cfg_lambda      (cfg_lambda_held),
    .cfg_band_edge   (cfg_band_edge_held),
    .cfg_acknowledge (cfg_acknowledge),
    .status_toggle   (status_toggle),
    .status_level    ({set_ready, swap_pending, set_active}),
    .word_zero       (word_zero),
    .word_zero_allow (word_zero_allow)
  );

  txpe_regs_core u_regs_core (
    .clk                (clk),
    .rst                (rst),
    .link_rst           (link_rst_core),
    .cfg_request        (cfg_request),
    .cfg_lambda_held    (cfg_lambda_held),
    .cfg_band_edge_held (cfg_band_edge_held),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_lambda         (cfg_lambda),
    .cfg_band_edge      (cfg_band_edge),
    .framing_error      (framing_error),
    .late_block         (late_block),
    .set_armed          (set_armed),
    .status_toggle      (status_toggle)
  );

  txpe_rpt_fifo u_rpt_fifo (
    .fab_clk         (fab_clk),
    .fab_rst         (link_rst_fab),
    .fab_run         (fab_rst_n_sync & core_rst_n_fab),
    .fab_rpt_valid   (fab_rpt_valid),
    .fab_rpt_ready   (fab_rpt_ready),
    .fab_rpt_data    (fab_rpt_data),
    .word_zero       (word_zero),
    .word_zero_allow (word_zero_allow),
    .clk             (clk),
    .rst             (link_rst_core),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_start      (fifo_start),
    .fifo_data       (fifo_data)
  );

  txpe_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .block_start     (block_start),
    .block_pol       (block_pol),
    .block_coef_sel  (block_coef_sel),
    .set_done        (set_done),
    .engine_idle     (engine_idle),
    .shadow_bank     (shadow_bank),
    .set_ready       (set_ready),
    .mirror_done     (mirror_done),
    .mirror_done_sel (mirror_done_sel),
    .set_active      (set_active),
    .swap_pending    (swap_pending),
    .set_armed       (set_armed)
  );

  // ===========================================================================
  // AHB-Lite master and register model
  // ===========================================================================
  logic [30:0] model_lambda = LAMBDA_RESET;
  logic [7:0]  model_band_edge = BAND_EDGE_RESET;
  logic [2:0]  model_irq_enable = 3'd0;
  logic        phase_write = 1'b0;
  logic [11:0] phase_address = '0;
  logic [2:0]  phase_size = '0;

  // Address phase seen by the slave, applied to the model in its data phase.
  always @(posedge fab_clk) begin
    phase_write <= hsel & htrans[1] & hready & hwrite & !fab_rst;
    phase_address <= haddr;
    phase_size <= hsize;
  end

  task automatic fab_edge();
    @(posedge fab_clk);
    #SKEW;
  endtask

  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'd0;
    hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    address_phase(address, 1'b1, size);
    fab_edge();
    bus_idle();
    hwdata = data;
    fab_edge();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    address_phase(address, 1'b0, 3'd2);
    fab_edge();
    bus_idle();
    @(negedge fab_clk);
    data = hrdata;
    check(hreadyout == 1'b1 && hresp == 1'b0, "wait state or error response");
    fab_edge();
  endtask

  // a write and a read of the same register in consecutive address phases
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    address_phase(address, 1'b1, 3'd2);
    fab_edge();
    address_phase(address, 1'b0, 3'd2);
    hwdata = data;
    fab_edge();
    bus_idle();
    @(negedge fab_clk);
    value = hrdata;
    fab_edge();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data == value, $sformatf("%s: read %h, expected %h", what, data, value));
  endtask

  // ===========================================================================
  // Report sender, fabric side
  // ===========================================================================
  bit          sender_on = 0;
  int          sender_set = 0;
  int          sender_index = 0;
  logic [31:0] sent_words [$];
  logic [30:0] set_lambda [int];
  logic [7:0]  set_band_edge [int];
  int          sets_sent = 0;
  int          gray_errors = 0;
  logic [4:0]  last_write_gray = '0;

  function automatic logic [31:0] report_word(input int set, input int index);
    return {12'(set), 10'(index), 10'($urandom)};
  endfunction

  bit          sender_took = 0;
  bit          sender_hold = 0;
  int          fifo_fills = 0;

  always @(posedge fab_clk) begin
    #SKEW;
    if (sender_took) begin
      fab_rpt_valid = 1'b0;
      sender_took = 0;
    end
    if (sender_on && !fab_rpt_valid && !(sender_hold && sender_index == 0) && $urandom_range(0, 7) != 0) begin
      fab_rpt_valid = 1'b1;
      fab_rpt_data = report_word(sender_set, sender_index);
    end
  end

  // Takes, resets and register writes, in that order, in the middle of the cycle.
  always @(negedge fab_clk) begin
    if (link_rst_fab) begin
      check(fab_rpt_ready == 1'b0, "report ready in reset");
      if (sender_index != 0) begin
        sender_set++;
      end
      sender_index = 0;
      sent_words.delete();
      fab_rpt_valid = 1'b0;
    end else if (fab_rpt_valid && fab_rpt_ready) begin
      check(word_zero == (sender_index == 0), $sformatf("word count %0d, sender at %0d", u_rpt_fifo.word_count, sender_index));
      if (sender_index == 0) begin
        check(!swap_pending && engine_idle, "word 0 taken before the previous set took effect");
        set_lambda[sender_set] = model_lambda;
        set_band_edge[sender_set] = model_band_edge;
      end
      sent_words.push_back(fab_rpt_data);
      sender_index++;
      if (sender_index == 516) begin
        sender_index = 0;
        sender_set++;
        sets_sent++;
      end
      sender_took = 1;
    end

    if (fab_rst) begin
      model_lambda = LAMBDA_RESET;
      model_band_edge = BAND_EDGE_RESET;
      model_irq_enable = 3'd0;
    end else if (phase_write && phase_size == 3'd2) begin
      case (phase_address)
        LAMBDA_ADDRESS: model_lambda = (hwdata[30:0] == 0) ? 31'd1 : hwdata[30:0];
        BAND_EDGE_ADDRESS: model_band_edge = (hwdata[7:0] > 128) ? 8'd128 : hwdata[7:0];
        IRQ_ENABLE_ADDRESS: model_irq_enable = hwdata[2:0];
        default: ;
      endcase
    end

    if (!link_rst_fab && $countones(u_rpt_fifo.write_gray ^ last_write_gray) > 1) begin
      gray_errors++;
    end
    if (!link_rst_fab && u_rpt_fifo.full) begin
      fifo_fills++;
    end
    last_write_gray = u_rpt_fifo.write_gray;
  end

  // ===========================================================================
  // Coefficient engine, block traffic and bank use, core side
  // ===========================================================================
  bit          engine_busy = 0;
  int          engine_set = -1;
  int          engine_index = 0;
  int          engine_delay = 0;
  logic        engine_bank = 1'b0;
  int          sets_done = 0;
  int          sets_latched = 0;
  logic [4:0]  last_read_gray = '0;
  int          stall = 0;
  int          start_wait = 0;

  bit          blocks_on = 0;
  int          core_cycle = 0;
  int          next_block = 0;
  logic        next_pol = 1'b0;
  int          done_due [$];
  logic [1:0]  done_sel [$];
  int          in_use [2];
  bit          armed_model = 0;
  logic        armed_bank_model = 1'b0;
  bit          active_model = 0;
  logic        active_bank_model = 1'b0;
  logic [1:0]  pair_sel = 2'd0;
  int          swaps = 0;
  int          blocks = 0;
  int          check_sel_at = -1;

  // The mirror reports a block done this many cycles after its start.
  localparam int MIRROR_DONE = 561;

  bit          popped = 0;
  bit          more_waiting = 0;

  task automatic engine_step();
    // a word behind the one taken follows in the next cycle
    if (popped && more_waiting && !link_rst_core) begin
      check(fifo_valid, "FIFO left a gap behind a word");
    end
    set_done = 1'b0;
    fifo_ready = 1'b0;
    if (link_rst_core) begin
      engine_busy = 0;
      engine_delay = 0;
      engine_idle = 1'b1;
    end else if (engine_delay > 0) begin
      engine_delay--;
      if (engine_delay == 0) begin
        set_done = 1'b1;
        engine_idle = 1'b1;
        sets_done++;
      end
    end else if (stall > 0) begin
      stall--;
    end else if ($urandom_range(0, 299) == 0) begin
      stall = $urandom_range(50, 150);
    end else if (fifo_valid) begin
      // a start word waits for set_ready, and then a while longer
      if (fifo_start && (!set_ready || start_wait > 0)) begin
        fifo_ready = 1'b0;
        if (set_ready) begin
          start_wait--;
        end
      end else begin
        fifo_ready = $urandom_range(0, 3) != 0;
      end
      if (fifo_ready) begin
        logic [31:0] expected;
        check(sent_words.size() > 0, "FIFO word that was never sent");
        expected = sent_words.pop_front();
        check(fifo_data == expected, $sformatf("FIFO word %h, expected %h", fifo_data, expected));
        check(fifo_start == (fifo_data[19:10] == 10'd0), "start bit");
        if (fifo_start) begin
          engine_busy = 1;
          engine_idle = 1'b0;
          engine_set = int'(fifo_data[31:20]);
          engine_index = 0;
          engine_bank = shadow_bank;
          start_wait = $urandom_range(0, 40);
          check(cfg_lambda == set_lambda[engine_set], $sformatf("set %0d took lambda %h, expected %h", engine_set, cfg_lambda, set_lambda[engine_set]));
          check(cfg_band_edge == set_band_edge[engine_set], $sformatf("set %0d took band edge %0d, expected %0d", engine_set, cfg_band_edge, set_band_edge[engine_set]));
          sets_latched++;
        end else if (engine_busy) begin
          engine_index++;
          check(fifo_data[19:10] == 10'(engine_index), "word order within a set");
          if (engine_index == 515) begin
            engine_busy = 0;
            engine_delay = $urandom_range(1, 40);
          end
        end
      end
    end

    popped = fifo_valid && fifo_ready;
    more_waiting = !u_rpt_fifo.empty;

    if (!link_rst_core && $countones(u_rpt_fifo.read_gray ^ last_read_gray) > 1) begin
      gray_errors++;
    end
    last_read_gray = u_rpt_fifo.read_gray;
  endtask

  task automatic block_step();
    block_start = 1'b0;
    mirror_done = 1'b0;
    if (rst) begin
      armed_model = 0;
      active_model = 0;
      active_bank_model = 1'b0;
      done_due.delete();
      done_sel.delete();
      in_use[0] = 0;
      in_use[1] = 0;
      next_pol = 1'b0;
      check_sel_at = -1;
      return;
    end

    if (check_sel_at == core_cycle) begin
      check(block_coef_sel == pair_sel, $sformatf("coef_sel %b, expected %b", block_coef_sel, pair_sel));
      done_sel.push_back(block_coef_sel);
      if (block_coef_sel[1]) begin
        in_use[block_coef_sel[0]]++;
      end
    end

    if (done_due.size() > 0 && done_due[0] == core_cycle) begin
      void'(done_due.pop_front());
      mirror_done = 1'b1;
      mirror_done_sel = done_sel.pop_front();
      if (mirror_done_sel[1]) begin
        in_use[mirror_done_sel[0]]--;
      end
    end

    // A set armed in the cycle of an X block start waits for the next X block.
    if (blocks_on && core_cycle >= next_block) begin
      block_start = 1'b1;
      block_pol = next_pol;
      if (!next_pol && armed_model) begin
        armed_model = 0;
        active_model = 1;
        active_bank_model = armed_bank_model;
        swaps++;
      end
      if (!next_pol) begin
        pair_sel = {active_model, active_bank_model};
      end
      check_sel_at = core_cycle + 1;
      done_due.push_back(core_cycle + MIRROR_DONE);
      next_block = core_cycle + 256 + (($urandom_range(0, 4) == 0) ? $urandom_range(0, 100) : 0);
      next_pol = !next_pol;
      blocks++;
    end

    if (set_done) begin
      armed_model = 1;
      armed_bank_model = engine_bank;
    end

    // the bank being written is neither active nor read by a block in flight
    if (engine_busy || engine_delay > 0) begin
      check(in_use[engine_bank] == 0, "engine writes a bank that blocks still use");
      check(!(active_model && active_bank_model == engine_bank), "engine writes the active bank");
    end
  endtask

  always @(negedge clk) begin
    core_cycle++;
    engine_step();
    block_step();
  end

  // ===========================================================================
  // Core events
  // ===========================================================================
  task automatic core_pulse(input int which);
    @(negedge clk);
    if (which == 0) begin
      framing_error = 1'b1;
    end else begin
      late_block = 1'b1;
    end
    @(negedge clk);
    framing_error = 1'b0;
    late_block = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic wait_fabric(input int cycles);
    repeat (cycles) fab_edge();
  endtask

  // Either port falls between edges, and fab_rpt_ready is 0 from just after
  // the second fab_clk edge after the fall until the release.
  task automatic ready_falls(input string which);
    @(posedge fab_clk);
    #1;
    check(!link_rst_fab, $sformatf("%s reset asserted at the first fab_clk edge", which));
    @(posedge fab_clk);
    #1;
    check(link_rst_fab && fab_rpt_ready == 1'b0, $sformatf("report ready not 0 after the second fab_clk edge of a %s reset", which));
  endtask

  task automatic fabric_reset();
    @(negedge fab_clk);
    #(FABRIC_PERIOD / 8);
    fab_rst_n = 1'b0;
    ready_falls("fabric");
    wait_fabric(RESET_CYCLES);
    fab_rst_n = 1'b1;
    @(posedge fab_rst_n_sync);
    #SKEW;
  endtask

  task automatic core_reset();
    @(negedge clk);
    #(CORE_PERIOD / 8);
    rst_n = 1'b0;
    ready_falls("core");
    wait_fabric(RESET_CYCLES);
    rst_n = 1'b1;
    @(posedge core_rst_n_fab);
    #SKEW;
  endtask

  task automatic wait_sets(input int count);
    int target;
    target = sets_done + count;
    while (sets_done < target) begin
      fab_edge();
    end
  endtask

  // A LAMBDA write whose data phase is the cycle in which word 0 is taken,
  // with the engine slow to take the start word.
  task automatic write_at_word_zero(input logic [31:0] data);
    sender_hold = 1;
    while (!(sender_index == 0 && !fab_rpt_valid)) fab_edge();
    while (!fab_rpt_ready) fab_edge();
    start_wait = 60;
    address_phase(LAMBDA_ADDRESS, 1'b1, 3'd2);
    fab_edge();
    bus_idle();
    hwdata = data;
    fab_rpt_valid = 1'b1;
    fab_rpt_data = report_word(sender_set, 0);
    @(negedge fab_clk);
    check(fab_rpt_ready, "word 0 refused in the cycle of a LAMBDA write");
    fab_edge();
    sender_hold = 0;
    check(sender_index == 1, "word 0 not taken with the write");
  endtask

  // A LAMBDA write while word 0 waits, then word 0 at once, with the engine
  // quick to take the start word.
  task automatic write_before_word_zero(input logic [31:0] data);
    sender_hold = 1;
    while (!(sender_index == 0 && !fab_rpt_valid)) fab_edge();
    while (!fab_rpt_ready) fab_edge();
    start_wait = 0;
    ahb_write(LAMBDA_ADDRESS, data);
    sender_hold = 0;
  endtask

  logic [31:0] value;
  int          same_cycle_hits = 0;

  initial begin
    // both resets, released apart
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(20 * FABRIC_PERIOD);
    rst_n = 1'b1;
    #(3 * FABRIC_PERIOD);
    fab_rst_n = 1'b1;
    @(posedge fab_rst_n_sync);
    #SKEW;

    // ---------------------------------------------------------------------------
    // Access in the first cycle after reset, reset values
    // ---------------------------------------------------------------------------
    expect_read(LAMBDA_ADDRESS, {1'b0, LAMBDA_RESET}, "LAMBDA in the first cycle after reset");
    expect_read(ID_ADDRESS, 32'h5458_5045, "ID");
    expect_read(BAND_EDGE_ADDRESS, 32'h80, "BAND_EDGE reset");
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE reset");
    wait_fabric(10);
    expect_read(STATUS_ADDRESS, 32'h20, "STATUS after reset");
    check(cfg_lambda == LAMBDA_RESET && cfg_band_edge == BAND_EDGE_RESET, "core configuration after reset");

    // ---------------------------------------------------------------------------
    // Register access
    // ---------------------------------------------------------------------------
    ahb_write_read(LAMBDA_ADDRESS, 32'h8123_4567, value);
    check(value == 32'h0123_4567, "LAMBDA read directly after its write");
    ahb_write_read(LAMBDA_ADDRESS, 32'h8000_0000, value);
    check(value == 32'h1, "LAMBDA written as 0");
    ahb_write_read(BAND_EDGE_ADDRESS, 32'd200, value);
    check(value == 32'd128, "BAND_EDGE above 128");
    ahb_write_read(BAND_EDGE_ADDRESS, 32'h145, value);
    check(value == 32'h45, "BAND_EDGE bits 7 to 0");
    ahb_write(BAND_EDGE_ADDRESS, 32'h11, 3'd1);
    expect_read(BAND_EDGE_ADDRESS, 32'h45, "half-word write ignored");
    ahb_write(BAND_EDGE_ADDRESS, 32'h12, 3'd0);
    expect_read(BAND_EDGE_ADDRESS, 32'h45, "byte write ignored");
    ahb_write(ID_ADDRESS, 32'h0, 3'd2);
    expect_read(ID_ADDRESS, 32'h5458_5045, "ID is read-only");
    ahb_write(12'h014, 32'hFFFF_FFFF);
    expect_read(12'h014, 32'h0, "unmapped address");
    expect_read(12'h804, 32'h0, "unmapped alias");
    ahb_write_read(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, value);
    check(value == 32'h7, "IRQ_ENABLE");

    // configuration reaches the core
    wait_fabric(12);
    check(cfg_lambda == 31'h1 && cfg_band_edge == 8'h45, "configuration sent after writes");
    ahb_write(LAMBDA_ADDRESS, 32'h0000_4000);
    check(!fab_rpt_ready, "word 0 accepted while the configuration is pending");
    ahb_write(BAND_EDGE_ADDRESS, 32'd128);
    wait_fabric(12);
    check(cfg_lambda == 31'h4000 && cfg_band_edge == 8'd128, "configuration sent again");

    // ---------------------------------------------------------------------------
    // Status bits and interrupt
    // ---------------------------------------------------------------------------
    check(irq == 1'b0, "interrupt with no status");
    core_pulse(0);
    wait_fabric(5);
    expect_read(STATUS_ADDRESS, 32'h21, "FRAMING_ERROR set");
    check(irq == 1'b1, "interrupt for FRAMING_ERROR");
    core_pulse(1);
    wait_fabric(5);
    expect_read(STATUS_ADDRESS, 32'h23, "LATE_BLOCK set");
    ahb_write(STATUS_ADDRESS, 32'h1);
    expect_read(STATUS_ADDRESS, 32'h22, "FRAMING_ERROR cleared");
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h1);
    wait_fabric(2);
    check(irq == 1'b0, "interrupt masked");
    ahb_write(STATUS_ADDRESS, 32'h2);
    expect_read(STATUS_ADDRESS, 32'h20, "LATE_BLOCK cleared");

    // an event and its clearing write in one cycle leave the bit set
    for (int offset = 0; offset < 12; offset++) begin
      bit hit;
      hit = 0;
      fork
        core_pulse(0);
        begin
          wait_fabric(offset / 2);
          address_phase(STATUS_ADDRESS, 1'b1, 3'd2);
          fab_edge();
          bus_idle();
          hwdata = 32'h1;
          @(negedge fab_clk);
          hit = |(u_regs.toggle_sync ^ u_regs.toggle_seen);
          fab_edge();
        end
      join
      wait_fabric(6);
      ahb_read(STATUS_ADDRESS, value);
      if (hit) begin
        same_cycle_hits++;
        check(value[0] == 1'b1, "event in the cycle of its clearing write was lost");
      end
      ahb_write(STATUS_ADDRESS, 32'h7);
    end
    check(same_cycle_hits > 0, "no event met its clearing write");

    // ---------------------------------------------------------------------------
    // Report sets with blocks flowing and register writes in mid-set
    // ---------------------------------------------------------------------------
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h4);
    blocks_on = 1;
    sender_on = 1;
    wait_sets(1);
    wait_fabric(300);
    expect_read(STATUS_ADDRESS, 32'h0C, "SET_ARMED, SET_ACTIVE after the first swap");
    check(irq == 1'b1, "interrupt for SET_ARMED");
    ahb_write(STATUS_ADDRESS, 32'h4);

    for (int round = 0; round < 6; round++) begin
      wait_fabric($urandom_range(50, 600));
      if (round % 2 == 0) begin
        ahb_write(LAMBDA_ADDRESS, $urandom_range(0, 3) == 0 ? 32'h0 : $urandom);
      end else begin
        ahb_write(BAND_EDGE_ADDRESS, $urandom_range(0, 255));
      end
    end
    wait_sets(2);
    write_at_word_zero(32'h0000_5555);
    write_at_word_zero(32'h0000_6666);
    write_before_word_zero(32'h0000_7777);
    write_before_word_zero(32'h0000_8888);
    wait_sets(2);

    // ---------------------------------------------------------------------------
    // Each reset alone in mid-set
    // ---------------------------------------------------------------------------
    ahb_write(LAMBDA_ADDRESS, 32'h0000_0777);
    wait_fabric(200);
    while (sender_index < 100) fab_edge();
    fabric_reset();
    expect_read(LAMBDA_ADDRESS, {1'b0, LAMBDA_RESET}, "LAMBDA after a fabric reset");
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after a fabric reset");
    wait_sets(2);
    ahb_read(STATUS_ADDRESS, value);
    check(value[3] == 1'b1, "set active through a fabric reset");

    ahb_write(LAMBDA_ADDRESS, 32'h0000_0999);
    ahb_write(BAND_EDGE_ADDRESS, 32'd77);
    wait_sets(1);
    while (sender_index < 200) fab_edge();
    core_reset();
    expect_read(LAMBDA_ADDRESS, 32'h999, "LAMBDA kept through a core reset");
    check(!set_active, "set active after a core reset");
    wait_sets(2);

    // a set armed before a fabric reset stays armed
    blocks_on = 0;
    while (!swap_pending) fab_edge();
    wait_fabric(5);
    expect_read(STATUS_ADDRESS, 32'h1C, "set armed while blocks stop");
    sender_on = 0;
    fabric_reset();
    wait_fabric(6);
    expect_read(STATUS_ADDRESS, 32'h18, "armed set kept through a fabric reset");
    next_block = core_cycle + 10;
    blocks_on = 1;
    wait_fabric(800);
    expect_read(STATUS_ADDRESS, 32'h28, "armed set swapped in after a fabric reset");
    sender_on = 1;
    wait_sets(1);

    $display("sets sent %0d, latched %0d, done %0d, swaps %0d, blocks %0d, same-cycle clears %0d, FIFO full cycles %0d",
             sets_sent, sets_latched, sets_done, swaps, blocks, same_cycle_hits, fifo_fills);
    check(fifo_fills > 0, "FIFO never full");
    check(gray_errors == 0, "a Gray pointer changed in more than one bit");
    check(swaps >= 5, "too few swaps");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
