// =============================================================================
// txpe_io_tb.sv : unit test of block framing and output packing
// =============================================================================

`timescale 1ps / 1ps

module txpe_io_tb;

  localparam int PERIOD = 889;
  localparam int SKEW   = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic rst;
  logic rst_n_sync;

  txpe_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst),
    .rst_n_out (rst_n_sync)
  );

  // ===========================================================================
  // Input buffer
  // ===========================================================================
  logic         blk_in_valid = 1'b0;
  logic         blk_in_ready;
  logic         blk_in_first = 1'b0;
  logic         blk_in_pol = 1'b0;
  logic [127:0] blk_in_data = '0;
  logic         block_start;
  logic         block_pol;
  logic [1:0]   block_coef_sel = 2'd0;
  logic         framing_error;
  logic         late_block;
  logic         out_valid;
  logic         out_first;
  logic         out_pol;
  logic [1:0]   out_coef_sel;
  logic [31:0]  out_data;

  txpe_inbuf u_inbuf (
    .clk            (clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .test_enable    (1'b0),
    .blk_in_valid   (blk_in_valid),
    .blk_in_ready   (blk_in_ready),
    .blk_in_first   (blk_in_first),
    .blk_in_pol     (blk_in_pol),
    .blk_in_data    (blk_in_data),
    .block_start    (block_start),
    .block_pol      (block_pol),
    .block_coef_sel (block_coef_sel),
    .framing_error  (framing_error),
    .late_block     (late_block),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_pol        (out_pol),
    .out_coef_sel   (out_coef_sel),
    .out_data       (out_data)
  );

  // ---------------------------------------------------------------------------
  // Reference framing, applied at the middle of every cycle
  // ---------------------------------------------------------------------------
  typedef enum int {M_HUNT, M_EXPECT_X, M_EXPECT_Y, M_IN_BLOCK} frame_state_t;

  frame_state_t m_state = M_HUNT;
  int           m_start = -100000;
  int           m_count = 0;
  int           m_written = 0;
  int           m_bank = 1;
  int           m_pol = 0;
  logic [31:0]  m_memory [2][256];
  int           last_take = -10;

  // expected stream, by cycle
  logic [31:0]  expect_data     [int];
  logic         expect_first    [int];
  logic         expect_pol      [int];
  int           expect_block    [int];
  int           expect_error    [int];
  int           expect_late     [int];
  int           expect_start    [int];
  logic [1:0]   block_sel       [int];
  int           read_cycle      [int];

  int           blocks_started = 0;
  int           blocks_read = 0;
  int           errors_flagged = 0;
  int           lates_flagged = 0;
  int           beats_taken = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  task automatic model_reset();
    m_state = M_HUNT;
    m_start = -100000;
    m_count = 0;
    m_written = 0;
    m_bank = 1;
    expect_data.delete();
    expect_first.delete();
    expect_pol.delete();
    expect_block.delete();
    expect_error.delete();
    expect_late.delete();
    expect_start.delete();
    read_cycle.delete();
  endtask

  task automatic model_start(input int now, input int pol);
    m_state = M_IN_BLOCK;
    m_start = now;
    m_count = 1;
    m_written = 1;
    m_bank = 1 - m_bank;
    m_pol = pol;
    expect_start[now + 2] = pol;
    read_cycle[now + 130] = now;
    blocks_started++;
  endtask

  task automatic model_error(input int now);
    expect_error[now + 2] = 1;
    m_state = M_HUNT;
  endtask

  task automatic model_beat(input int now, input logic first, input logic pol, input logic [127:0] data);
    int age;
    age = now - m_start;
    if (m_state == M_IN_BLOCK && age >= 256) begin
      m_state = m_pol ? M_EXPECT_X : M_EXPECT_Y;
    end
    case (m_state)
      M_IN_BLOCK: begin
        if (first) begin
          model_error(now);
        end else begin
          if (age <= 127) begin
            m_memory[m_bank][4 * m_count + 0] = data[31:0];
            m_memory[m_bank][4 * m_count + 1] = data[63:32];
            m_memory[m_bank][4 * m_count + 2] = data[95:64];
            m_memory[m_bank][4 * m_count + 3] = data[127:96];
            m_written++;
          end
          m_count++;
        end
      end
      M_EXPECT_X: begin
        if (first && !pol) begin
          model_start(now, 0);
        end else begin
          model_error(now);
        end
      end
      M_EXPECT_Y: begin
        if (first) begin
          if (!pol) begin
            expect_error[now + 2] = 1;
          end
          model_start(now, pol);
        end else begin
          model_error(now);
        end
      end
      default: begin
        if (first && !pol && age >= 256) begin
          model_start(now, 0);
        end
      end
    endcase
    if (m_state == M_IN_BLOCK && m_start == now) begin
      m_memory[m_bank][0] = data[31:0];
      m_memory[m_bank][1] = data[63:32];
      m_memory[m_bank][2] = data[95:64];
      m_memory[m_bank][3] = data[127:96];
    end
  endtask

  // block read: the bank as it stands in cycle 130, in column order
  task automatic model_read(input int now);
    int start;
    start = read_cycle[now];
    if (m_written < 64) begin
      expect_late[now] = 1;
    end
    for (int t = 0; t < 256; t++) begin
      expect_data[now + 2 + t] = m_memory[m_bank][(t >> 4) + 16 * (t & 15)];
      expect_first[now + 2 + t] = (t == 0);
      expect_pol[now + 2 + t] = m_pol[0];
      expect_block[now + 2 + t] = start;
    end
    blocks_read++;
  endtask

  logic expect_ready;

  always @(negedge clk) begin
    if (!rst_n_sync) begin
      model_reset();
      last_take = -10;
      check(blk_in_ready == 1'b0, "ready while in reset");
    end else begin
      expect_ready = (last_take != cycle - 1) && !(m_count == 64 && cycle - m_start <= 255 && m_state == M_IN_BLOCK);
      check(blk_in_ready == expect_ready, $sformatf("ready %0d, expected %0d", blk_in_ready, expect_ready));

      if (read_cycle.exists(cycle)) begin
        model_read(cycle);
      end

      if (blk_in_valid && blk_in_ready) begin
        last_take = cycle;
        beats_taken++;
        model_beat(cycle, blk_in_first, blk_in_pol, blk_in_data);
      end

      check(framing_error == expect_error.exists(cycle), "framing_error pulse");
      check(late_block == expect_late.exists(cycle), "late_block pulse");
      check(block_start == expect_start.exists(cycle), "block_start pulse");
      if (framing_error) begin
        errors_flagged++;
      end
      if (late_block) begin
        lates_flagged++;
      end
      if (block_start && expect_start.exists(cycle)) begin
        check(block_pol == expect_start[cycle][0], "block_pol");
        block_sel[cycle - 2] = 2'($urandom);
        block_coef_sel = block_sel[cycle - 2];
      end

      check(out_valid == expect_data.exists(cycle), $sformatf("out_valid %0d", out_valid));
      if (out_valid && expect_data.exists(cycle)) begin
        check(out_data == expect_data[cycle], $sformatf("out_data %h, expected %h", out_data, expect_data[cycle]));
        check(out_first == expect_first[cycle], "out_first");
        check(out_pol == expect_pol[cycle], "out_pol");
        check(out_coef_sel == block_sel[expect_block[cycle]], "out_coef_sel");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sender
  // ---------------------------------------------------------------------------
  logic sampled_take;

  always @(negedge clk) begin
    sampled_take = blk_in_valid & blk_in_ready;
  end

  task automatic idle(input int cycles);
    blk_in_valid = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #SKEW;
    end
  endtask

  // Offer one beat until it is taken. Called and returning just after an edge.
  task automatic offer(input logic first, input logic pol);
    blk_in_valid = 1'b1;
    blk_in_first = first;
    blk_in_pol = pol;
    blk_in_data = {$urandom, $urandom, $urandom, $urandom};
    do begin
      @(posedge clk);
      #SKEW;
    end while (!sampled_take);
    blk_in_valid = 1'b0;
  endtask

  // kind: 0 normal, 1 gaps, 2 late, 3 no first beat, 4 wrong polarization,
  // 5 first beat within the block, 6 short block, 7 to 9 last beat taken in
  // cycle 127, 128 or 129
  task automatic send_block(input int kind, input logic pol);
    int beats;
    beats = (kind == 6) ? 1 + $urandom_range(0, 40) : 64;
    for (int beat = 0; beat < beats; beat++) begin
      logic first;
      logic this_pol;
      first = (beat == 0);
      this_pol = pol;
      if (kind == 3 && beat == 0) begin
        first = 1'b0;
      end
      if (kind == 4 && beat == 0) begin
        this_pol = !pol;
      end
      if (kind == 5 && beat == 30) begin
        first = 1'b1;
        this_pol = 1'b0;
      end
      if (kind == 1) begin
        idle($urandom_range(0, 1));
      end
      if (kind == 2 && beat == 50) begin
        idle(20);
      end
      if (kind >= 7 && beat == 63) begin
        idle(kind - 4);
      end
      offer(first, this_pol);
    end
  endtask

  task automatic wait_cycle(input int target);
    blk_in_valid = 1'b0;
    while (cycle < target) begin
      @(posedge clk);
      #SKEW;
    end
  endtask

  // Beats at the edges of the block window: an X beat 0 while hunting in
  // cycle 255 (dropped) and 257 (taken), then a last beat in cycle 255.
  task automatic send_window_edges(input logic pol);
    int start_cycle;
    offer(1'b1, 1'b0);
    start_cycle = cycle - 1;
    offer(1'b1, 1'b0);
    wait_cycle(start_cycle + 255);
    offer(1'b1, 1'b0);
    offer(1'b1, 1'b0);
    start_cycle = cycle - 1;
    for (int beat = 1; beat < 63; beat++) begin
      offer(1'b0, 1'b0);
    end
    wait_cycle(start_cycle + 255);
    offer(1'b0, 1'b0);
    send_block(0, 1'b1);
  endtask

  // ===========================================================================
  // Output stage
  // ===========================================================================
  logic         res_valid = 1'b0;
  logic         res_first = 1'b0;
  logic [31:0]  res_data = '0;
  logic         smp_out_valid;
  logic [127:0] smp_out_data;

  txpe_outbuf u_outbuf (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .in_valid      (res_valid),
    .in_first      (res_first),
    .in_data       (res_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data)
  );

  logic [127:0] expect_beat [int];
  int           beats_out = 0;
  int           stream_start = 0;
  bit           stream_open = 0;

  function automatic logic [15:0] saturate12(input logic [15:0] value);
    if ($signed(value) > 2047) begin
      return 16'd2047;
    end
    if ($signed(value) < -2048) begin
      return 16'hF800;
    end
    return value;
  endfunction

  always @(negedge clk) begin
    if (!rst_n_sync) begin
      expect_beat.delete();
      stream_open = 0;
    end else begin
      if (res_valid) begin
        int t;
        t = res_first ? 0 : cycle - stream_start;
        if (res_first) begin
          stream_start = cycle;
          stream_open = 1;
        end
        if (stream_open && t >= 64 && t < 256) begin
          int j;
          int lane;
          int due;
          j = (t - 64) / 4;
          lane = (t - 64) % 4;
          due = stream_start + 64 + 4 * j + 3 + 2;
          if (!expect_beat.exists(due)) begin
            expect_beat[due] = '0;
          end
          expect_beat[due][32 * lane +: 32] = {saturate12(res_data[31:16]), saturate12(res_data[15:0])};
        end
      end
      check(smp_out_valid == expect_beat.exists(cycle), "smp_out_valid");
      if (smp_out_valid && expect_beat.exists(cycle)) begin
        check(smp_out_data == expect_beat[cycle], $sformatf("smp_out_data %h, expected %h", smp_out_data, expect_beat[cycle]));
        beats_out++;
      end
    end
  end

  // Upstream units share the core reset, so a stream stops with it.
  task automatic send_stream(input int length);
    logic [15:0] edges [8] = '{16'h7FFF, 16'h8000, 16'd2047, 16'd2048, 16'hF800, 16'hF7FF, 16'd0, 16'hFFFF};
    for (int t = 0; t < length && rst_n_sync; t++) begin
      res_valid = 1'b1;
      res_first = (t == 0);
      case ($urandom_range(0, 3))
        0: res_data = {edges[$urandom_range(0, 7)], edges[$urandom_range(0, 7)]};
        1: res_data = {16'($signed(12'($urandom))), 16'($signed(12'($urandom)))};
        default: res_data = $urandom;
      endcase
      @(posedge clk);
      #SKEW;
    end
    res_valid = 1'b0;
    res_first = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  // The port falls between edges. Ready keeps its own rule up to the second
  // edge after the fall and is 0 from just after it. Callers hold the port
  // low for 16 ns or more, the shortest reset allowed.
  task automatic core_reset(input int cycles);
    #(PERIOD / 4);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(rst_n_sync == 1'b1, "core reset asserted at the first edge after the port fell");
    @(posedge clk);
    #1;
    check(rst == 1'b1 && blk_in_ready == 1'b0, "ready not 0 just after the second edge after the port fell");
    repeat (cycles) begin
      @(posedge clk);
    end
    #SKEW;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_sync == 1'b0, "core reset released at the first edge after the port rose");
  endtask

  logic pol_next;

  initial begin
    int kind;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #SKEW;
    rst_n = 1'b1;
    @(posedge rst_n_sync);
    #SKEW;

    // a beat in the first cycle after reset is taken
    check(blk_in_ready == 1'b1, "ready in the first cycle after reset");

    // directed: a Y block and a stray beat while hunting, then X and Y
    send_block(0, 1'b1);
    send_block(0, 1'b0);
    send_block(0, 1'b1);
    send_block(0, 1'b0);
    send_block(0, 1'b1);

    // directed: each framing case
    send_block(3, 1'b0);
    send_block(0, 1'b0);
    send_block(4, 1'b1);
    send_block(0, 1'b1);
    send_block(5, 1'b0);
    send_block(0, 1'b0);
    send_block(2, 1'b1);
    send_block(0, 1'b0);
    send_block(6, 1'b1);
    send_block(0, 1'b0);
    send_block(0, 1'b1);
    send_block(7, 1'b0);
    send_block(8, 1'b1);
    send_block(9, 1'b0);
    send_block(0, 1'b1);
    send_window_edges(1'b0);

    // random traffic with core resets in mid-block
    pol_next = 1'b0;
    for (int block = 0; block < 60; block++) begin
      kind = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 9) : 0;
      if (block == 20 || block == 41) begin
        fork
          send_block(0, pol_next);
          begin
            repeat ($urandom_range(20, 120)) @(posedge clk);
            core_reset(18);
            @(posedge rst_n_sync);
          end
        join
        pol_next = 1'b0;
        continue;
      end
      idle($urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : 0);
      send_block(kind, pol_next);
      pol_next = !pol_next;
    end
    idle(600);

    // output stage: blocks with gaps, back to back, and cut by reset
    for (int block = 0; block < 12; block++) begin
      send_stream(256);
      if (block % 3 == 0) begin
        idle($urandom_range(1, 40));
      end
    end
    fork
      send_stream(256);
      begin
        repeat (150) @(posedge clk);
        core_reset(18);
        @(posedge rst_n_sync);
      end
    join
    idle(3);
    send_stream(256);
    idle(20);

    $display("blocks started %0d, read %0d, beats taken %0d, framing errors %0d, late blocks %0d, output beats %0d",
             blocks_started, blocks_read, beats_taken, errors_flagged, lates_flagged, beats_out);
    check(errors_flagged >= 6, "framing cases not reached");
    check(lates_flagged >= 2, "late block not reached");
    check(beats_out >= 13 * 48, "output beat count");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
