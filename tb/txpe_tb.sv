// =============================================================================
// txpe_tb.sv : self-checking top-level testbench of the slice
// =============================================================================

`timescale 1ns / 1ps

module txpe_tb;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------
  localparam int BEATS_IN      = 64;
  localparam int BEATS_OUT     = 48;
  localparam int REPORT_WORDS  = 516;
  localparam int BLOCK_SPACING = 256;
  localparam int LATENCY_LIMIT = 1072;
  localparam int MAX_BLOCKS    = 32;
  localparam int MAX_SLOTS     = 8;
  localparam int MAX_SETS      = MAX_SLOTS - 1;
  localparam int INFO_WORDS    = 2 + MAX_BLOCKS + 2 * MAX_SETS;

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
  logic         rst_n         = 1'b1;
  logic         fab_clk       = 1'b0;
  logic         fab_rst_n     = 1'b1;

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
  logic         fab_hready    = 1'b1;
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
  int     seed          = 1;
  bit     random_stalls = 1'b0;
  bit     verbose       = 1'b0;
  int     errors        = 0;

  longint cycle     = 0;
  longint fab_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns, clk cycle %0d)", message, $realtime, cycle);
    $error("%s", message);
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
    folder = {"tests/cases/", test_name};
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
  // Reset state
  // ---------------------------------------------------------------------------
  bit     resets_applied    = 1'b0;
  bit     core_reset_active = 1'b1;
  bit     fab_reset_active  = 1'b1;
  int     core_reset_count  = 0;
  longint core_reset_cycle  = -1;

  // ---------------------------------------------------------------------------
  // Coefficient set tracking
  // ---------------------------------------------------------------------------
  // Slot 0 is unit gain, slot s the case's report set s. A set becomes a
  // candidate for an X block once its last word was taken before the block
  // started, and is required once SET_ARMED was seen before the block started.
  longint          sent_ps   [0:MAX_SLOTS-1];
  longint          armed_ps  [0:MAX_SLOTS-1];
  int              active_slot = 0;
  int              pair_slot   = 0;
  logic [MAX_SLOTS-1:0] slots_used = '0;
  bit              set_waiting = 1'b0;

  function automatic void forget_sets();
    foreach (sent_ps[s]) begin
      sent_ps[s]  = NEVER;
      armed_ps[s] = NEVER;
    end
    active_slot = 0;
    pair_slot   = 0;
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

  bit     sending         = 1'b0;
  order_t current;
  int     beat            = 0;
  int     order_epoch     = 0;
  int     stall_beat      = -1;
  bit     skip_spacing    = 1'b0;
  longint earliest        = 0;
  longint last_start      = -100000;
  longint last_taken      = -100000;
  longint hold_low_until  = 0;
  longint offered_since   = 0;
  int     blocks_started  = 0;
  int     started_block   = -1;
  int     started_beats   = 0;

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
    if (skip_spacing || current.kind == KIND_STRAY || current.kind == KIND_EARLY) begin
      skip_spacing = 1'b0;
    end else begin
      spacing = last_start + BLOCK_SPACING + (random_stalls ? $urandom_range(24, 0) : 0);
      if (earliest < spacing)
        earliest = spacing;
    end
    offered_since = -1;
  endfunction

  always @(negedge clk) begin : sender
    bit   offer;
    bit   ready;
    logic [127:0] noise;

    ready = blk_in_ready;

    // Port rules, checked every cycle
    if (resets_applied && !rst_n && ready)
      fail("blk_in_ready is 1 while rst_n is asserted");
    if (!core_reset_active && ready && cycle == last_taken + 1)
      fail("blk_in_ready is 1 in the cycle after a beat was taken");
    if (!core_reset_active && ready && cycle < hold_low_until)
      fail($sformatf("blk_in_ready is 1 %0d cycles after a block start, before 256", cycle - last_start));

    // An order cut by a core reset gives way at the first cycle after it
    if (sending && current.abandon && order_epoch != core_reset_count && !core_reset_active) begin
      sending      = 1'b0;
      skip_spacing = 1'b1;
      earliest     = cycle;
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
  longint group_cycles [$];
  logic [MAX_SLOTS-1:0] candidates;
  logic [MAX_SLOTS-1:0] still_equal;
  int     mismatch_sample [0:MAX_SLOTS-1];
  logic [31:0] mismatch_want [0:MAX_SLOTS-1];
  logic [31:0] mismatch_got  [0:MAX_SLOTS-1];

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

  function automatic int lowest(logic [MAX_SLOTS-1:0] mask);
    for (int s = 0; s < MAX_SLOTS; s++)
      if (mask[s])
        return s;
    return -1;
  endfunction

  function automatic void open_group();
    longint latency;
    int     required;

    group = pending.pop_front();
    in_group = 1'b1;
    out_beat = 0;
    group_cycles.push_back(cycle);

    latency = cycle - group.start_cycle;
    if (first_latency < 0) begin
      first_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles is above the limit of %0d", latency, LATENCY_LIMIT));
    end else if (latency != first_latency && !latency_failed) begin
      latency_failed = 1'b1;
      fail($sformatf("block %0d latency %0d cycles differs from the first block's %0d",
                     group.block, latency, first_latency));
    end

    candidates = '0;
    if (group.check) begin
      if (pol_of(group.block) == 1'b0) begin
        required = active_slot;
        for (int s = 1; s <= set_count; s++)
          if (armed_ps[s] < group.start_ps && s > required)
            required = s;
        for (int s = 0; s <= set_count; s++)
          if (s >= required && (s == active_slot || (s > active_slot && sent_ps[s] < group.start_ps)))
            candidates[s] = 1'b1;
      end else begin
        candidates[pair_slot] = 1'b1;
      end
      candidates = candidates & slots_of(group.block);
      if (candidates == '0)
        fail($sformatf("block %0d has no expected output for the sets it may use", group.block));
    end
    still_equal = candidates;
    foreach (mismatch_sample[s]) mismatch_sample[s] = -1;
  endfunction

  function automatic void compare_beat();
    logic [127:0] want;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (still_equal[s]) begin
        want = expect_mem[(s * block_count + group.block) * BEATS_OUT + out_beat];
        if (want !== smp_out_data) begin
          still_equal[s] = 1'b0;
          for (int lane = 3; lane >= 0; lane--)
            if (want[32*lane +: 32] !== smp_out_data[32*lane +: 32]) begin
              mismatch_sample[s] = 64 + 4 * out_beat + lane;
              mismatch_want[s]   = want[32*lane +: 32];
              mismatch_got[s]    = smp_out_data[32*lane +: 32];
            end
        end
      end
    end
  endfunction

  function automatic void close_group();
    int chosen;
    int shown;
    in_group = 1'b0;
    if (!group.check || candidates == '0)
      return;
    blocks_checked++;
    if (still_equal == '0) begin
      shown = candidates[active_slot] ? active_slot : lowest(candidates);
      fail($sformatf("block %0d (%s, started at cycle %0d) differs from the model under set %0d: sample %0d is %s, expected %s (allowed sets: %s)",
                     group.block, pol_of(group.block) ? "Y" : "X", group.start_cycle, shown,
                     mismatch_sample[shown], sample_text(mismatch_got[shown]),
                     sample_text(mismatch_want[shown]), slot_list(candidates)));
      return;
    end
    chosen = still_equal[active_slot] ? active_slot : lowest(still_equal);
    if (verbose)
      $display("block %0d output matches set %0d", group.block, chosen);
    if (pol_of(group.block) == 1'b0) begin
      active_slot = chosen;
      pair_slot   = chosen;
    end
    slots_used[chosen] = 1'b1;
  endfunction

  always @(negedge clk) begin : monitor
    if (resets_applied && !core_reset_active) begin
      if (smp_out_valid) begin
        if (cycle == core_reset_cycle) begin
          // beat of a block cut by the reset asserted in this cycle
        end else if (!in_group) begin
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
    end else if (resets_applied && smp_out_valid && cycle != core_reset_cycle) begin
      fail("smp_out_valid during a core reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric-side port rules
  // ---------------------------------------------------------------------------
  always @(negedge fab_clk) begin : fabric_rules
    if (resets_applied && (!rst_n || !fab_rst_n) && fab_rpt_ready)
      fail("fab_rpt_ready is 1 while a reset is asserted");
    if (resets_applied && !fab_reset_active && (fab_hreadyout !== 1'b1 || fab_hresp !== 1'b0))
      fail($sformatf("fab_hreadyout %b and fab_hresp %b, expected 1 and 0", fab_hreadyout, fab_hresp));
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // A data phase is taken to last while fab_hready is 0, so fab_hrdata is
  // only judged where no read can be in its data phase.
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
    if (fab_hready || !read_phase) begin
      read_phase   = fab_hsel && fab_htrans[1] && fab_hready && !fab_hwrite;
      read_address = fab_haddr;
    end
  end

  always @(negedge fab_clk) begin : read_data_rules
    if (resets_applied && !read_phase && fab_hrdata !== 32'h0)
      fail($sformatf("fab_hrdata is 0x%08h outside the data phase of a read", fab_hrdata));
    if (resets_applied && read_phase && !fab_reset_active && read_address[1:0] == 2'b00 &&
        (fab_hrdata & ~readable_bits(read_address)) !== 32'h0)
      fail($sformatf("read of 0x%03h gives 0x%08h, with reserved or unmapped bits 0x%08h set",
                     read_address, fab_hrdata, fab_hrdata & ~readable_bits(read_address)));
  end

  // ---------------------------------------------------------------------------
  // Word 0 readiness
  // ---------------------------------------------------------------------------
  // The words taken are counted as the slice counts them. After the last word
  // of a set, word 0 of the next one waits for that set to take effect, which
  // needs an X block start. After a LAMBDA or BAND_EDGE write, word 0 waits
  // for the value to reach the core. The value leaves on the edge after the
  // write at the earliest and then passes two clk flops, so word 0 can't be
  // ready in either of the two fab_clk cycles after the write.
  int rpt_taken      = 0;
  bit config_address = 1'b0;
  int config_guard   = 0;

  always @(posedge fab_clk) begin : report_count
    if (!rst_n || !fab_rst_n) begin
      rpt_taken      = 0;
      set_waiting    = 1'b0;
      config_address = 1'b0;
    end else begin
      if (fab_rpt_valid && fab_rpt_ready) begin
        if (rpt_taken == REPORT_WORDS - 1) begin
          rpt_taken   = 0;
          set_waiting = 1'b1;
        end else begin
          rpt_taken++;
        end
      end
      if (config_address)
        config_guard = 2;
      config_address = fab_hsel && fab_htrans[1] && fab_hready && fab_hwrite && fab_hsize == 3'd2 &&
                       (fab_haddr == REG_LAMBDA || fab_haddr == REG_BAND_EDGE);
    end
  end

  always @(negedge fab_clk) begin : word_zero_rules
    if (resets_applied && rpt_taken == 0 && fab_rpt_ready) begin
      if (set_waiting)
        fail("fab_rpt_ready is 1 at word 0 before the previous set could take effect");
      if (config_guard > 0)
        fail($sformatf("fab_rpt_ready is 1 at word 0 %0d fab_clk cycles after a configuration write",
                       3 - config_guard));
    end
    if (config_guard > 0)
      config_guard--;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  int report_words = 0;
  bit report_abort = 1'b0;
  bit report_hold  = 1'b0;

  function automatic void flush_core();
    pending.delete();
    in_group       = 1'b0;
    hold_low_until = 0;
    last_taken     = -100000;
    forget_sets();
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_count++;
    core_reset_cycle = cycle;
    report_abort = 1'b1;
    flush_core();
    #0.001;
    if (blk_in_ready)
      fail("blk_in_ready did not fall at once when rst_n was asserted");
    if (fab_rpt_ready)
      fail("fab_rpt_ready did not fall at once when rst_n was asserted");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    // the reset ends at the second edge, so the caller acts in the cycle after it
    repeat (2) @(posedge clk);
    core_reset_active = 1'b0;
  endtask

  task automatic core_reset(int hold_cycles);
    assert_core_reset();
    repeat (hold_cycles) @(posedge clk);
    release_core_reset();
  endtask

  task automatic assert_fabric_reset();
    @(posedge fab_clk);
    #(fab_period_ns / 4.0);
    fab_rst_n = 1'b0;
    fab_reset_active = 1'b1;
    report_abort = 1'b1;
    #0.001;
    if (fab_rpt_ready)
      fail("fab_rpt_ready did not fall at once when fab_rst_n was asserted");
  endtask

  task automatic release_fabric_reset();
    @(posedge fab_clk);
    #(fab_period_ns / 4.0);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    fab_reset_active = 1'b0;
  endtask

  task automatic fabric_reset(int hold_cycles);
    assert_fabric_reset();
    repeat (hold_cycles) @(posedge fab_clk);
    release_fabric_reset();
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic        ready;
    logic [31:0] wdata;
  } ahb_op_t;

  ahb_op_t     ahb_ops   [$];
  logic [31:0] ahb_rdata [$];

  function automatic void ahb_queue(logic [11:0] address, logic write, logic [31:0] wdata = '0,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                    logic select = 1'b1, logic ready = 1'b1);
    ahb_op_t op;
    op.address = address;
    op.write   = write;
    op.size    = size;
    op.trans   = trans;
    op.select  = select;
    op.ready   = ready;
    op.wdata   = wdata;
    ahb_ops.push_back(op);
  endfunction

  function automatic void ahb_bus_idle();
    fab_hsel   = 1'b0;
    fab_htrans = 2'b00;
    fab_haddr  = 12'($urandom);
    fab_hwrite = 1'($urandom);
    fab_hsize  = 3'd2;
    fab_hready = 1'b1;
  endfunction

  // Runs the queued transfers back to back, one address phase a cycle. Read
  // data is taken in the middle of the data phase, before the next inputs
  // change, which equals taking it at the edge that ends the phase.
  task automatic ahb_run();
    ahb_op_t previous;
    bit      has_previous = 1'b0;
    ahb_rdata.delete();
    while (ahb_ops.size() != 0 || has_previous) begin
      @(negedge fab_clk);
      if (has_previous) begin
        ahb_rdata.push_back(fab_hrdata);
        fab_hwdata   = previous.write ? previous.wdata : $urandom;
        has_previous = 1'b0;
      end else begin
        fab_hwdata = $urandom;
      end
      if (ahb_ops.size() != 0) begin
        previous     = ahb_ops.pop_front();
        has_previous = 1'b1;
        fab_hsel     = previous.select;
        fab_haddr    = previous.address;
        fab_htrans   = previous.trans;
        fab_hwrite   = previous.write;
        fab_hsize    = previous.size;
        fab_hready   = previous.ready;
        fab_hburst   = 3'($urandom);
        fab_hprot    = 4'($urandom);
      end else begin
        ahb_bus_idle();
      end
    end
    @(negedge fab_clk);
    fab_hwdata = $urandom;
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
    if ((ahb_rdata[index] & mask) !== (want & mask))
      fail($sformatf("%s: read %0d gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, index, ahb_rdata[index], want, mask));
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
  // Report sender
  // ---------------------------------------------------------------------------
  task automatic program_set(int slot);
    ahb_write(REG_LAMBDA, lambda_of(slot));
    ahb_write(REG_BAND_EDGE, band_edge_of(slot));
  endtask

  // Sends the 516 words of a set. With collide set, a register write is
  // placed so that its data phase is the cycle in which word 0 is taken.
  task automatic send_set(int slot, output bit complete, input bit collide = 1'b0,
                          input logic [11:0] address = '0, input logic [31:0] data = '0);
    int gap = 0;
    report_abort = 1'b0;
    report_words = 0;
    complete     = 1'b0;

    if (collide) begin
      do @(negedge fab_clk); while (!fab_rpt_ready && !report_abort);
      fab_hsel   = 1'b1;
      fab_haddr  = address;
      fab_htrans = 2'b10;
      fab_hwrite = 1'b1;
      fab_hsize  = 3'd2;
      fab_hready = 1'b1;
      @(negedge fab_clk);
      fab_hwdata = data;
      ahb_bus_idle();
      if (!fab_rpt_ready)
        fail("fab_rpt_ready fell in the data phase of a register write, so word 0 could not meet it");
      fab_rpt_valid = 1'b1;
      fab_rpt_data  = report_mem[(slot - 1) * REPORT_WORDS];
      if (fab_rpt_ready)
        report_words = 1;
    end

    while (report_words < REPORT_WORDS && !report_abort) begin
      @(negedge fab_clk);
      if (report_abort)
        break;
      if (gap > 0 || report_hold) begin
        if (gap > 0)
          gap--;
        fab_rpt_valid = 1'b0;
        fab_rpt_data  = $urandom;
        continue;
      end
      fab_rpt_valid = 1'b1;
      fab_rpt_data  = report_mem[(slot - 1) * REPORT_WORDS + report_words];
      if (fab_rpt_ready) begin
        report_words++;
        if (random_stalls && $urandom_range(3, 0) == 0)
          gap = $urandom_range(3, 1);
      end
    end
    @(negedge fab_clk);
    fab_rpt_valid = 1'b0;
    fab_rpt_data  = $urandom;
    if (report_words == REPORT_WORDS && !report_abort) begin
      complete      = 1'b1;
      sent_ps[slot] = now_ps();
    end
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
      armed_ps[slot] = now_ps();
      if (verbose)
        $display("set %0d armed, seen at %0.1f ns", slot, $realtime);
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
  task automatic start_up();
    forget_sets();
    load_vectors();
    #0.3;
    rst_n            = 1'b0;
    fab_rst_n        = 1'b0;
    resets_applied   = 1'b1;
    core_reset_count = 1;
    repeat (12) @(posedge fab_clk);
    release_core_reset();
    release_fabric_reset();
    wait_fab(4);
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
    if (slots_used[3:1] != 3'b111 || active_slot != 3)
      fail($sformatf("sets used: %s, last %0d; expected 1, 2 and 3 in turn", slot_list(slots_used), active_slot));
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
    core_reset(8);
    drain();

    // reset in mid-set, then a whole set built with the programmed values
    fork
      send_set(2, complete);
      begin
        wait (report_words >= 200);
        core_reset(8);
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
        wait_started(blocks_started + 4 + blocks_started % 2);
        stop_feed = 1'b1;
      end
    join
    drain();
    if (slots_used[3:1] != 3'b101 || active_slot != 3)
      fail($sformatf("sets used: %s, last %0d; expected 1 then 3", slot_list(slots_used), active_slot));
  endtask

  task automatic run_registers();
    bit complete;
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
    ahb_queue(REG_LAMBDA, 1'b1, 32'h0000_8888, 3'd2, 2'b10, 1'b1, 1'b0);
    ahb_queue(12'h014, 1'b1, 32'hFFFF_FFFF);
    ahb_queue(12'h800, 1'b1, 32'hFFFF_FFFF);
    ahb_run();
    check_read(REG_LAMBDA, 32'h0000_1111, "after ignored transfers");
    read_all(32'h0000_1111, 32'h40, 32'h0, 32'h7, 32'h0, "after unmapped writes");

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

    // a LAMBDA write whose data phase ends as word 0 is taken
    send_set(3, complete, 1'b1, REG_LAMBDA, lambda_of(4));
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
        // a write in the last cycle of the reset must be ignored
        wait (fab_rst_n == 1'b0);
        repeat (8) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_hsel   = 1'b1;
        fab_haddr  = REG_LAMBDA;
        fab_htrans = 2'b10;
        fab_hwrite = 1'b1;
        fab_hsize  = 3'd2;
        @(negedge fab_clk);
        fab_hwdata = 32'h0000_ABCD;
        ahb_bus_idle();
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

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "set_update":   run_set_update();
      "band_edge":    run_band_edge();
      "lambda_zero":  run_lambda_zero();
      "saturation":   run_saturation();
      "framing":      run_framing();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers":    run_registers();
      "idle_reset":   run_idle_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    if (first_latency >= 0)
      $display("FIGURE latency_cycles %0d", first_latency);
    else
      fail("no output block was seen");
    $display("blocks checked %0d, errors %0d", blocks_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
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
