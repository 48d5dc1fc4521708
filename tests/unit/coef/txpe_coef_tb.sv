// =============================================================================
// txpe_coef_tb.sv : unit testbench of the coefficient engine
// =============================================================================

`timescale 1ns / 1ps

module txpe_coef_tb;

  localparam int LATENCY    = 25;
  localparam int MAX_CASES  = 16;
  localparam int MAX_WORDS  = 16 * 1100;
  localparam int FIFO_DEPTH = 16;
  localparam int FIELDS     = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         abort = 1'b0;
  logic         fifo_valid = 1'b0;
  logic         fifo_ready;
  logic         fifo_start = 1'b0;
  logic [31:0]  fifo_data = '0;
  logic [30:0]  cfg_lambda = '0;
  logic [7:0]   cfg_band_edge = '0;
  logic         set_ready = 1'b0;
  logic         shadow_bank = 1'b0;
  logic         set_done;
  logic         engine_idle;
  logic         rd_en = 1'b0;
  logic         rd_bank = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [127:0] rd_data;

  always #0.4445 clk = ~clk;

  txpe_coef dut (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .test_enable   (1'b0),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_start    (fifo_start),
    .fifo_data     (fifo_data),
    .cfg_lambda    (cfg_lambda),
    .cfg_band_edge (cfg_band_edge),
    .set_ready     (set_ready),
    .shadow_bank   (shadow_bank),
    .set_done      (set_done),
    .engine_idle   (engine_idle),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // Inputs change just after the rising edge and outputs are read at the
  // falling edge, because the engine runs on a clock derived from clk.

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0]  header   [1 + FIELDS * MAX_CASES];
  logic [32:0]  words    [MAX_WORDS];
  logic [127:0] expected [256 * MAX_CASES];
  int           cases;
  int           case_first [MAX_CASES];
  int           errors = 0;
  longint       cycle = 0;
  string        vectors;

  function automatic int unsigned field(input int index, input int item);
    return header[1 + FIELDS * index + item];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/coef";
    end
    $readmemh({vectors, "/cases.hex"}, header);
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/expected.hex"}, expected);
    cases = header[0];
    if (cases < 1 || cases > MAX_CASES) begin
      $error("vector files missing or malformed in %s", vectors);
      $finish;
    end
    case_first[0] = 0;
    for (int c = 1; c < cases; c++) begin
      case_first[c] = case_first[c - 1] + field(c - 1, 7);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Report FIFO and control models
  // ---------------------------------------------------------------------------

  logic [32:0] fifo [$];
  int          source_next = 0;
  int          source_end = 0;
  int          pace = 0;
  int          pace_count = 0;
  int          pops = 0;
  longint      first_pop_cycle = 0;
  longint      last_pop_cycle = 0;
  longint      previous_pop_cycle = -10;
  int          most_waiting = 0;
  logic        allow = 1'b0;
  logic        armed = 1'b0;
  int          current_case = 0;

  // set_ready is the control's view: nothing armed, engine idle, bank free
  always @(posedge clk) begin
    #0.1;
    fifo_valid = (fifo.size() > 0) && !rst && !abort;
    if (fifo.size() > 0) begin
      fifo_start = fifo[0][32];
      fifo_data = fifo[0][31:0];
    end else begin
      fifo_start = 1'b0;
      fifo_data = $urandom;
    end
    set_ready = allow && engine_idle && !armed;

    // the engine must latch the configuration with the start word
    if (fifo_valid && fifo_start) begin
      cfg_lambda = field(current_case, 0);
      cfg_band_edge = field(current_case, 1);
    end else begin
      cfg_lambda = $urandom;
      cfg_band_edge = $urandom;
    end
  end

  always @(negedge clk) begin
    logic pop;
    // armed from the cycle after set_done, as a register would be
    if (set_done) begin
      armed = 1'b1;
    end
    pop = fifo_valid && fifo_ready;
    if ((rst || abort) && fifo_ready) begin
      $error("fifo_ready in reset or abort");
      errors++;
    end
    if (engine_idle && fifo_valid && fifo_start && !set_ready && fifo_ready) begin
      $error("start word offered without set_ready");
      errors++;
    end
    if (pop) begin
      if (cycle - previous_pop_cycle < 2) begin
        $error("pops in consecutive cycles");
        errors++;
      end
      if (pops == 0) begin
        first_pop_cycle = cycle;
      end
      previous_pop_cycle = cycle;
      last_pop_cycle = cycle;
      pops++;
      void'(fifo.pop_front());
    end

    // Paced delivery adds four words every nine cycles, and none in reset
    pace_count = (pace_count + 1) % 9;
    if (source_next < source_end && fifo.size() < FIFO_DEPTH && !rst && !abort) begin
      if (pace == 0 || pace_count == 0 || pace_count == 2 || pace_count == 4 || pace_count == 6) begin
        fifo.push_back(words[source_next]);
        source_next++;
      end
    end
    if (fifo.size() > most_waiting) begin
      most_waiting = fifo.size();
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read-back
  // ---------------------------------------------------------------------------

  typedef struct {
    int   index;
    logic bank;
  } readback_t;

  readback_t readbacks [$];
  int        reads_checked = 0;
  logic      request_valid [2];
  logic [7:0] request_addr [2];
  int        request_case [2];

  always @(posedge clk) begin
    #0.1;
    rd_en = 1'b0;
    rd_bank = $urandom;
    rd_addr = $urandom;
    if (readbacks.size() > 0 && !rst) begin
      rd_en = 1'b1;
      rd_bank = readbacks[0].bank;
      rd_addr = 8'(readbacks[0].index % 256);
    end
  end

  always @(negedge clk) begin
    if (request_valid[1]) begin
      if (rd_data !== expected[256 * request_case[1] + request_addr[1]]) begin
        if (errors < 30) begin
          $error("case %0d word %0d: got %032x expected %032x", request_case[1], request_addr[1], rd_data,
                 expected[256 * request_case[1] + request_addr[1]]);
        end
        errors++;
      end
      reads_checked++;
    end
    request_valid[1] = request_valid[0];
    request_addr[1] = request_addr[0];
    request_case[1] = request_case[0];
    request_valid[0] = rd_en;
    request_addr[0] = rd_addr;
    if (rd_en) begin
      request_case[0] = readbacks[0].index / 256;
      void'(readbacks.pop_front());
    end
  end

  task automatic read_bank(input int index, input logic bank);
    readback_t entry;
    for (int w = 0; w < 256; w++) begin
      entry.index = 256 * index + w;
      entry.bank = bank;
      readbacks.push_back(entry);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  int     sets_done = 0;
  longint done_cycle = 0;

  always @(negedge clk) begin
    if (!rst && set_done) begin
      sets_done++;
      done_cycle = cycle;
      if (engine_idle) begin
        $error("engine_idle with set_done");
        errors++;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    logic bank_of [MAX_CASES];
    wait_cycles(6);
    rst = 1'b0;
    wait_cycles(3);

    for (int c = 0; c < cases; c++) begin
      int start_sets;
      int burst;
      // A reset also stops the read port, so the read-back finishes first
      if (field(c, 2) == 2) begin
        wait (readbacks.size() == 0);
        wait_cycles(4);
      end

      current_case = c;
      pops = 0;
      most_waiting = 0;
      pace = field(c, 5);
      source_next = case_first[c];
      source_end = case_first[c] + field(c, 7);
      if (field(c, 2) != 0) begin
        source_end = case_first[c] + field(c, 3);
      end
      bank_of[c] = shadow_bank;
      start_sets = sets_done;
      burst = (field(c, 5) == 0) && (field(c, 6) == 0) && (field(c, 7) == 516);

      // set_ready waits until the start word has been offered for a while
      if (field(c, 6) != 0) begin
        allow = 1'b0;
        wait (fifo_valid && fifo_start);
        wait_cycles(field(c, 6));
        if (pops != 0) begin
          $error("case %0d: start word taken before set_ready", c);
          errors++;
        end
      end
      allow = 1'b1;

      // Cut the first set by an abort or a reset so many cycles after its
      // last word, clear the FIFO as the reset would, then send the rest
      if (field(c, 2) != 0) begin
        wait (pops == field(c, 3));
        repeat (field(c, 4)) @(posedge clk);
        #0.1;
        if (field(c, 2) == 1) begin
          abort = 1'b1;
        end else begin
          rst = 1'b1;
        end
        fifo.delete();
        source_end = case_first[c] + field(c, 7);
        wait_cycles(3);
        @(posedge clk);
        #0.1;
        abort = 1'b0;
        rst = 1'b0;
        wait_cycles(1);
        if (!engine_idle) begin
          $error("case %0d: engine busy after the cut", c);
          errors++;
        end
      end

      fork
        wait (sets_done != start_sets);
        wait_cycles(4000);
      join_any
      disable fork;
      wait_cycles(1);
      if (sets_done != start_sets + 1) begin
        $error("case %0d: %0d sets done", c, sets_done - start_sets);
        errors++;
      end
      if (done_cycle - last_pop_cycle != LATENCY) begin
        $error("case %0d: set_done %0d cycles after the last word", c, done_cycle - last_pop_cycle);
        errors++;
      end
      if (burst && (last_pop_cycle - first_pop_cycle) != 2 * (pops - 1)) begin
        $error("case %0d: %0d words in %0d cycles", c, pops, last_pop_cycle - first_pop_cycle);
        errors++;
      end
      if (pace != 0 && most_waiting > 2) begin
        $error("case %0d: %0d words waiting at the paced rate", c, most_waiting);
        errors++;
      end
      $display("case %0d: %0d words, %0d cycles from first to last, set_done %0d cycles after the last, at most %0d waiting",
               c, pops, last_pop_cycle - first_pop_cycle, done_cycle - last_pop_cycle, most_waiting);

      // The finished bank is read back while the next set fills the other one
      read_bank(c, shadow_bank);
      wait_cycles($urandom_range(1, 8));
      shadow_bank = !shadow_bank;
      armed = 1'b0;
    end

    // Both banks once more at the end
    wait (readbacks.size() == 0);
    if (cases >= 2) begin
      read_bank(cases - 2, bank_of[cases - 2]);
    end
    read_bank(cases - 1, bank_of[cases - 1]);
    wait (readbacks.size() == 0);
    wait_cycles(10);

    if (reads_checked != 256 * (cases + 2)) begin
      $error("%0d words read back", reads_checked);
      errors++;
    end
    if (sets_done != cases) begin
      $error("%0d sets done for %0d cases", sets_done, cases);
      errors++;
    end
    $display("cases %0d, words read back %0d, latency %0d", cases, reads_checked, LATENCY);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
