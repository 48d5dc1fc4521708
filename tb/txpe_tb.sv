// =============================================================================
// txpe_tb.sv : self-checking top-level testbench of the slice
// =============================================================================

`timescale 1ns / 1ps

module txpe_tb;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------
  localparam int BEATS_IN       = 64;
  localparam int BEATS_OUT      = 48;
  localparam int REPORT_WORDS   = 516;
  localparam int BLOCK_SPACING  = 256;
  localparam int LATENCY_CYCLES = 884;
  localparam int LATENCY_LIMIT  = 1072;
  localparam int MAX_BLOCKS     = 32;
  localparam int MAX_SLOTS      = 8;
  localparam int MAX_SETS       = MAX_SLOTS - 1;
  localparam int MAX_LOADS      = 64;
  localparam int MAX_CANDIDATES = 8;
  localparam int INFO_WORDS     = 2 + MAX_BLOCKS + 2 * MAX_SETS;
  localparam int DELAY_SAMPLES  = 32;
  localparam int DELAY_LSB      = 8;
  localparam int MAX_ERRORS     = 200;

  localparam real RESET_LOW_NS  = 16.0;
  localparam longint EDGE_GAP_PS = 20;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_LAMBDA     = 12'h004;
  localparam logic [11:0] REG_BAND_EDGE  = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;

  localparam logic [31:0] ID_VALUE         = 32'h5458_5045;
  localparam logic [31:0] LAMBDA_RESET     = 32'h0010_0000;
  localparam logic [31:0] BAND_EDGE_RESET  = 32'h0000_0080;

  localparam logic [31:0] FRAMING_ERROR = 32'h01;
  localparam logic [31:0] LATE_BLOCK    = 32'h02;
  localparam logic [31:0] SET_ARMED     = 32'h04;
  localparam logic [31:0] SET_ACTIVE    = 32'h08;
  localparam logic [31:0] SWAP_PENDING  = 32'h10;
  localparam logic [31:0] SET_READY     = 32'h20;
  localparam logic [31:0] STICKY_BITS   = 32'h07;
  localparam logic [31:0] CORE_STATE    = 32'h38;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Ports of the slice
  // ---------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         fab_clk       = 1'b0;
  logic         fab_rst_n     = 1'b0;

  logic         blk_in_valid  = 1'b0;
  logic         blk_in_ready;
  logic         blk_in_first  = 1'b0;
  logic         blk_in_pol    = 1'b0;
  logic [127:0] blk_in_data   = '0;

  logic         smp_out_valid;
  logic [127:0] smp_out_data;

  logic         fab_rpt_valid = 1'b0;
  logic         fab_rpt_ready;
  logic [31:0]  fab_rpt_data  = '0;

  logic         fab_hsel      = 1'b0;
  logic [11:0]  fab_haddr     = '0;
  logic [1:0]   fab_htrans    = 2'b00;
  logic         fab_hwrite    = 1'b0;
  logic [2:0]   fab_hsize     = 3'd2;
  logic [2:0]   fab_hburst    = 3'd0;
  logic [3:0]   fab_hprot     = 4'b0011;
  logic [31:0]  fab_hwdata    = '0;
  logic         fab_hready;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic [31:0]  fab_hrdata;
  logic         fab_irq;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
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

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  real    clk_period_ns = 0.889;
  real    fab_period_ns = 2.0;
  string  test_name     = "workload";
  string  case_name     = "workload";
  int     seed          = 1;
  bit     random_stalls = 1'b0;
  bit     verbose       = 1'b0;
  bit     checks_on     = 1'b0;
  int     errors        = 0;

  // After edge n of a clock its counter reads n until the next edge.
  longint cycle       = 0;
  longint fab_cycle   = 0;
  longint clk_edge_ps = 0;
  longint fab_edge_ps = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_ps = now_ps();
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    fab_edge_ps = now_ps();
  end

  // $realtime is copied to a real first, because the simulator rounds it to
  // whole ns when it is scaled within one expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  // Literal strings of two widths are padded when a condition picks one, so
  // the choice is made between strings.
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns, clk cycle %0d, fab_clk cycle %0d)", message, $realtime, cycle, fab_cycle);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [127:0] block_mem  [0:MAX_BLOCKS*BEATS_IN-1];
  logic [127:0] expect_mem [0:MAX_SLOTS*MAX_BLOCKS*BEATS_OUT-1];
  logic [31:0]  report_mem [0:MAX_SETS*REPORT_WORDS-1];
  logic [31:0]  info_mem   [0:INFO_WORDS-1];

  int block_count = 0;
  int set_count   = 0;

  function automatic bit pol_of(int block);
    return info_mem[2+block][0];
  endfunction

  function automatic logic [MAX_SLOTS-1:0] slots_of(int block);
    return info_mem[2+block][4 +: MAX_SLOTS];
  endfunction

  function automatic logic [31:0] lambda_of(int slot);
    return info_mem[2+block_count+2*(slot-1)];
  endfunction

  function automatic logic [31:0] band_edge_of(int slot);
    return info_mem[2+block_count+2*(slot-1)+1];
  endfunction

  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", case_name};
    foreach (block_mem[i]) block_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    foreach (report_mem[i]) report_mem[i] = '0;
    foreach (info_mem[i]) info_mem[i] = '0;
    $readmemh({folder, "/info.hex"}, info_mem);
    $readmemh({folder, "/blocks.hex"}, block_mem);
    $readmemh({folder, "/reports.hex"}, report_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    block_count = int'(info_mem[0]);
    set_count   = int'(info_mem[1]);
    if (block_count == 0 || block_count > MAX_BLOCKS || set_count > MAX_SETS)
      fail($sformatf("vectors in %s unreadable (%0d blocks, %0d sets)", folder, block_count, set_count));
  endtask

  // ---------------------------------------------------------------------------
  // Reset synchronizers of the specification
  // ---------------------------------------------------------------------------
  // Bit 2 is the synchronized reset (0 from the second edge after the port
  // falls to the second edge after it rises). Bit 3 is 0 in every cycle that
  // follows an edge at which the logic was held in reset. The bench never
  // moves a port within EDGE_GAP_PS of an edge of the other clock, and next
  // to an edge of its own clock only by EDGE_STEP_NS, so these flops see each
  // port edge where the slice does.
  logic [3:1] core_sync     = '0;
  logic [3:1] core_fab_sync = '0;
  logic [3:1] fab_sync      = '0;

  always @(posedge clk) core_sync <= {core_sync[2:1], rst_n};

  always @(posedge fab_clk) begin
    core_fab_sync <= {core_fab_sync[2:1], rst_n};
    fab_sync      <= {fab_sync[2:1], fab_rst_n};
  end

  function automatic bit core_asserted();
    return !core_sync[2];
  endfunction

  function automatic bit fab_asserted();
    return !fab_sync[2];
  endfunction

  function automatic bit link_asserted();
    return !fab_sync[2] || !core_fab_sync[2];
  endfunction

  function automatic bit near_edge(longint edge_ps, real period_ns);
    longint since;
    since = now_ps() - edge_ps;
    return since < EDGE_GAP_PS || longint'(period_ns * 1000.0) - since < EDGE_GAP_PS;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset length
  // ---------------------------------------------------------------------------
  real     core_fell_ns = 0.0;
  real     fab_fell_ns  = 0.0;

  always @(negedge rst_n) core_fell_ns = now_ns();
  always @(negedge fab_rst_n) fab_fell_ns = now_ns();

  always @(posedge rst_n)
    if (now_ns() - core_fell_ns < RESET_LOW_NS)
      fail($sformatf("rst_n was held low for %0.3f ns, below the %0.1f ns minimum", now_ns() - core_fell_ns, RESET_LOW_NS));

  always @(posedge fab_rst_n)
    if (now_ns() - fab_fell_ns < RESET_LOW_NS)
      fail($sformatf("fab_rst_n was held low for %0.3f ns, below the %0.1f ns minimum", now_ns() - fab_fell_ns, RESET_LOW_NS));

  // ---------------------------------------------------------------------------
  // Ready outputs change only at an edge of their own clock
  // ---------------------------------------------------------------------------
  function automatic void check_edge(string name, longint edge_ps);
    if (checks_on && now_ps() != edge_ps)
      fail($sformatf("%s changed %0d ps after the last rising edge of its clock, between edges", name, now_ps() - edge_ps));
  endfunction

  always @(blk_in_ready)  check_edge("blk_in_ready", clk_edge_ps);
  always @(fab_rpt_ready) check_edge("fab_rpt_ready", fab_edge_ps);
  always @(fab_hreadyout) check_edge("fab_hreadyout", fab_edge_ps);
  always @(fab_hresp)     check_edge("fab_hresp", fab_edge_ps);

  // ---------------------------------------------------------------------------
  // Coefficient set tracking
  // ---------------------------------------------------------------------------
  // Each set that the sender completes is a load of one slot of the case:
  // slot 0 is the default set, slot s the case's report set s. A load becomes
  // a candidate for an X block once its last word was taken before the block
  // started, and is required once SET_ARMED was seen before the block started.
  // Load -1 is the default set, and a core reset leaves only later loads live.
  int     load_count = 0;
  int     load_slot     [0:MAX_LOADS-1];
  longint load_sent_ps  [0:MAX_LOADS-1];
  longint load_armed_ps [0:MAX_LOADS-1];
  int     last_load   = -1;
  int     active_load = -1;
  int     pair_load   = -1;
  int     live_from   = 0;
  logic [MAX_SLOTS-1:0] slots_used = '0;
  int     loads_used  = 0;
  bit     set_waiting = 1'b0;

  function automatic int slot_of_load(int load);
    return (load < 0) ? 0 : load_slot[load];
  endfunction

  function automatic int active_slot();
    return slot_of_load(active_load);
  endfunction

  function automatic void forget_sets();
    active_load = -1;
    pair_load   = -1;
    live_from   = load_count;
  endfunction

  function automatic void add_load(int slot);
    if (load_count == MAX_LOADS) begin
      fail("more report sets than the bench tracks");
      return;
    end
    load_slot[load_count]     = slot;
    load_sent_ps[load_count]  = now_ps() + longint'(fab_period_ns * 500.0);
    load_armed_ps[load_count] = NEVER;
    last_load = load_count;
    load_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Block sender
  // ---------------------------------------------------------------------------
  localparam int KIND_NORMAL = 0;
  localparam int KIND_LATE   = 1;
  localparam int KIND_CUT    = 2;
  localparam int KIND_STRAY  = 3;
  localparam int KIND_EARLY  = 4;
  localparam int KIND_LAST   = 5;

  localparam int LATE_BEAT  = 40;
  localparam int LATE_PAUSE = 60;

  typedef struct packed {
    int block;
    int kind;
    int param;
    bit expect_out;
    bit check;
    bit abandon;
  } order_t;

  typedef struct packed {
    int     block;
    longint start_cycle;
    longint start_ps;
    bit     check;
  } start_t;

  order_t orders [$];
  start_t pending [$];

  bit     sending           = 1'b0;
  order_t current;
  int     beat              = 0;
  int     order_epoch       = 0;
  int     stall_beat        = -1;
  bit     skip_spacing      = 1'b0;
  bit     no_pause          = 1'b0;
  bit     resync            = 1'b0;
  int     resynced_reset    = 0;
  longint earliest          = 0;
  longint last_start        = -100000;
  longint last_taken        = -100000;
  longint hold_low_until    = 0;
  longint offered_since     = 0;
  longint first_cycle_after = -1;
  int     blocks_started    = 0;
  int     started_block     = -1;
  int     started_beats     = 0;
  longint beats_taken       = 0;

  bit     core_reset_active = 1'b1;
  int     core_reset_count  = 0;

  function automatic void queue_block(int block, int kind = KIND_NORMAL, int param = 0,
                                      bit expect_out = 1'b1, bit check = 1'b1,
                                      bit abandon = 1'b0);
    order_t order;
    order.block      = block;
    order.kind       = kind;
    order.param      = param;
    order.expect_out = expect_out;
    order.check      = check;
    order.abandon    = abandon;
    orders.push_back(order);
  endfunction

  function automatic void queue_pair(int x_block, bit check = 1'b1);
    queue_block(x_block, KIND_NORMAL, 0, 1'b1, check);
    queue_block(x_block + 1, KIND_NORMAL, 0, 1'b1, check);
  endfunction

  function automatic void next_order();
    longint spacing;
    current     = orders.pop_front();
    sending     = 1'b1;
    beat        = 0;
    order_epoch = core_reset_count;
    stall_beat  = (random_stalls && current.kind == KIND_NORMAL && $urandom_range(1, 0) == 1)
                  ? int'($urandom_range(BEATS_IN - 1, 1)) : -1;
    if (skip_spacing || no_pause || current.kind == KIND_STRAY || current.kind == KIND_EARLY) begin
      skip_spacing = 1'b0;
    end else begin
      spacing = last_start + BLOCK_SPACING + (random_stalls ? $urandom_range(24, 0) : 0);
      if (earliest < spacing)
        earliest = spacing;
    end
    offered_since = -1;
  endfunction

  // After a core reset the distributor drops the block it was sending and
  // any Y block, and offers the next X block in the first cycle.
  function automatic void resync_orders();
    if (sending && (beat > 0 || pol_of(current.block))) begin
      sending      = 1'b0;
      skip_spacing = 1'b1;
    end else if (!sending) begin
      skip_spacing = 1'b1;
    end
    while (orders.size() != 0 && pol_of(orders[0].block))
      void'(orders.pop_front());
    earliest = cycle;
  endfunction

  always @(negedge clk) begin : sender
    bit   offer;
    bit   ready;
    bit   predicted;
    logic [127:0] noise;

    ready = blk_in_ready;

    // Port rules, checked every cycle
    if (checks_on) begin
      if (core_asserted()) begin
        if (ready !== 1'b0)
          fail("blk_in_ready is 1 while the core reset is asserted");
      end else begin
        if (!core_sync[3] && ready !== 1'b1)
          fail("blk_in_ready is 0 in the first cycle after the core reset ends");
        if (ready && cycle == last_taken + 1)
          fail("blk_in_ready is 1 in the cycle after a beat was taken");
        if (ready && cycle < hold_low_until)
          fail($sformatf("blk_in_ready is 1 %0d cycles after a block start, before 256", cycle - last_start));
        if (!rst_n || !core_sync[1] || !fab_rst_n || !fab_sync[2]) begin
          predicted = cycle != last_taken + 1 && cycle >= hold_low_until;
          if (ready !== predicted)
            fail($sformatf("blk_in_ready is %b %s, expected %b", ready,
                           pick(!rst_n || !core_sync[1], "after rst_n fell and before the edge that asserts the reset",
                                "in a fabric reset"), predicted));
        end
      end
    end
    if (core_sync[2] && !core_sync[3])
      first_cycle_after = cycle;

    // An order cut by a core reset gives way at the first cycle after it
    if (sending && current.abandon && order_epoch != core_reset_count && !core_reset_active) begin
      sending      = 1'b0;
      skip_spacing = 1'b1;
      earliest     = cycle;
    end
    if (resync && resynced_reset != core_reset_count && !core_reset_active) begin
      resynced_reset = core_reset_count;
      resync_orders();
    end

    if (!sending && orders.size() != 0)
      next_order();

    offer = sending && cycle >= earliest;
    if (offer) begin
      if (offered_since < 0)
        offered_since = cycle;
      blk_in_valid = 1'b1;
      if (current.kind == KIND_STRAY) begin
        blk_in_first = 1'b0;
        blk_in_pol   = 1'($urandom);
        blk_in_data  = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        blk_in_first = (beat == 0);
        blk_in_pol   = pol_of(current.block);
        blk_in_data  = block_mem[current.block * BEATS_IN + beat];
      end
      if (cycle - offered_since > 2000)
        fail($sformatf("beat %0d of block %0d not taken for 2000 cycles", beat, current.block));
    end else begin
      noise        = {$urandom, $urandom, $urandom, $urandom};
      blk_in_valid = 1'b0;
      blk_in_first = 1'($urandom);
      blk_in_pol   = 1'($urandom);
      blk_in_data  = noise;
    end

    // Beat taken at the coming edge
    if (offer && ready) begin
      if (current.kind == KIND_LAST && beat == BEATS_IN - 1 && cycle != last_start + current.param)
        fail($sformatf("last beat of block %0d taken in cycle %0d of the block, not %0d",
                       current.block, cycle - last_start, current.param));
      last_taken    = cycle;
      offered_since = -1;
      beats_taken++;
      if (beat == 0 && current.kind != KIND_STRAY) begin
        if (!pol_of(current.block))
          set_waiting = 1'b0;
        last_start     = cycle;
        started_block  = current.block;
        blocks_started = blocks_started + 1;
        if (verbose)
          $display("block %0d beat 0 taken in cycle %0d", current.block, cycle);
        if (current.expect_out) begin
          start_t start;
          start.block       = current.block;
          start.start_cycle = cycle;
          start.start_ps    = now_ps();
          start.check       = current.check;
          pending.push_back(start);
        end
      end
      beat++;
      started_beats = beat;
      earliest = cycle + 1;
      if (random_stalls && $urandom_range(1, 0) == 1)
        earliest = cycle + 2;
      if (beat == stall_beat)
        earliest = cycle + 3;
      if (current.kind == KIND_LATE && beat == LATE_BEAT)
        earliest = cycle + LATE_PAUSE;
      if (current.kind == KIND_LAST && beat == BEATS_IN - 1)
        earliest = last_start + current.param;
      if (beat == BEATS_IN && current.expect_out && order_epoch == core_reset_count)
        hold_low_until = last_start + BLOCK_SPACING;
      if (current.kind == KIND_STRAY || beat == BEATS_IN ||
          (current.kind == KIND_CUT && beat == current.param)) begin
        sending = 1'b0;
        if (current.kind == KIND_CUT) begin
          skip_spacing = 1'b1;
          earliest     = cycle + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  bit     in_group        = 1'b0;
  start_t group;
  int     out_beat        = 0;
  longint last_out_cycle  = 0;
  longint first_latency   = -1;
  bit     latency_failed  = 1'b0;
  int     blocks_checked  = 0;
  int     delay_checked   = 0;
  longint group_cycles [$];
  logic [127:0] group_out [0:BEATS_OUT-1];

  int          candidate_count = 0;
  int          candidate_load   [0:MAX_CANDIDATES-1];
  bit          candidate_equal  [0:MAX_CANDIDATES-1];
  int          mismatch_sample  [0:MAX_CANDIDATES-1];
  logic [31:0] mismatch_want    [0:MAX_CANDIDATES-1];
  logic [31:0] mismatch_got     [0:MAX_CANDIDATES-1];

  function automatic string sample_text(logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  function automatic string slot_list(logic [MAX_SLOTS-1:0] mask);
    string text = "";
    for (int s = 0; s < MAX_SLOTS; s++)
      if (mask[s])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", s)};
    return (text == "") ? "none" : text;
  endfunction

  function automatic string candidate_list();
    string text = "";
    for (int i = 0; i < candidate_count; i++)
      text = {text, (i == 0) ? "" : ", ",
              (candidate_load[i] < 0) ? "default" : $sformatf("load %0d (slot %0d)", candidate_load[i],
                                                              slot_of_load(candidate_load[i]))};
    return text;
  endfunction

  function automatic void add_candidate(int load);
    if (candidate_count == MAX_CANDIDATES || !slots_of(group.block)[slot_of_load(load)])
      return;
    candidate_load[candidate_count]  = load;
    candidate_equal[candidate_count] = 1'b1;
    mismatch_sample[candidate_count] = -1;
    candidate_count++;
  endfunction

  function automatic void open_group();
    longint latency;
    int     required;
    int     first;

    group = pending.pop_front();
    in_group = 1'b1;
    out_beat = 0;
    group_cycles.push_back(cycle);

    latency = cycle - group.start_cycle;
    if (first_latency < 0)
      first_latency = latency;
    if (latency != LATENCY_CYCLES && !latency_failed) begin
      latency_failed = 1'b1;
      fail($sformatf("block %0d latency %0d cycles, not %0d", group.block, latency, LATENCY_CYCLES));
    end
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles is above the limit of %0d", latency, LATENCY_LIMIT));

    candidate_count = 0;
    if (!group.check)
      return;
    if (pol_of(group.block) == 1'b0) begin
      required = active_load;
      for (int n = live_from; n < load_count; n++)
        if (load_armed_ps[n] < group.start_ps && n > required)
          required = n;
      if (active_load >= required)
        add_candidate(active_load);
      first = (live_from > active_load + 1) ? live_from : active_load + 1;
      for (int n = first; n < load_count; n++)
        if (n >= required && load_sent_ps[n] < group.start_ps)
          add_candidate(n);
    end else begin
      add_candidate(pair_load);
    end
    if (candidate_count == 0)
      fail($sformatf("block %0d has no expected output for the sets it may use (case slots %s, active load %0d)",
                     group.block, slot_list(slots_of(group.block)), active_load));
  endfunction

  function automatic void compare_beat();
    logic [127:0] want;
    group_out[out_beat] = smp_out_data;
    for (int i = 0; i < candidate_count; i++) begin
      if (candidate_equal[i]) begin
        want = expect_mem[(slot_of_load(candidate_load[i]) * block_count + group.block) * BEATS_OUT + out_beat];
        if (want !== smp_out_data) begin
          candidate_equal[i] = 1'b0;
          for (int lane = 3; lane >= 0; lane--)
            if (want[32*lane +: 32] !== smp_out_data[32*lane +: 32]) begin
              mismatch_sample[i] = 64 + 4 * out_beat + lane;
              mismatch_want[i]   = want[32*lane +: 32];
              mismatch_got[i]    = smp_out_data[32*lane +: 32];
            end
        end
      end
    end
  endfunction

  function automatic int signed_part(logic [31:0] word, int part);
    return part ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  // The default set delays the block by 32 samples, so output beat j holds
  // input samples 32+4j to 32+4j+3 within the rounding of the transforms.
  function automatic void check_delay();
    logic [31:0] got;
    logic [31:0] sent;
    int          sample;
    int          difference;
    int          worst = 0;
    int          worst_sample = 0;
    for (int j = 0; j < BEATS_OUT; j++)
      for (int lane = 0; lane < 4; lane++) begin
        sample = DELAY_SAMPLES + 4 * j + lane;
        got  = group_out[j][32*lane +: 32];
        sent = block_mem[group.block * BEATS_IN + sample / 4][32*(sample % 4) +: 32];
        for (int part = 0; part < 2; part++) begin
          difference = signed_part(got, part) - signed_part(sent, part);
          if (difference < 0)
            difference = -difference;
          if (difference > worst) begin
            worst        = difference;
            worst_sample = sample;
          end
        end
      end
    delay_checked++;
    if (worst > DELAY_LSB)
      fail($sformatf("block %0d under the default set: output is %0d LSB from input sample %0d, more than %0d",
                     group.block, worst, worst_sample, DELAY_LSB));
    else if (verbose)
      $display("block %0d under the default set is within %0d LSB of its input delayed by 32", group.block, worst);
  endfunction

  function automatic void close_group();
    int chosen = -1;
    bit default_candidate = 1'b0;
    in_group = 1'b0;
    if (!group.check || candidate_count == 0)
      return;
    blocks_checked++;
    for (int i = candidate_count - 1; i >= 0; i--)
      if (candidate_equal[i])
        chosen = i;
    for (int i = 0; i < candidate_count; i++) begin
      if (candidate_equal[i] && candidate_load[i] == active_load)
        chosen = i;
      if (candidate_load[i] < 0)
        default_candidate = 1'b1;
    end
    if (default_candidate && (chosen < 0 || candidate_load[chosen] < 0))
      check_delay();
    if (chosen < 0) begin
      fail($sformatf("block %0d (%s, started at cycle %0d) differs from the model under %s: sample %0d is %s, expected %s (allowed: %s)",
                     group.block, pol_of(group.block) ? "Y" : "X", group.start_cycle,
                     (candidate_load[0] < 0) ? "the default set" : $sformatf("load %0d (slot %0d)", candidate_load[0],
                                                                             slot_of_load(candidate_load[0])),
                     mismatch_sample[0], sample_text(mismatch_got[0]), sample_text(mismatch_want[0]),
                     candidate_list()));
      return;
    end
    if (verbose)
      $display("block %0d output matches load %0d, slot %0d", group.block, candidate_load[chosen],
               slot_of_load(candidate_load[chosen]));
    if (pol_of(group.block) == 1'b0) begin
      if (candidate_load[chosen] != active_load)
        loads_used++;
      active_load = candidate_load[chosen];
      pair_load   = candidate_load[chosen];
    end
    slots_used[slot_of_load(candidate_load[chosen])] = 1'b1;
  endfunction

  function automatic void flush_core();
    pending.delete();
    in_group       = 1'b0;
    hold_low_until = 0;
    last_taken     = -100000;
    forget_sets();
  endfunction

  // Output beats up to the edge before the logic's first reset edge belong
  // to blocks in flight and are left unjudged.
  always @(negedge clk) begin : monitor
    if (checks_on && !core_sync[3] && smp_out_valid !== 1'b0)
      fail("smp_out_valid while the core logic is held in reset");
    if (core_asserted()) begin
      flush_core();
    end else if (checks_on && core_sync[3]) begin
      if (smp_out_valid) begin
        if (!in_group) begin
          if (pending.size() == 0)
            fail("smp_out_valid with no block in flight");
          else
            open_group();
        end else if (cycle != last_out_cycle + 4) begin
          fail($sformatf("output beat %0d of block %0d came %0d cycles after the one before, not 4",
                         out_beat, group.block, cycle - last_out_cycle));
        end
        if (in_group) begin
          compare_beat();
          last_out_cycle = cycle;
          out_beat++;
          if (out_beat == BEATS_OUT)
            close_group();
        end
      end else if (in_group && cycle == last_out_cycle + 4) begin
        fail($sformatf("block %0d gave %0d output beats, not 48", group.block, out_beat));
        in_group = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite interconnect
  // ---------------------------------------------------------------------------
  // fab_hready comes from the slave that owns the data phase, as a decoder's
  // ready multiplexer gives it: fab_hreadyout after an address phase with
  // fab_hsel at 1, else a default slave that answers after default_waits
  // wait states. Only the default slave lets an address phase to the slice
  // be taken while the slice holds fab_hreadyout at 0. With loop_bus set,
  // fab_hready is fab_hreadyout in every cycle, as on a bus whose only HREADY
  // source is the slice.
  bit slice_owns_data = 1'b0;
  bit loop_bus        = 1'b0;
  int default_waits      = 0;
  int default_waits_left = 0;

  assign fab_hready = (loop_bus || slice_owns_data) ? fab_hreadyout : (default_waits_left == 0);

  always @(posedge fab_clk) begin : ready_mux
    if (fab_hready) begin
      slice_owns_data    <= fab_hsel;
      default_waits_left <= (!fab_hsel && fab_htrans[1]) ? default_waits : 0;
    end else if (!slice_owns_data && default_waits_left > 0) begin
      default_waits_left <= default_waits_left - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register slave response in and after a fabric reset
  // ---------------------------------------------------------------------------
  // A slice data phase still open at an edge at which the slave is held in
  // reset is held, and the last such edge starts the two-cycle ERROR.
  bit slice_phase = 1'b0;
  int error_step  = 0;

  always @(posedge fab_clk) begin : slave_response
    bit phase_next;
    phase_next = fab_hready ? (fab_hsel && fab_htrans[1]) : slice_phase;
    slice_phase <= phase_next;
    if (fab_asserted())
      error_step <= phase_next ? 1 : 0;
    else
      error_step <= (error_step == 1) ? 2 : 0;
  end

  // ---------------------------------------------------------------------------
  // Fabric-side port rules
  // ---------------------------------------------------------------------------
  int rpt_taken = 0;

  always @(negedge fab_clk) begin : fabric_rules
    bit    want_ready;
    bit    want_resp;
    string what;
    if (checks_on) begin
      if (link_asserted() && fab_rpt_ready !== 1'b0)
        fail("fab_rpt_ready is 1 while a reset is asserted in the fabric domain");
      if (!link_asserted() && (!fab_rst_n || !fab_sync[1] || !rst_n || !core_fab_sync[1]) &&
          rpt_taken != 0 && fab_rpt_ready !== 1'b1)
        fail("fab_rpt_ready fell in a set after a reset port fell and before the edge that asserts the reset");

      want_ready = 1'b1;
      want_resp  = 1'b0;
      what       = "outside a fabric reset";
      if (fab_asserted()) begin
        want_ready = 1'b0;
        what       = "while the fabric reset is asserted";
      end else if (error_step == 1) begin
        want_ready = 1'b0;
        want_resp  = 1'b1;
        what       = "in the first cycle of an ERROR";
      end else if (error_step == 2) begin
        want_resp = 1'b1;
        what      = "in the second cycle of an ERROR";
      end else if (!fab_sync[3]) begin
        what = "in the first cycle after the fabric reset ends, with no transfer held";
      end
      if (fab_hreadyout !== want_ready || fab_hresp !== want_resp)
        fail($sformatf("fab_hreadyout %b and fab_hresp %b %s, expected %b and %b",
                       fab_hreadyout, fab_hresp, what, want_ready, want_resp));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // A transfer's address phase is offered from edge edge_at on and held until
  // fab_hready takes it; its data phase lasts until fab_hready is 1. Every
  // slice transfer must end with the response in error. Recorded transfers
  // give their results in the order queued, the others are judged alone.
  typedef struct packed {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] wdata;
    int          waits;
    longint      edge_at;
    bit          error;
    bit          record;
  } ahb_op_t;

  ahb_op_t     ahb_ops   [$];
  logic [31:0] ahb_rdata [$];
  bit          ahb_error [$];
  longint      ahb_start [$];
  longint      ahb_end   [$];

  ahb_op_t address_op;
  ahb_op_t data_op;
  bit      address_busy    = 1'b0;
  bit      address_taken   = 1'b0;
  bit      data_busy       = 1'b0;
  longint  address_edge    = 0;
  longint  data_start      = 0;
  longint  config_end_edge = -100;

  function automatic void ahb_queue(logic [11:0] address, logic write, logic [31:0] wdata = '0,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                    logic select = 1'b1, int waits = 0, longint edge_at = 0,
                                    bit error = 1'b0, bit record = 1'b1);
    ahb_op_t op;
    op.address = address;
    op.write   = write;
    op.size    = size;
    op.trans   = trans;
    op.select  = select;
    op.wdata   = wdata;
    op.waits   = waits;
    op.edge_at = edge_at;
    op.error   = error;
    op.record  = record;
    ahb_ops.push_back(op);
  endfunction

  function automatic void ahb_bus_idle();
    fab_hsel   = 1'b0;
    fab_htrans = 2'b00;
    fab_haddr  = 12'($urandom);
    fab_hwrite = 1'($urandom);
    fab_hsize  = 3'd2;
  endfunction

  function automatic void end_transfer();
    logic [31:0] data;
    bit          error;
    data  = fab_hrdata;
    error = fab_hresp;
    if (data_op.select && data_op.trans[1]) begin
      if (fab_hresp !== data_op.error)
        fail($sformatf("%s of 0x%03h taken at fab_clk edge %0d ended with fab_hresp %b, expected %s",
                       pick(data_op.write, "write", "read"), data_op.address, data_start, fab_hresp,
                       pick(data_op.error, "ERROR", "OKAY")));
      if (error && !data_op.write && data !== 32'h0)
        fail($sformatf("read of 0x%03h answered with ERROR gives 0x%08h, not 0", data_op.address, data));
      if (!error && data_op.write && data_op.size == 3'd2 &&
          (data_op.address == REG_LAMBDA || data_op.address == REG_BAND_EDGE))
        config_end_edge = fab_cycle + 1;
    end
    if (data_op.record) begin
      ahb_rdata.push_back(data);
      ahb_error.push_back(error);
      ahb_start.push_back(data_start);
      ahb_end.push_back(fab_cycle + 1);
    end
  endfunction

  always @(negedge fab_clk) begin : ahb_master
    bit ready;
    ready = fab_hready;

    // data phase of the transfer taken at the last edge
    if (address_taken) begin
      data_op       = address_op;
      data_start    = address_edge;
      data_busy     = 1'b1;
      address_taken = 1'b0;
      fab_hwdata    = data_op.write ? data_op.wdata : $urandom;
    end else if (!data_busy) begin
      fab_hwdata = $urandom;
    end
    if (data_busy && ready) begin
      end_transfer();
      data_busy = 1'b0;
    end

    // address phase, held until taken
    if (!address_busy && ahb_ops.size() != 0 && ahb_ops[0].edge_at <= fab_cycle + 1) begin
      address_op    = ahb_ops.pop_front();
      address_busy  = 1'b1;
      fab_hsel      = address_op.select;
      fab_haddr     = address_op.address;
      fab_htrans    = address_op.trans;
      fab_hwrite    = address_op.write;
      fab_hsize     = address_op.size;
      fab_hburst    = 3'($urandom);
      fab_hprot     = 4'($urandom);
      default_waits = address_op.waits;
    end else if (!address_busy) begin
      ahb_bus_idle();
    end
    if (address_busy && ready) begin
      address_taken = 1'b1;
      address_busy  = 1'b0;
      address_edge  = fab_cycle + 1;
    end
  end

  // Returns in the cycle in which the last data phase ends.
  task automatic ahb_run();
    ahb_rdata.delete();
    ahb_error.delete();
    ahb_start.delete();
    ahb_end.delete();
    wait (ahb_ops.size() == 0 && !address_busy && !address_taken && !data_busy);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_queue(address, 1'b1, data, size);
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_queue(address, 1'b0);
    ahb_run();
    data = ahb_rdata[0];
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] want, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, want, mask));
  endtask

  function automatic void check_rdata(int index, logic [31:0] want, string what,
                                      logic [31:0] mask = 32'hFFFF_FFFF);
    if (index >= ahb_rdata.size())
      fail($sformatf("%s: read %0d has no result", what, index));
    else if ((ahb_rdata[index] & mask) !== (want & mask))
      fail($sformatf("%s: read %0d gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, index, ahb_rdata[index], want, mask));
  endfunction

  function automatic void check_edges(int index, longint start, longint finish, string what);
    if (index >= ahb_start.size())
      fail($sformatf("%s: transfer %0d has no result", what, index));
    else if (ahb_start[index] != start || ahb_end[index] != finish)
      fail($sformatf("%s: transfer taken at fab_clk edge %0d and ended at %0d, expected %0d and %0d",
                     what, ahb_start[index], ahb_end[index], start, finish));
  endfunction

  // Reads every register and two unmapped words back to back, STATUS first.
  // The first address phase falls in the cycle after the call.
  task automatic read_all(logic [31:0] lambda, logic [31:0] band_edge, logic [31:0] status,
                          logic [31:0] status_mask, logic [31:0] irq_enable, string what);
    ahb_queue(REG_STATUS, 1'b0);
    ahb_queue(REG_ID, 1'b0);
    ahb_queue(REG_LAMBDA, 1'b0);
    ahb_queue(REG_BAND_EDGE, 1'b0);
    ahb_queue(REG_IRQ_ENABLE, 1'b0);
    ahb_queue(12'h014, 1'b0);
    ahb_queue(12'hFFC, 1'b0);
    ahb_run();
    check_rdata(0, status, {what, ", STATUS"}, status_mask);
    check_rdata(1, ID_VALUE, {what, ", ID"});
    check_rdata(2, lambda, {what, ", LAMBDA"});
    check_rdata(3, band_edge, {what, ", BAND_EDGE"});
    check_rdata(4, irq_enable, {what, ", IRQ_ENABLE"});
    check_rdata(5, 32'h0, {what, ", unmapped 0x014"});
    check_rdata(6, 32'h0, {what, ", unmapped 0xFFC"});
  endtask

  // Reads STATUS once a cycle and checks every value read.
  task automatic watch_status(logic [31:0] want, logic [31:0] mask, int reads, string what);
    repeat (reads)
      ahb_queue(REG_STATUS, 1'b0);
    ahb_run();
    foreach (ahb_rdata[i])
      check_rdata(i, want, $sformatf("%s, read %0d", what, i), mask);
  endtask

  // Reads STATUS once a cycle for 40 cycles after a configuration write. The
  // last eight reads must show SET_READY and fab_rpt_ready must then be 1.
  // The early reads are not judged because they can still show the SET_READY
  // of before the write.
  task automatic check_config_sent(string what);
    string trace = "";
    repeat (40)
      ahb_queue(REG_STATUS, 1'b0);
    ahb_run();
    foreach (ahb_rdata[i])
      trace = {trace, ahb_rdata[i][5] ? "1" : "0"};
    if (verbose)
      $display("%s: SET_READY after the write %s", what, trace);
    for (int i = 32; i < 40; i++)
      if (!ahb_rdata[i][5]) begin
        fail($sformatf("%s: SET_READY is 0 in read %0d after the write (%s)", what, i, trace));
        break;
      end
    if (!fab_rpt_ready)
      fail($sformatf("%s: fab_rpt_ready is 0 40 fab_clk cycles after the write", what));
  endtask

  task automatic check_irq(bit want, string what);
    repeat (3) @(negedge fab_clk);
    if (fab_irq !== want)
      fail($sformatf("%s: fab_irq is %b, expected %b", what, fab_irq, want));
  endtask

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  bit          read_phase   = 1'b0;
  logic [11:0] read_address = '0;

  function automatic logic [31:0] readable_bits(logic [11:0] address);
    case (address)
      REG_ID:         return 32'hFFFF_FFFF;
      REG_LAMBDA:     return 32'h7FFF_FFFF;
      REG_BAND_EDGE:  return 32'h0000_00FF;
      REG_STATUS:     return 32'h0000_003F;
      REG_IRQ_ENABLE: return 32'h0000_0007;
      default:        return 32'h0;
    endcase
  endfunction

  always @(posedge fab_clk) begin : read_phases
    if (fab_hready) begin
      read_phase   = fab_hsel && fab_htrans[1] && !fab_hwrite;
      read_address = fab_haddr;
    end
  end

  always @(negedge fab_clk) begin : read_data_rules
    if (checks_on && !read_phase && fab_hrdata !== 32'h0)
      fail($sformatf("fab_hrdata is 0x%08h outside the data phase of a read", fab_hrdata));
    if (checks_on && fab_asserted() && fab_hrdata !== 32'h0)
      fail($sformatf("fab_hrdata is 0x%08h while the fabric reset is asserted", fab_hrdata));
    if (checks_on && read_phase && !fab_asserted() && read_address[1:0] == 2'b00 &&
        (fab_hrdata & ~readable_bits(read_address)) !== 32'h0)
      fail($sformatf("read of 0x%03h gives 0x%08h, with reserved or unmapped bits 0x%08h set",
                     read_address, fab_hrdata, fab_hrdata & ~readable_bits(read_address)));
  end

  // ---------------------------------------------------------------------------
  // Word 0 readiness
  // ---------------------------------------------------------------------------
  // The words taken are counted as the slice counts them, and the count
  // restarts at the edges at which the fabric logic is held in reset. After
  // the last word of a set, word 0 of the next one waits for that set to
  // take effect, which needs an X block start. After a LAMBDA or BAND_EDGE
  // write, word 0 waits for the value to reach the core. The value leaves on
  // the edge after the write at the earliest and then passes two clk flops,
  // so word 0 can't be ready in either of the two fab_clk cycles after the
  // write.
  longint rpt_port_words = 0;
  longint rpt_refused    = 0;

  always @(posedge fab_clk) begin : report_count
    if (fab_rpt_valid && fab_rpt_ready)
      rpt_port_words++;
    if (fab_rpt_valid && !fab_rpt_ready)
      rpt_refused++;
    if (link_asserted()) begin
      rpt_taken   = 0;
      set_waiting = 1'b0;
    end else if (fab_rpt_valid && fab_rpt_ready) begin
      if (rpt_taken == REPORT_WORDS - 1) begin
        rpt_taken   = 0;
        set_waiting = 1'b1;
      end else begin
        rpt_taken++;
      end
    end
  end

  always @(negedge fab_clk) begin : word_zero_rules
    if (checks_on && rpt_taken == 0 && fab_rpt_ready) begin
      if (set_waiting)
        fail("fab_rpt_ready is 1 at word 0 before the previous set could take effect");
      if (fab_cycle - config_end_edge == 0 || fab_cycle - config_end_edge == 1)
        fail($sformatf("fab_rpt_ready is 1 at word 0 %0d fab_clk cycles after a configuration write",
                       fab_cycle - config_end_edge + 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  bit report_abort = 1'b0;

  // A port moves `phase` of its own period after an edge of its clock, a
  // cycle later where that lands within EDGE_GAP_PS of an edge of the other
  // clock.
  task automatic core_port(bit value, real phase);
    do begin
      @(posedge clk);
      #(clk_period_ns * phase);
    end while (near_edge(fab_edge_ps, fab_period_ns));
    rst_n = value;
  endtask

  task automatic fabric_port(bit value, real phase);
    do begin
      @(posedge fab_clk);
      #(fab_period_ns * phase);
    end while (near_edge(clk_edge_ps, clk_period_ns));
    fab_rst_n = value;
  endtask

  task automatic assert_core_reset(real phase = 0.25);
    core_port(1'b0, phase);
    core_reset_active = 1'b1;
    core_reset_count++;
    report_abort = 1'b1;
  endtask

  task automatic release_core_reset(real phase = 0.25);
    core_port(1'b1, phase);
    // the reset ends at the second edge, so the caller acts in the cycle after it
    repeat (2) @(posedge clk);
    core_reset_active = 1'b0;
  endtask

  task automatic core_reset(int hold_cycles);
    assert_core_reset();
    repeat (hold_cycles) @(posedge clk);
    release_core_reset();
  endtask

  task automatic assert_fabric_reset(real phase = 0.25);
    fabric_port(1'b0, phase);
    report_abort = 1'b1;
  endtask

  task automatic release_fabric_reset(real phase = 0.25);
    fabric_port(1'b1, phase);
    repeat (2) @(posedge fab_clk);
  endtask

  task automatic fabric_reset(int hold_cycles);
    assert_fabric_reset();
    repeat (hold_cycles) @(posedge fab_clk);
    release_fabric_reset();
  endtask

  // Returns at fab_clk edge `number`, which must lie ahead.
  task automatic wait_fab_edge(longint number);
    while (fab_cycle < number - 1)
      @(negedge fab_clk);
    @(posedge fab_clk);
  endtask

  // fab_rst_n falls after edge `fall` and rises after edge `rise`, so the
  // reset is asserted at edge fall + 2 and released at edge rise + 2.
  task automatic fabric_reset_at(longint fall, longint rise);
    wait_fab_edge(fall);
    #(fab_period_ns * 0.25);
    if (near_edge(clk_edge_ps, clk_period_ns))
      #(fab_period_ns * 0.1);
    fab_rst_n    = 1'b0;
    report_abort = 1'b1;
    wait_fab_edge(rise);
    #(fab_period_ns * 0.25);
    if (near_edge(clk_edge_ps, clk_period_ns))
      #(fab_period_ns * 0.1);
    fab_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset port edges next to an edge of their own clock
  // ---------------------------------------------------------------------------
  // A port moved EDGE_STEP_NS before a rising edge of its own clock is taken
  // by the synchronizer's first stage at that edge, and one moved EDGE_STEP_NS
  // after it at the next edge. These are the two outcomes of a port edge
  // within the setup or hold time of the first stage. The port is still kept
  // EDGE_GAP_PS or more from every edge of the other clock.
  localparam real EDGE_STEP_NS = 0.001;

  function automatic longint period_ps(bit fabric);
    return longint'((fabric ? fab_period_ns : clk_period_ns) * 1000.0);
  endfunction

  // Time of rising edge `number` of a clock, called between edges
  function automatic longint edge_time_ps(bit fabric, longint number);
    return fabric ? fab_edge_ps + (number - fab_cycle) * period_ps(1)
                  : clk_edge_ps + (number - cycle) * period_ps(0);
  endfunction

  function automatic bit quiet_edge(bit fabric, longint number, bit early);
    longint at;
    longint other;
    longint since;
    at    = edge_time_ps(fabric, number) + longint'(EDGE_STEP_NS * 1000.0) * (early ? -1 : 1);
    other = period_ps(!fabric);
    since = (at - (fabric ? clk_edge_ps : fab_edge_ps)) % other;
    if (since < 0)
      since += other;
    return since >= EDGE_GAP_PS && other - since >= EDGE_GAP_PS;
  endfunction

  // The synchronizer's second stage takes the port's new value at the edge
  // after the first stage, which asserts or releases the reset.
  function automatic longint second_stage_edge(longint number, bit early);
    return early ? number + 1 : number + 2;
  endfunction

  task automatic wait_clk_edge(longint number);
    while (cycle < number - 1)
      @(negedge clk);
    @(posedge clk);
  endtask

  task automatic port_at_edge(bit fabric, bit value, longint number, bit early);
    if (fabric) begin
      wait_fab_edge(early ? number - 1 : number);
      #(early ? fab_period_ns - EDGE_STEP_NS : EDGE_STEP_NS);
      fab_rst_n = value;
    end else begin
      wait_clk_edge(early ? number - 1 : number);
      #(early ? clk_period_ns - EDGE_STEP_NS : EDGE_STEP_NS);
      rst_n = value;
    end
  endtask

  // Ready outputs in the cycle after edge `number`. The simulator has two
  // states, so an output that is not judged is given as -1 rather than x.
  task automatic expect_core_ready(longint number, bit want, string what);
    if (cycle >= number)
      fail($sformatf("%s: the bench reached clk cycle %0d late", what, number));
    do begin
      @(negedge clk);
    end while (cycle < number);
    if (blk_in_ready !== want)
      fail($sformatf("%s: blk_in_ready is %b after clk edge %0d, expected %b", what, blk_in_ready, number, want));
  endtask

  task automatic expect_fabric_ready(longint number, int report_want, int bus_want, int response_want,
                                     string what);
    if (fab_cycle >= number)
      fail($sformatf("%s: the bench reached fab_clk cycle %0d late", what, number));
    do begin
      @(negedge fab_clk);
    end while (fab_cycle < number);
    if (report_want >= 0 && fab_rpt_ready !== 1'(report_want))
      fail($sformatf("%s: fab_rpt_ready is %b after fab_clk edge %0d, expected %0d", what, fab_rpt_ready, number,
                     report_want));
    if (bus_want >= 0 && (fab_hreadyout !== 1'(bus_want) || fab_hresp !== 1'(response_want)))
      fail($sformatf("%s: fab_hreadyout %b and fab_hresp %b after fab_clk edge %0d, expected %0d and %0d", what,
                     fab_hreadyout, fab_hresp, number, bus_want, response_want));
  endtask

  function automatic string edge_case(string port, bit fall_before, bit rise_before);
    return $sformatf("%s falling %s and rising %s a clock edge", port, pick(fall_before, "just before", "just after"),
                     pick(rise_before, "just before", "just after"));
  endfunction

  // ---------------------------------------------------------------------------
  // Report sender
  // ---------------------------------------------------------------------------
  // Sets are sent one after another with no pause. Word 0 of a set is offered
  // from edge first_edge on. A set sent with restart starts again at word 0
  // whenever a reset is asserted in the fabric domain and goes on offering;
  // any other set ends, cut, at the fall of either reset port.
  typedef struct packed {
    int     slot;
    bit     restart;
    longint first_edge;
  } send_t;

  send_t  sends [$];
  send_t  sent_now;
  bit     send_complete [$];
  int     sends_queued   = 0;
  int     sends_done     = 0;
  bit     report_busy    = 1'b0;
  int     report_words   = 0;
  int     report_gap     = 0;
  bit     report_hold    = 1'b0;
  longint report_base    = 0;
  longint word_zero_edge = -1;

  function automatic void finish_send(bit complete);
    report_busy = 1'b0;
    send_complete.push_back(complete);
    sends_done++;
    if (complete)
      add_load(sent_now.slot);
  endfunction

  always @(negedge fab_clk) begin : report_sender
    bit offer;
    if (!report_busy && sends.size() != 0) begin
      sent_now     = sends.pop_front();
      report_busy  = 1'b1;
      report_words = 0;
      report_gap   = 0;
      report_abort = 1'b0;
      report_base  = rpt_port_words;
    end
    if (report_busy && !sent_now.restart && report_abort)
      finish_send(1'b0);
    if (report_busy && sent_now.restart && link_asserted())
      report_words = 0;

    offer = report_busy && fab_cycle + 1 >= sent_now.first_edge && report_gap == 0 && !report_hold;
    if (report_busy && !offer && report_gap > 0)
      report_gap--;
    if (offer) begin
      fab_rpt_valid = 1'b1;
      fab_rpt_data  = report_mem[(sent_now.slot - 1) * REPORT_WORDS + report_words];
      if (fab_rpt_ready) begin
        if (report_words == 0)
          word_zero_edge = fab_cycle + 1;
        report_words++;
        if (report_words == REPORT_WORDS)
          finish_send(1'b1);
        else if (random_stalls && $urandom_range(3, 0) == 0)
          report_gap = $urandom_range(3, 1);
      end
    end else begin
      fab_rpt_valid = 1'b0;
      fab_rpt_data  = $urandom;
    end
  end

  task automatic send_set(int slot, output bit complete, input bit restart = 1'b0,
                          input longint first_edge = 0);
    send_t entry;
    int    index;
    entry.slot       = slot;
    entry.restart    = restart;
    entry.first_edge = first_edge;
    if (!report_busy && sends.size() == 0) begin
      report_words = 0;
      report_abort = 1'b0;
    end
    index = sends_queued++;
    sends.push_back(entry);
    wait (sends_done > index);
    complete = send_complete[index];
  endtask

  task automatic program_set(int slot);
    ahb_write(REG_LAMBDA, lambda_of(slot));
    ahb_write(REG_BAND_EDGE, band_edge_of(slot));
  endtask

  task automatic wait_armed(int slot, bit clear = 1'b1);
    logic [31:0] status;
    int tries = 0;
    do begin
      repeat (6) @(negedge fab_clk);
      ahb_read(REG_STATUS, status);
      tries++;
    end while (!status[2] && tries < 3000);
    if (!status[2]) begin
      fail($sformatf("SET_ARMED not set for set %0d", slot));
    end else begin
      load_armed_ps[last_load] = now_ps();
      if (verbose)
        $display("set %0d (load %0d) armed, seen at %0.1f ns", slot, last_load, $realtime);
      if (clear)
        ahb_write(REG_STATUS, SET_ARMED);
    end
  endtask

  task automatic load_set(int slot, bit write_config = 1'b1);
    bit complete;
    if (write_config)
      program_set(slot);
    send_set(slot, complete);
    if (!complete)
      fail($sformatf("set %0d was cut", slot));
    wait_armed(slot);
  endtask

  // Waits until the slice would take word 0 at once, then offers word 0 for
  // edge P and has a register write end at edge P + offset. Word 0 is then
  // taken at edge P unless the write holds it back. With behind set, a write
  // of BAND_EDGE with its own value ends one cycle earlier, so that the
  // write at P + offset finds that configuration transfer still on its way.
  task automatic send_with_write(int slot, int offset, logic [11:0] address, logic [31:0] data,
                                 output bit complete, output longint write_end, output longint word_zero,
                                 input bit behind = 1'b0);
    longint planned;
    int     steady = 0;
    while (steady < 4) begin
      @(negedge fab_clk);
      steady = (fab_rpt_ready && rpt_taken == 0 && !report_busy) ? steady + 1 : 0;
    end
    planned = fab_cycle + 8;
    if (behind)
      ahb_queue(REG_BAND_EDGE, 1'b1, band_edge_of(slot), 3'd2, 2'b10, 1'b1, 0, planned + offset - 2, 1'b0, 1'b0);
    ahb_queue(address, 1'b1, data, 3'd2, 2'b10, 1'b1, 0, planned + offset - 1);
    fork
      ahb_run();
      send_set(slot, complete, 1'b0, planned);
    join
    write_end = ahb_end[0];
    word_zero = word_zero_edge;
    if (write_end != planned + offset)
      fail($sformatf("the register write ended at fab_clk edge %0d, not %0d", write_end, planned + offset));
    if (offset >= 0 && word_zero != planned)
      fail($sformatf("word 0 was taken at fab_clk edge %0d, not at edge %0d where the write was placed around it",
                     word_zero, planned));
  endtask

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------
  task automatic wait_started(int count);
    wait (blocks_started >= count);
  endtask

  task automatic wait_beat(int block, int beats);
    wait (started_block == block && started_beats >= beats);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  task automatic wait_active(int load);
    longint limit;
    limit = cycle + 30000;
    wait (active_load == load || cycle > limit);
    if (active_load != load)
      fail($sformatf("load %0d (slot %0d) did not take effect", load, slot_of_load(load)));
  endtask

  task automatic drain();
    longint limit;
    limit = cycle + 40000;
    wait ((orders.size() == 0 && !sending && pending.size() == 0 && !in_group) || cycle > limit);
    if (cycle > limit)
      fail($sformatf("blocks still in flight: %0d orders, %0d pending", orders.size(), pending.size()));
    wait_clk(LATENCY_LIMIT + 64);
  endtask

  bit stop_feed = 1'b0;

  // Keeps X and Y pairs coming from the case's blocks, in turn.
  task automatic feed_pairs();
    int pair = 0;
    while (!stop_feed) begin
      wait (orders.size() < 2 || stop_feed);
      if (!stop_feed) begin
        queue_pair(2 * pair);
        pair = (pair + 1) % (block_count / 2);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  bit started_once   = 1'b0;
  int blocks_earlier = 0;

  // The clocks come back to their phase at time 0 after this many ps.
  function automatic longint clock_repeat_ps();
    longint clk_ps;
    longint fab_ps;
    longint a;
    longint b;
    longint rest;
    clk_ps = longint'(clk_period_ns * 1000.0);
    fab_ps = longint'(fab_period_ns * 1000.0);
    a = clk_ps;
    b = fab_ps;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return clk_ps / a * fab_ps;
  endfunction

  // A section after the first of a run forgets the blocks and sets before
  // it, and waits for the phase of the clocks at time 0.
  task automatic restart_bench();
    longint repeat_ps;
    blocks_earlier += blocks_checked;
    load_count     = 0;
    last_load      = -1;
    slots_used     = '0;
    loads_used     = 0;
    blocks_started = 0;
    started_block  = -1;
    started_beats  = 0;
    blocks_checked = 0;
    delay_checked  = 0;
    group_cycles.delete();
    stop_feed      = 1'b0;
    skip_spacing   = 1'b0;
    no_pause       = 1'b0;
    resync         = 1'b0;
    earliest       = 0;
    last_start     = -100000;
    repeat_ps      = clock_repeat_ps();
    #(real'(repeat_ps - now_ps() % repeat_ps) / 1000.0);
  endtask

  // Checks start once both ports have been low for a few edges, when the
  // slice's synchronizers hold the reset like the bench's.
  task automatic start_up();
    bit restarted;
    restarted = started_once;
    if (restarted)
      restart_bench();
    started_once = 1'b1;
    forget_sets();
    load_vectors();
    #0.3;
    rst_n             = 1'b0;
    fab_rst_n         = 1'b0;
    core_reset_active = 1'b1;
    core_reset_count++;

    // A later section sets the seed again after the falling fab_clk edge at
    // 0.37 ns of the phase, which has no match at time 0, and draws the idle
    // bus again. It then gets the random stalls and noise of its own run.
    if (restarted) begin
      #0.1;
      void'($urandom(seed));
      ahb_bus_idle();
    end
    repeat (12) @(posedge fab_clk);
    checks_on = 1'b1;
    release_core_reset();
    release_fabric_reset();
    wait_fab(4);
  endtask

  // ---------------------------------------------------------------------------
  // Power-up on a loop bus
  // ---------------------------------------------------------------------------
  // fab_hready is the slave's own fab_hreadyout from time 0, both ports are
  // low from time 0 and the master stays idle, so the slave's data-phase flag
  // keeps its power-up value until both resets are asserted. fab_cycle counts
  // edges from power-up, as the table of power-up outputs does. The outputs
  // are fixed from edge 2 on, and fab_irq from edge 3.
  bit power_up_watch = 1'b0;

  always @(negedge fab_clk) begin : power_up_rules
    if (power_up_watch && fab_cycle >= 2) begin
      if (fab_asserted()) begin
        if (fab_hreadyout !== 1'b0 || fab_hresp !== 1'b0 || fab_hrdata !== 32'h0 ||
            (fab_cycle >= 3 && fab_irq !== 1'b0))
          fail($sformatf("power-up on the loop bus, after edge %0d in reset: fab_hreadyout %b, fab_hresp %b, fab_irq %b, fab_hrdata 0x%08h",
                         fab_cycle, fab_hreadyout, fab_hresp, fab_irq, fab_hrdata));
      end else begin
        if (fab_hreadyout !== 1'b1 || fab_hresp !== 1'b0)
          fail($sformatf("power-up on the loop bus, after edge %0d out of reset: fab_hreadyout %b and fab_hresp %b, expected 1 and 0",
                         fab_cycle, fab_hreadyout, fab_hresp));
        if (!fab_sync[3] && (fab_irq !== 1'b0 || fab_hrdata !== 32'h0))
          fail($sformatf("power-up on the loop bus, first cycle after the reset: fab_irq %b and fab_hrdata 0x%08h, expected 0",
                         fab_irq, fab_hrdata));
      end
    end
  end

  // The first transfers after the reset complete with OKAY and no wait
  // state, and the bus then goes back to the interconnect's wiring.
  task automatic power_up_on_loop();
    longint first;
    loop_bus       = 1'b1;
    power_up_watch = 1'b1;
    started_once   = 1'b1;
    forget_sets();
    load_vectors();
    core_reset_active = 1'b1;
    core_reset_count++;
    repeat (12) @(posedge fab_clk);
    checks_on = 1'b1;
    release_core_reset();
    release_fabric_reset();
    wait_fab(16);

    first = fab_cycle + 2;
    ahb_queue(REG_ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, first);
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0300_0000);
    ahb_queue(REG_LAMBDA, 1'b0);
    ahb_run();
    check_edges(0, first, first + 1, "first read after the power-up reset on the loop bus");
    check_edges(1, first + 1, first + 2, "write after it");
    check_edges(2, first + 2, first + 3, "read after the write");
    check_rdata(0, ID_VALUE, "first read after the power-up reset on the loop bus");
    check_rdata(2, 32'h0300_0000, "LAMBDA after the write on the loop bus");
    wait_fab(1);
    power_up_watch = 1'b0;
    loop_bus       = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    int first;
    int last;
    real rate;
    start_up();
    load_set(1);
    for (int b = 0; b < block_count; b++)
      queue_block(b);
    drain();
    if (blocks_checked != block_count)
      fail($sformatf("%0d of %0d blocks checked", blocks_checked, block_count));
    first = 2;
    last  = group_cycles.size() - 1;
    if (last - first < 8) begin
      fail("too few output blocks to measure the rate");
    end else begin
      rate = real'(BEATS_OUT * 4 * (last - first)) / real'(group_cycles[last] - group_cycles[first]);
      $display("FIGURE samples_per_cycle %0.4f", rate);
      if (rate < 0.75)
        fail($sformatf("sustained rate %0.4f samples per cycle is below 0.75", rate));
    end
  endtask

  task automatic run_set_update();
    bit complete;
    start_up();
    load_set(1);
    fork
      feed_pairs();
      begin
        wait_started(3);
        send_set(2, complete);
        if (!complete)
          fail("set 2 was cut");
        wait_armed(2);
        // word 0 of set 3 waits until set 2 has taken effect and its bank is free
        send_set(3, complete);
        if (!complete)
          fail("set 3 was cut");
        wait_armed(3);
        wait_started(blocks_started + 4 + blocks_started % 2);
        stop_feed = 1'b1;
      end
    join
    drain();
    if (slots_used[3:1] != 3'b111 || active_slot() != 3)
      fail($sformatf("sets used: %s, last %0d; expected 1, 2 and 3 in turn", slot_list(slots_used), active_slot()));
  endtask

  task automatic run_band_edge();
    random_stalls = 1'b1;
    start_up();
    for (int s = 1; s <= 4; s++) begin
      load_set(s);
      check_read(REG_BAND_EDGE, (band_edge_of(s) > 128) ? 32'd128 : band_edge_of(s), "BAND_EDGE");
      queue_pair(2 * (s - 1));
    end
    drain();
    if (slots_used[4:1] != 4'b1111)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  task automatic run_lambda_zero();
    random_stalls = 1'b1;
    start_up();
    ahb_write(REG_LAMBDA, 32'h0);
    check_read(REG_LAMBDA, 32'h1, "LAMBDA written as 0");
    load_set(1);
    check_read(REG_LAMBDA, 32'h1, "LAMBDA written as 0 again");
    queue_pair(0);
    load_set(2);
    queue_pair(2);
    load_set(3);
    queue_pair(4);
    drain();
    if (slots_used[3:1] != 3'b111)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  task automatic run_saturation();
    random_stalls = 1'b1;
    start_up();
    queue_pair(0);
    wait_started(1);
    load_set(1);
    for (int b = 2; b < block_count; b++)
      queue_block(b);
    drain();
    if (blocks_checked != block_count)
      fail($sformatf("%0d of %0d blocks checked", blocks_checked, block_count));
  endtask

  task automatic clear_and_check_status(logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] status;
    wait_fab(40);
    ahb_read(REG_STATUS, status);
    if ((status & mask) !== (want & mask))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h in bits 0x%08h", what, status, want, mask));
    ahb_write(REG_STATUS, FRAMING_ERROR | LATE_BLOCK);
  endtask

  task automatic run_framing();
    start_up();
    load_set(1);

    // late block, then normal blocks at the same latency
    queue_pair(0);
    queue_block(2, KIND_LATE, 0, 1'b1, 1'b0);
    queue_block(3);
    wait_started(4);
    clear_and_check_status(LATE_BLOCK, FRAMING_ERROR | LATE_BLOCK, "late block");

    // stray beat where beat 0 is expected
    queue_pair(4);
    queue_block(-1, KIND_STRAY, 0, 1'b0, 1'b0);
    queue_pair(6);
    wait_started(8);
    clear_and_check_status(FRAMING_ERROR, FRAMING_ERROR | LATE_BLOCK, "stray beat");

    // X block where a Y block is expected starts a new X block
    queue_block(8);
    queue_block(9);
    queue_block(10);
    wait_started(11);
    clear_and_check_status(FRAMING_ERROR, FRAMING_ERROR | LATE_BLOCK, "X block in place of Y");

    // Y block where an X block is expected is dropped
    queue_block(11, KIND_NORMAL, 0, 1'b0, 1'b0);
    queue_pair(12);
    wait_started(14);
    clear_and_check_status(FRAMING_ERROR, FRAMING_ERROR | LATE_BLOCK, "Y block in place of X");

    // beat 0 inside an X block, then an X block less than 256 cycles after
    // the cut block's start, both dropped
    queue_block(14, KIND_CUT, 30, 1'b1, 1'b0);
    queue_block(15, KIND_NORMAL, 0, 1'b0, 1'b0);
    queue_block(16, KIND_EARLY, 0, 1'b0, 1'b0);
    queue_pair(17);
    wait_started(19);
    clear_and_check_status(FRAMING_ERROR, FRAMING_ERROR, "beat 0 inside an X block");

    // beat 0 inside a Y block
    queue_block(19);
    queue_block(20, KIND_CUT, 30, 1'b1, 1'b0);
    queue_block(21, KIND_NORMAL, 0, 1'b0, 1'b0);
    queue_pair(22);
    wait_started(24);
    clear_and_check_status(FRAMING_ERROR, FRAMING_ERROR, "beat 0 inside a Y block");

    // last beat in cycle 127 is kept, in cycle 128 or 129 it is dropped and
    // the block is read with the buffer's old samples
    queue_block(24, KIND_LAST, 127);
    wait (orders.size() == 0 && !sending);
    clear_and_check_status(32'h0, FRAMING_ERROR | LATE_BLOCK, "last beat in cycle 127");
    queue_block(25, KIND_LAST, 128);
    wait (orders.size() == 0 && !sending);
    clear_and_check_status(LATE_BLOCK, FRAMING_ERROR | LATE_BLOCK, "last beat in cycle 128");
    queue_block(26, KIND_LAST, 129);
    wait (orders.size() == 0 && !sending);
    clear_and_check_status(LATE_BLOCK, FRAMING_ERROR | LATE_BLOCK, "last beat in cycle 129");
    queue_block(27);
    queue_pair(28);

    drain();
    clear_and_check_status(32'h0, FRAMING_ERROR | LATE_BLOCK, "after good blocks");
    if (blocks_checked != 23)
      fail($sformatf("%0d blocks checked, expected 23", blocks_checked));
  endtask

  // rst_n falls next to a clk edge in mid-block, while a set is sent and ID
  // is read in every fab_clk cycle, and rises next to a later edge. The fall
  // is placed where blk_in_ready would be 1 in the cycle before the reset is
  // asserted, so that the cycle in which it falls can be seen.
  task automatic core_edge_reset(bit fall_before, bit rise_before, int cut_block, int default_pair,
                                 int set_pair);
    bit     complete;
    longint fall;
    longint rise;
    longint asserted;
    longint released;
    longint fabric_asserted;
    longint first_read;
    longint beats_held;
    longint words_held;
    string  what;
    what   = edge_case("rst_n", fall_before, rise_before);
    resync = 1'b1;
    fork
      send_set(2, complete);
      begin
        wait (report_words >= 20);
        queue_block(cut_block, KIND_NORMAL, 0, 1'b1, 1'b0);
        queue_pair(default_pair);
        wait_beat(cut_block, 20);

        // a beat taken at the coming edge leaves blk_in_ready at 1 two cycles on
        do begin
          @(negedge clk);
          #(clk_period_ns / 4.0);
        end while (!(blk_in_valid && blk_in_ready));
        asserted = cycle + 3;
        while (!quiet_edge(1'b0, asserted - (fall_before ? 1 : 2), fall_before))
          asserted += 2;
        fall = asserted - (fall_before ? 1 : 2);

        first_read = fab_cycle + 2;
        ahb_queue(REG_ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, first_read);
        repeat (23)
          ahb_queue(REG_ID, 1'b0);
        fork
          ahb_run();
          begin
            port_at_edge(1'b0, 1'b0, fall, fall_before);
            core_reset_active = 1'b1;
            core_reset_count++;
            report_abort = 1'b1;
            fabric_asserted = fab_cycle + 2;
            fork
              begin
                expect_core_ready(asserted - 1, 1'b1, what);
                expect_core_ready(asserted, 1'b0, what);
                #(clk_period_ns / 4.0);
                beats_held = beats_taken;
              end
              begin
                expect_fabric_ready(fabric_asserted - 1, 1, 1, 0, what);
                expect_fabric_ready(fabric_asserted, 0, 1, 0, what);
                words_held = rpt_port_words;
              end
            join

            rise = asserted + 24;
            while (!quiet_edge(1'b0, rise, rise_before))
              rise++;
            released = second_stage_edge(rise, rise_before);
            port_at_edge(1'b0, 1'b1, rise, rise_before);
            expect_core_ready(released - 1, 1'b0, what);
            #(clk_period_ns / 4.0);
            if (beats_taken != beats_held)
              fail($sformatf("%s: %0d beats taken while the core logic was held in reset", what,
                             beats_taken - beats_held));
            if (rpt_port_words != words_held)
              fail($sformatf("%s: %0d report words taken while the reset was asserted on fab_clk", what,
                             rpt_port_words - words_held));
            wait_clk_edge(released);
            core_reset_active = 1'b0;
            expect_core_ready(released, 1'b1, what);
            wait_clk(2);
            if (last_start != released)
              fail($sformatf("%s: no X block started in the first cycle after the reset ends", what));
            if (verbose)
              $display("%s: port at clk edges %0d and %0d, asserted at %0d, released at %0d, on fab_clk at %0d",
                       what, fall, rise, asserted, released, fabric_asserted);
          end
        join
        for (int i = 0; i < 24; i++) begin
          check_edges(i, first_read + i, first_read + i + 1, {what, ", ID read"});
          check_rdata(i, ID_VALUE, {what, ", ID read"});
        end
      end
    join
    if (complete)
      fail($sformatf("%s: set 2 was not cut", what));
    drain();

    load_set(2, 1'b0);
    queue_pair(set_pair);
    drain();
    if (active_slot() != 2)
      fail($sformatf("%s: set %0d in use after the reset, expected 2", what, active_slot()));
  endtask

  // fab_rst_n falls next to a fab_clk edge while blocks flow, a set is sent
  // and ID reads meet the asserting edge, and rises next to a later edge. The
  // read whose data phase ends at the asserting edge ends with OKAY, and the
  // write taken at that edge is held and ends in ERROR. A set sent with
  // restart goes on offering through the reset and loads after it, any other
  // set is cut and the set of `slot` is loaded after the reset.
  task automatic fabric_edge_reset(bit fall_before, bit rise_before, int slot, bit restart);
    bit     complete;
    longint fall;
    longint rise;
    longint asserted;
    longint released;
    longint words_held;
    string  what;
    what = edge_case("fab_rst_n", fall_before, rise_before);
    fork
      send_set(restart ? slot : 2, complete, restart);
      begin
        wait (report_words >= 100);
        fall = fab_cycle + 6;
        while (!quiet_edge(1'b1, fall, fall_before))
          fall++;
        asserted = second_stage_edge(fall, fall_before);
        rise = asserted + 8;
        while (!quiet_edge(1'b1, rise, rise_before))
          rise++;
        released = second_stage_edge(rise, rise_before);

        ahb_queue(REG_ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, asserted - 2);
        ahb_queue(REG_ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, asserted - 1);
        ahb_queue(REG_LAMBDA, 1'b1, 32'h0ABC_0000, 3'd2, 2'b10, 1'b1, 0, asserted, 1'b1);
        ahb_queue(REG_LAMBDA, 1'b0);
        fork
          ahb_run();
          begin
            port_at_edge(1'b1, 1'b0, fall, fall_before);
            report_abort = 1'b1;
            expect_fabric_ready(asserted - 1, 1, 1, 0, what);
            expect_fabric_ready(asserted, 0, 0, 0, what);
            words_held = rpt_port_words;
            port_at_edge(1'b1, 1'b1, rise, rise_before);
            expect_fabric_ready(released - 1, 0, 0, 0, what);
            expect_fabric_ready(released, 0, 0, 1, what);
            if (rpt_port_words != words_held)
              fail($sformatf("%s: %0d report words taken while the fabric logic was held in reset", what,
                             rpt_port_words - words_held));
            expect_fabric_ready(released + 1, -1, 1, 1, what);
            expect_fabric_ready(released + 2, -1, 1, 0, what);
            if (verbose)
              $display("%s: port at fab_clk edges %0d and %0d, asserted at %0d, released at %0d", what, fall, rise,
                       asserted, released);
          end
        join
        check_edges(0, asserted - 2, asserted - 1, {what, ", read ending before the asserting edge"});
        check_edges(1, asserted - 1, asserted, {what, ", read ending at the asserting edge"});
        check_edges(2, asserted, released + 2, {what, ", write taken at the asserting edge"});
        check_edges(3, released + 2, released + 3, {what, ", read after the ERROR"});
        check_rdata(0, ID_VALUE, {what, ", read ending before the asserting edge"});
        check_rdata(1, ID_VALUE, {what, ", read ending at the asserting edge"});
        check_rdata(3, LAMBDA_RESET, {what, ", LAMBDA after the held write"});
        read_all(LAMBDA_RESET, BAND_EDGE_RESET, SET_ACTIVE, STICKY_BITS | SET_ACTIVE | SWAP_PENDING, 32'h0,
                 {what, ", first cycles after the reset"});
      end
    join
    if (restart && !complete)
      fail($sformatf("%s: set %0d did not load after the reset", what, slot));
    if (!restart && complete)
      fail($sformatf("%s: set 2 was not cut", what));

    if (restart)
      wait_armed(slot);
    else
      load_set(slot);
    wait_active(last_load);
    if (active_slot() != slot)
      fail($sformatf("%s: set %0d in use after the reset, expected %0d", what, active_slot(), slot));
  endtask

  task automatic run_core_reset();
    bit complete;
    start_up();
    load_set(1);

    // reset in mid-X block, the sender offering beats throughout; the next
    // X block is offered in the first cycle after the reset ends
    for (int b = 0; b < 6; b++)
      queue_block(b);
    queue_block(6, KIND_NORMAL, 0, 1'b1, 1'b1, 1'b1);
    queue_pair(7);
    wait_beat(6, 30);
    assert_core_reset();
    wait (cycle >= last_start + BLOCK_SPACING + 4);
    release_core_reset();
    check_read(REG_LAMBDA, lambda_of(1), "first cycle after core reset");
    check_read(REG_BAND_EDGE, band_edge_of(1), "after core reset");
    drain();

    // reset in mid-Y block; the rest of that block is offered and dropped
    queue_pair(9);
    queue_pair(11);
    wait_beat(10, 30);
    core_reset(20);
    drain();

    // reset in mid-set, then a whole set built with the programmed values
    fork
      send_set(2, complete);
      begin
        wait (report_words >= 200);
        core_reset(20);
      end
    join
    if (complete)
      fail("set 2 was not cut by the core reset");
    wait_fab(30);
    check_read(REG_STATUS, 32'h0, "no set after a set cut by core reset",
               SET_ARMED | SET_ACTIVE | SWAP_PENDING);
    load_set(2, 1'b0);
    queue_pair(13);
    queue_pair(15);
    drain();

    // port edges next to clk edges, both outcomes for each
    core_edge_reset(1'b1, 1'b0, 6, 7, 13);
    core_edge_reset(1'b0, 1'b1, 9, 11, 15);
    core_edge_reset(1'b1, 1'b1, 6, 7, 13);
    core_edge_reset(1'b0, 1'b0, 9, 11, 15);

    if (slots_used[2:0] != 3'b111)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
    if (blocks_checked < 10)
      fail($sformatf("only %0d blocks checked", blocks_checked));
  endtask

  task automatic run_fabric_reset();
    bit complete;
    start_up();
    load_set(1);
    fork
      feed_pairs();
      begin
        wait_started(3);
        wait_clk(100);
        check_read(REG_STATUS, SET_ACTIVE, "set active before fabric reset", SET_ACTIVE | SWAP_PENDING);
        fabric_reset(8);
        read_all(LAMBDA_RESET, BAND_EDGE_RESET, SET_ACTIVE, STICKY_BITS | SET_ACTIVE | SWAP_PENDING, 32'h0,
                 "first cycle after fabric reset in mid-traffic");
        watch_status(SET_ACTIVE, SET_ACTIVE | SWAP_PENDING, 16, "after fabric reset in mid-traffic");
        wait_fab(40);
        check_read(REG_STATUS, SET_ACTIVE, "set still active after fabric reset",
                   SET_ACTIVE | SWAP_PENDING);

        wait_started(blocks_started + 2);
        fork
          send_set(2, complete);
          begin
            wait (report_words >= 200);
            fabric_reset(8);
            read_all(LAMBDA_RESET, BAND_EDGE_RESET, SET_ACTIVE, STICKY_BITS | SET_ACTIVE | SWAP_PENDING,
                     32'h0, "first cycle after fabric reset in mid-set");
          end
        join
        if (complete)
          fail("set 2 was not cut by the fabric reset");

        load_set(3, 1'b0);

        // port edges next to fab_clk edges, both outcomes for each
        fabric_edge_reset(1'b1, 1'b0, 1, 1'b0);
        fabric_edge_reset(1'b0, 1'b1, 3, 1'b1);
        fabric_edge_reset(1'b1, 1'b1, 1, 1'b0);
        fabric_edge_reset(1'b0, 1'b0, 3, 1'b1);
        wait_started(blocks_started + 4 + blocks_started % 2);
        stop_feed = 1'b1;
      end
    join
    drain();
    if (slots_used[3:1] != 3'b101 || active_slot() != 3)
      fail($sformatf("sets used: %s, last %0d; expected 1 then 3", slot_list(slots_used), active_slot()));
  endtask

  task automatic run_registers();
    bit complete;
    longint write_end;
    longint word_zero;
    logic [31:0] status;
    logic [11:0] unmapped [$];
    random_stalls = 1'b1;
    start_up();

    // reset values and read-only words
    read_all(LAMBDA_RESET, BAND_EDGE_RESET, 32'h0, STICKY_BITS, 32'h0, "after reset");
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    check_read(REG_ID, ID_VALUE, "ID written");

    // fields, with a read directly after each write
    ahb_queue(REG_LAMBDA, 1'b1, 32'h1234_5678);
    ahb_queue(REG_LAMBDA, 1'b0);
    ahb_queue(REG_BAND_EDGE, 1'b1, 32'h0000_0055);
    ahb_queue(REG_BAND_EDGE, 1'b0);
    ahb_queue(REG_IRQ_ENABLE, 1'b1, 32'h0000_0005);
    ahb_queue(REG_IRQ_ENABLE, 1'b0);
    ahb_run();
    check_rdata(1, 32'h1234_5678, "LAMBDA read after write");
    check_rdata(3, 32'h0000_0055, "BAND_EDGE read after write");
    check_rdata(5, 32'h0000_0005, "IRQ_ENABLE read after write");

    ahb_write(REG_LAMBDA, 32'hFFFF_FFFF);
    check_read(REG_LAMBDA, 32'h7FFF_FFFF, "LAMBDA all ones");
    ahb_write(REG_LAMBDA, 32'h0);
    check_read(REG_LAMBDA, 32'h1, "LAMBDA written as 0");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_read(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_BAND_EDGE, 32'd0);
    check_read(REG_BAND_EDGE, 32'd0, "BAND_EDGE 0");
    ahb_write(REG_BAND_EDGE, 32'd128);
    check_read(REG_BAND_EDGE, 32'd128, "BAND_EDGE 128");
    ahb_write(REG_BAND_EDGE, 32'd129);
    check_read(REG_BAND_EDGE, 32'd128, "BAND_EDGE 129");
    ahb_write(REG_BAND_EDGE, 32'd255);
    check_read(REG_BAND_EDGE, 32'd128, "BAND_EDGE 255");
    ahb_write(REG_BAND_EDGE, 32'hFFFF_FF40);
    check_read(REG_BAND_EDGE, 32'h40, "BAND_EDGE upper bits set");

    // transfers that must write nothing
    ahb_write(REG_LAMBDA, 32'h0000_1111);
    ahb_write(REG_LAMBDA, 32'h0000_2222, 3'd0);
    ahb_write(REG_LAMBDA, 32'h0000_3333, 3'd1);
    ahb_write(REG_LAMBDA, 32'h0000_4444, 3'd3);
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_5555, 3'd2, 2'b00);
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_6666, 3'd2, 2'b01);
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_7777, 3'd2, 2'b10, 1'b0);
    ahb_queue(12'h000, 1'b0, 32'h0, 3'd2, 2'b00);
    ahb_queue(12'h014, 1'b1, 32'hFFFF_FFFF);
    ahb_queue(12'h800, 1'b1, 32'hFFFF_FFFF);
    ahb_run();
    check_read(REG_LAMBDA, 32'h0000_1111, "after ignored transfers");
    read_all(32'h0000_1111, 32'h40, 32'h0, 32'h7, 32'h0, "after unmapped writes");

    // another slave's wait states hold the slice's next address phase, so a
    // read of ID offered during them must show no data until it is taken
    ahb_queue(12'h040, 1'b1, 32'h0000_DEAD, 3'd2, 2'b10, 1'b0, 2);
    ahb_queue(REG_ID, 1'b0);
    ahb_queue(12'h044, 1'b0, 32'h0, 3'd2, 2'b10, 1'b0, 1);
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_9999);
    ahb_queue(REG_LAMBDA, 1'b0);
    ahb_run();
    check_edges(0, ahb_start[0], ahb_start[0] + 3, "write to another slave with two wait states");
    check_edges(1, ahb_start[0] + 3, ahb_start[0] + 4, "read of ID offered during the wait states");
    check_rdata(1, ID_VALUE, "ID read offered during wait states");
    check_rdata(4, 32'h0000_9999, "LAMBDA written after a wait state");

    // unmapped words, each register's offset with one address bit inverted
    // and a random spread, read while every register holds ones
    ahb_write(REG_LAMBDA, 32'h7FFF_FFFF);
    ahb_write(REG_BAND_EDGE, 32'h80);
    ahb_write(REG_IRQ_ENABLE, 32'h7);
    unmapped.delete();
    for (int bit_index = 2; bit_index < 12; bit_index++)
      for (int offset = 0; offset <= 16; offset += 4)
        if ((offset ^ (1 << bit_index)) >= 12'h014)
          unmapped.push_back(12'(offset ^ (1 << bit_index)));
    unmapped.push_back(12'hFF8);
    unmapped.push_back(12'hFFC);
    repeat (16)
      unmapped.push_back(12'($urandom_range(12'hFFC, 12'h020)) & 12'hFFC);
    foreach (unmapped[i])
      ahb_queue(unmapped[i], 1'b0);
    ahb_run();
    foreach (unmapped[i])
      check_rdata(i, 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));

    // writes of zero to the same words change nothing
    foreach (unmapped[i])
      ahb_queue(unmapped[i], 1'b1, 32'h0);
    ahb_run();
    read_all(32'h7FFF_FFFF, 32'h80, 32'h0, 32'h7, 32'h7, "after zeros to unmapped words");
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // sticky status from a late block and a stray beat
    queue_block(0, KIND_LATE, 0, 1'b1, 1'b0);
    queue_block(1);
    queue_block(-1, KIND_STRAY, 0, 1'b0, 1'b0);
    wait (orders.size() == 0 && !sending);
    wait_fab(40);
    check_read(REG_STATUS, FRAMING_ERROR | LATE_BLOCK, "late block and stray beat", 32'h7);
    check_irq(1'b0, "no enable");
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "FRAMING_ERROR enabled");
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "LATE_BLOCK enabled");
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    check_irq(1'b0, "SET_ARMED enabled, not set");
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    ahb_write(REG_STATUS, 32'h0);
    ahb_write(REG_STATUS, 32'h38);
    check_read(REG_STATUS, FRAMING_ERROR | LATE_BLOCK, "W1C with zeros", 32'h7);
    ahb_write(REG_STATUS, FRAMING_ERROR);
    check_read(REG_STATUS, LATE_BLOCK, "FRAMING_ERROR cleared", 32'h7);
    check_irq(1'b1, "LATE_BLOCK still set");
    ahb_write(REG_STATUS, LATE_BLOCK, 3'd0);
    check_read(REG_STATUS, LATE_BLOCK, "byte write to STATUS", 32'h7);
    ahb_write(REG_STATUS, LATE_BLOCK);
    check_read(REG_STATUS, 32'h0, "LATE_BLOCK cleared", 32'h7);
    check_irq(1'b0, "all cleared");
    drain();

    // a LAMBDA and BAND_EDGE write during a set applies to the next set and
    // is held back, with SET_READY at 0, while the set pauses
    ahb_write(REG_IRQ_ENABLE, 32'h4);
    program_set(1);
    fork
      send_set(1, complete);
      begin
        wait (report_words >= 200);
        report_hold = 1'b1;
        ahb_write(REG_LAMBDA, lambda_of(2));
        ahb_write(REG_BAND_EDGE, band_edge_of(2));
        watch_status(32'h0, SET_READY, 60, "configuration written during a paused set");
        if (report_words >= REPORT_WORDS)
          fail("set 1 ended before the pause");
        report_hold = 1'b0;
      end
    join
    if (!complete)
      fail("set 1 was cut");
    wait_armed(1, 1'b0);
    check_irq(1'b1, "SET_ARMED enabled");
    check_read(REG_STATUS, SET_ARMED | SWAP_PENDING, "set armed, no block yet",
               SET_ARMED | SET_ACTIVE | SWAP_PENDING | SET_READY);
    ahb_write(REG_STATUS, SET_ARMED);
    check_irq(1'b0, "SET_ARMED cleared");
    check_read(REG_LAMBDA, lambda_of(2), "LAMBDA written during a set");
    queue_pair(2);
    drain();
    wait_fab(40);
    check_read(REG_STATUS, SET_ACTIVE | SET_READY, "set in use, configuration sent after the set's last word",
               CORE_STATE | SET_ARMED);

    // with no register write since its word 0, word 0 of a new set is taken
    load_set(2, 1'b0);
    queue_pair(4);
    drain();
    wait_fab(40);
    check_read(REG_STATUS, SET_ACTIVE | SET_READY, "set in use, no write since, slice idle",
               SET_ARMED | SET_ACTIVE | SWAP_PENDING | SET_READY);

    // a write between sets is sent at once, with no report word
    ahb_write(REG_LAMBDA, 32'h0ABC_DEF0);
    check_config_sent("LAMBDA written between sets");
    ahb_write(REG_LAMBDA, lambda_of(3));
    check_config_sent("LAMBDA written back between sets");

    // a LAMBDA write whose data phase ends in the cycle in which word 0 is taken
    send_with_write(3, 0, REG_LAMBDA, lambda_of(4), complete, write_end, word_zero);
    if (!complete)
      fail("set 3 was cut");
    wait_armed(3);
    queue_pair(6);
    load_set(4, 1'b0);
    queue_pair(8);
    drain();
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    if (slots_used[4:0] != 5'b11111)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  task automatic run_idle_reset();
    bit complete;
    random_stalls = 1'b1;
    start_up();

    // fabric reset while idle, with a set armed
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    program_set(1);
    send_set(1, complete);
    if (!complete)
      fail("set 1 was cut");
    wait_armed(1, 1'b0);
    check_read(REG_STATUS, SET_ARMED | SWAP_PENDING, "set armed before fabric reset",
               SET_ARMED | SWAP_PENDING | SET_ACTIVE);
    check_irq(1'b1, "SET_ARMED enabled before fabric reset");
    fork
      begin
        assert_fabric_reset();
        repeat (8) @(posedge fab_clk);
        release_fabric_reset();
      end
      begin
        // a write taken in the last cycle of the reset is held, writes
        // nothing and ends in ERROR
        wait (fab_rst_n == 1'b0);
        ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_ABCD, 3'd2, 2'b10, 1'b1, 0, fab_cycle + 9, 1'b1, 1'b0);
      end
    join
    read_all(LAMBDA_RESET, BAND_EDGE_RESET, SWAP_PENDING, STICKY_BITS | CORE_STATE, 32'h0,
             "first cycle after fabric reset while idle");
    watch_status(SWAP_PENDING, CORE_STATE, 16, "after fabric reset while idle");
    check_irq(1'b0, "after fabric reset");
    wait_fab(40);
    check_read(REG_STATUS, SWAP_PENDING, "set kept armed through fabric reset", CORE_STATE);

    // the armed set takes effect at an X block taken during a fabric reset
    assert_fabric_reset();
    queue_pair(0);
    wait_started(1);
    wait_clk(64);
    release_fabric_reset();
    read_all(LAMBDA_RESET, BAND_EDGE_RESET, SET_ACTIVE, STICKY_BITS | SET_ACTIVE | SWAP_PENDING, 32'h0,
             "first cycle after a fabric reset across a set swap");
    watch_status(SET_ACTIVE, SET_ACTIVE | SWAP_PENDING, 16, "after a fabric reset across a set swap");
    drain();

    // core reset while idle
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    program_set(2);
    ahb_write(REG_STATUS, 32'h7);
    assert_core_reset();
    repeat (32) @(posedge clk);
    release_core_reset();
    read_all(lambda_of(2), band_edge_of(2), 32'h0, SET_ACTIVE | SWAP_PENDING | 32'h7, 32'h3,
             "first cycle after core reset while idle");
    load_set(2, 1'b0);
    queue_pair(2);
    drain();
    if (slots_used[2:1] != 2'b11)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  task automatic run_report_restart();
    bit     complete;
    longint at_fall;
    longint at_assert;
    longint refused;
    start_up();
    resync = 1'b1;
    program_set(1);
    fork
      feed_pairs();
      begin
        wait_started(2);
        fork
          send_set(1, complete, 1'b1);
          begin
            // rst_n falls after the edge that takes word 199, and the
            // sender goes on offering words until the reset stops them
            wait (report_busy);
            wait (rpt_port_words - report_base == 200);
            assert_core_reset();
            at_fall = rpt_port_words - report_base;
            wait (!fab_sync[2] || !core_fab_sync[2]);
            at_assert = rpt_port_words - report_base;
            refused   = rpt_refused;
            $display("report_restart: %0d words taken when rst_n fell, %0d when the reset was asserted on fab_clk",
                     at_fall, at_assert);
            if (at_fall != 200)
              fail($sformatf("%0d words of the set taken when rst_n fell, not 200", at_fall));
            repeat (24) @(posedge clk);
            release_core_reset();
            wait (report_words != 0);
            $display("report_restart: word 0 offered and not taken in %0d fab_clk cycles after the reset",
                     rpt_refused - refused);
            if (rpt_refused - refused < 2)
              fail("word 0 was not offered while fab_rpt_ready was 0 after the reset");
          end
        join
        if (!complete)
          fail("set 1 did not load after the core reset");
        wait_armed(1);
        wait_active(last_load);
        wait_started(blocks_started + 4 + blocks_started % 2);
        stop_feed = 1'b1;
      end
    join
    drain();
    if (slots_used[1:0] != 2'b11 || active_slot() != 1)
      fail($sformatf("sets used: %s, last %0d; expected the default set, then set 1", slot_list(slots_used),
                     active_slot()));
  endtask

  task automatic run_default_delay();
    start_up();

    // blocks before any set
    queue_pair(0);
    queue_pair(2);
    drain();

    load_set(1);
    queue_pair(4);
    queue_pair(6);
    drain();
    check_read(REG_STATUS, SET_ACTIVE, "set 1 in use", SET_ACTIVE);

    // blocks after a core reset that cleared the set
    core_reset(24);
    wait_fab(30);
    check_read(REG_STATUS, 32'h0, "no set after the core reset", SET_ACTIVE | SWAP_PENDING);
    queue_pair(8);
    queue_pair(10);
    drain();

    if (blocks_checked != block_count)
      fail($sformatf("%0d of %0d blocks checked", blocks_checked, block_count));
    if (delay_checked != 8)
      fail($sformatf("%0d blocks compared with their input under the default set, expected 8", delay_checked));
    if (slots_used[1:0] != 2'b11)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  // A reset port falls `phase` of its period after an edge, in a set and
  // with beats offered, and rises after 20 ns. In the first cycle after the
  // reset ends a beat and word 0 are offered and LAMBDA is read.
  task automatic phase_reset(bit fabric, real phase);
    longint rise;
    longint refused;
    logic [31:0] word;

    if (fabric) begin
      fabric_port(1'b0, phase);
      report_abort = 1'b1;
      repeat (9) @(posedge fab_clk);
      fabric_port(1'b1, phase);
    end else begin
      assert_core_reset(phase);
      repeat (22) @(posedge clk);
      core_port(1'b1, phase);
    end
    rise = fab_cycle;
    ahb_queue(REG_LAMBDA, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, rise + 3);

    fork
      if (!fabric) begin
        repeat (2) @(posedge clk);
        core_reset_active = 1'b0;
        wait_clk(2);
        if (last_start != first_cycle_after)
          fail($sformatf("no X block started in the first cycle after the core reset (phase %0.1f)", phase));
      end
      begin
        wait (fab_sync[2] && core_fab_sync[2]);
        @(posedge fab_clk);
        word = report_mem[(sent_now.slot - 1) * REPORT_WORDS];
        if (fab_rpt_valid !== 1'b1 || fab_rpt_data !== word)
          fail("word 0 was not offered in the first cycle after the reset ends");
      end
      begin
        ahb_run();
        check_edges(0, rise + 3, rise + 4, $sformatf("LAMBDA read in the first cycle after the reset (phase %0.1f)", phase));
        check_rdata(0, LAMBDA_RESET, "LAMBDA read in the first cycle after the reset");
      end
    join
  endtask

  task automatic run_reset_phase();
    real phases [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    bit  complete;
    int  slot = 1;
    start_up();
    no_pause = 1'b1;
    resync   = 1'b1;
    fork
      feed_pairs();
      begin
        send_set(slot, complete, 1'b1);
        wait_armed(slot);
        wait_active(last_load);
        for (int index = 0; index < 10; index++) begin
          slot = 3 - slot;
          fork
            send_set(slot, complete, 1'b1);
            begin
              wait (report_busy && report_words >= 50 + 41 * index);
              if (verbose)
                $display("%s reset at phase %0.1f", pick(index % 2, "fabric", "core"), phases[index / 2]);
              phase_reset(index % 2, phases[index / 2]);
            end
          join
          if (!complete)
            fail($sformatf("set %0d did not load after reset %0d", slot, index));
          wait_armed(slot);
          wait_active(last_load);
        end
        wait_started(blocks_started + 2 + blocks_started % 2);
        stop_feed = 1'b1;
      end
    join
    drain();
    if (loads_used < 11)
      fail($sformatf("%0d sets took effect, expected 11", loads_used));
  endtask

  // Power-up on a loop bus, then one fabric reset for each row of the
  // register rules around a reset; the port falls after edge `fall` and rises
  // ten cycles later.
  task automatic run_ahb_reset();
    longint fall;
    longint rise;
    power_up_on_loop();

    // data phase ending at the asserting edge, read in the first cycle after
    ahb_write(REG_LAMBDA, 32'h0300_0000);
    ahb_write(REG_BAND_EDGE, 32'd50);
    fall = fab_cycle + 6;
    rise = fall + 10;
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0123_4567, 3'd2, 2'b10, 1'b1, 0, fall + 1);
    ahb_queue(REG_LAMBDA, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, rise + 3);
    ahb_queue(REG_BAND_EDGE, 1'b0);
    ahb_queue(REG_LAMBDA, 1'b1, lambda_of(1));
    fork
      fabric_reset_at(fall, rise);
      ahb_run();
    join
    check_edges(0, fall + 1, fall + 2, "write whose data phase ends at the asserting edge");
    check_edges(1, rise + 3, rise + 4, "read in the first cycle after the reset");
    check_rdata(1, LAMBDA_RESET, "LAMBDA after a write that met the reset");
    check_rdata(2, BAND_EDGE_RESET, "BAND_EDGE after the reset");
    load_set(1, 1'b0);
    queue_pair(0);
    drain();

    // data phase open after the asserting edge, then a read that follows the ERROR
    ahb_write(REG_LAMBDA, 32'h0300_0000);
    ahb_write(REG_BAND_EDGE, 32'd50);
    fall = fab_cycle + 6;
    rise = fall + 10;
    ahb_queue(REG_BAND_EDGE, 1'b1, 32'd17, 3'd2, 2'b10, 1'b1, 0, fall + 2, 1'b1);
    ahb_queue(REG_BAND_EDGE, 1'b0);
    ahb_queue(REG_LAMBDA, 1'b0);
    fork
      fabric_reset_at(fall, rise);
      ahb_run();
    join
    check_edges(0, fall + 2, rise + 4, "write taken at the asserting edge");
    check_edges(1, rise + 4, rise + 5, "read directly after the ERROR");
    check_rdata(1, BAND_EDGE_RESET, "BAND_EDGE after a held write");
    check_rdata(2, LAMBDA_RESET, "LAMBDA after a held write");
    load_set(2, 1'b0);
    queue_pair(2);
    drain();

    // address phase taken while the reset is asserted
    ahb_write(REG_LAMBDA, 32'h0300_0000);
    ahb_write(REG_BAND_EDGE, 32'd50);
    fall = fab_cycle + 6;
    rise = fall + 10;
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0777_0000, 3'd2, 2'b10, 1'b1, 0, fall + 5, 1'b1);
    ahb_queue(REG_LAMBDA, 1'b0);
    ahb_queue(REG_BAND_EDGE, 1'b1, band_edge_of(3));
    ahb_queue(REG_BAND_EDGE, 1'b0);
    fork
      fabric_reset_at(fall, rise);
      ahb_run();
    join
    check_edges(0, fall + 5, rise + 4, "write taken while the reset is asserted");
    check_edges(1, rise + 4, rise + 5, "read directly after the ERROR");
    check_rdata(1, LAMBDA_RESET, "LAMBDA after a write taken in reset");
    check_rdata(3, band_edge_of(3), "BAND_EDGE written after the ERROR");
    load_set(3, 1'b0);
    queue_pair(4);
    drain();

    // read held by the reset gets 0 with its ERROR
    fall = fab_cycle + 6;
    rise = fall + 10;
    ahb_queue(REG_ID, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, fall + 2, 1'b1);
    ahb_queue(REG_ID, 1'b0);
    fork
      fabric_reset_at(fall, rise);
      ahb_run();
    join
    check_edges(0, fall + 2, rise + 4, "read taken at the asserting edge");
    check_rdata(0, 32'h0, "read answered with ERROR");
    check_rdata(1, ID_VALUE, "ID read directly after the ERROR");

    // a second reset asserted in the first cycle of the ERROR cuts it, and
    // the held write gets a new ERROR after that reset
    fall = fab_cycle + 6;
    rise = fall + 10;
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0555_0000, 3'd2, 2'b10, 1'b1, 0, fall + 2, 1'b1);
    ahb_queue(REG_LAMBDA, 1'b0);
    fork
      begin
        fabric_reset_at(fall, rise);
        fabric_reset_at(rise + 1, rise + 11);
      end
      ahb_run();
    join
    check_edges(0, fall + 2, rise + 15, "write held through two resets");
    check_edges(1, rise + 15, rise + 16, "read directly after the second ERROR");
    check_rdata(1, LAMBDA_RESET, "LAMBDA after a write held through two resets");

    if (slots_used[3:1] != 3'b111)
      fail($sformatf("sets used: %s", slot_list(slots_used)));
  endtask

  // Slots 1 and 2 hold the first set of each pair under the two LAMBDA
  // values, slots 3 and 4 the second set. The LAMBDA write ends at six
  // offsets from the planned word 0, then again at the three earlier ones
  // behind a BAND_EDGE transfer. Without a transfer under way, the
  // configuration reaches the core before word 0 leaves the report FIFO,
  // because the request toggle and the write pointer pass synchronizers of
  // the same length and the core takes the value a cycle before the engine
  // can take word 0. Only a transfer under way shows that word 0 waits.
  task automatic run_config_timing();
    bit          complete;
    longint      write_end;
    longint      word_zero;
    logic [31:0] lambda_old;
    logic [31:0] lambda_new;
    bit          applies;
    bit          behind;
    int          offset;
    int          pair = 0;
    start_up();
    ahb_write(REG_LAMBDA, lambda_of(1));
    lambda_old = lambda_of(1);
    for (int index = 0; index < 9; index++) begin
      behind = index >= 6;
      offset = behind ? index - 9 : index - 3;
      lambda_new = (lambda_old == lambda_of(1)) ? lambda_of(2) : lambda_of(1);
      send_with_write(1, offset, REG_LAMBDA, lambda_new, complete, write_end, word_zero, behind);
      if (!complete)
        fail($sformatf("first set at offset %0d was cut", offset));

      // a write that ends before the cycle of word 0 applies to its set
      applies = write_end < word_zero;
      load_slot[last_load] = ((applies ? lambda_new : lambda_old) == lambda_of(1)) ? 1 : 2;
      $display("config_timing: offset %0d%s, write ended at fab_clk edge %0d, word 0 taken at edge %0d, %s",
               offset, pick(behind, " behind a BAND_EDGE transfer", ""), write_end, word_zero,
               pick(applies, "the set uses the new LAMBDA", "the next set uses it"));
      if (applies != (offset < 0))
        fail($sformatf("offset %0d: the write %s the set of that word 0, not as placed", offset,
                       pick(applies, "applies to", "misses")));
      wait_armed(slot_of_load(last_load));
      queue_pair(2 * (pair++ % (block_count / 2)));

      send_set(3, complete);
      if (!complete)
        fail($sformatf("second set at offset %0d was cut", offset));
      load_slot[last_load] = (lambda_new == lambda_of(1)) ? 3 : 4;
      wait_armed(slot_of_load(last_load));
      queue_pair(2 * (pair++ % (block_count / 2)));
      lambda_old = lambda_new;
    end
    drain();
    if (loads_used != 18)
      fail($sformatf("%0d sets took effect, expected 18", loads_used));
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  task automatic drive_clocks();
    realtime high;
    realtime low;
    high = $floor(clk_period_ns * 500.0) / 1000.0;
    low  = clk_period_ns - high;
    fork
      forever begin
        #(low) clk = 1'b1;
        #(high) clk = 1'b0;
      end
      begin
        #0.37;
        forever begin
          #(fab_period_ns / 2.0) fab_clk = 1'b1;
          #(fab_period_ns / 2.0) fab_clk = 1'b0;
        end
      end
    join
  endtask

  task automatic run_section(string name);
    case_name     = name;
    random_stalls = 1'b0;
    case (name)
      "workload":       run_workload();
      "set_update":     run_set_update();
      "band_edge":      run_band_edge();
      "lambda_zero":    run_lambda_zero();
      "saturation":     run_saturation();
      "framing":        run_framing();
      "core_reset":     run_core_reset();
      "fabric_reset":   run_fabric_reset();
      "registers":      run_registers();
      "idle_reset":     run_idle_reset();
      "report_restart": run_report_restart();
      "default_delay":  run_default_delay();
      "reset_phase":    run_reset_phase();
      "ahb_reset":      run_ahb_reset();
      "config_timing":  run_config_timing();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  // Three runs take a second section, which starts from both resets and with
  // its own case, but from the state that the first section left.
  task automatic run_test();
    string sections [$];
    sections.push_back(test_name);
    case (test_name)
      "core_reset": sections.push_back("report_restart");
      "registers":  sections.push_back("config_timing");
      "idle_reset": sections.push_back("reset_phase");
      default:      ;
    endcase
    foreach (sections[i]) begin
      run_section(sections[i]);
      if (sections.size() > 1)
        $display("section %s: blocks checked %0d, errors so far %0d", sections[i], blocks_checked, errors);
    end

    if (first_latency >= 0)
      $display("FIGURE latency_cycles %0d", first_latency);
    else
      fail("no output block was seen");
    $display("blocks checked %0d, errors %0d", blocks_earlier + blocks_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.889;
    void'($urandom(seed));
    ahb_bus_idle();
    fork
      drive_clocks();
      run_test();
      begin
        #200000;
        fail($sformatf("watchdog: %s still running at 200 us", test_name));
        $finish;
      end
    join_none
  end

endmodule
