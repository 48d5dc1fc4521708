// =============================================================================
// txpe_mirror_tb.sv : unit testbench of the mirror multiply
// =============================================================================

`timescale 1ns / 1ps

module txpe_mirror_tb;

  localparam int LATENCY     = 134;
  localparam int DONE_OFFSET = 384;
  localparam int MAX_BLOCKS  = 32;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_pol = 1'b0;
  logic [1:0]   in_coef_sel = '0;
  logic [31:0]  in_data = '0;
  logic         out_valid;
  logic         out_first;
  logic         out_pol;
  logic [1:0]   out_coef_sel;
  logic [31:0]  out_data;
  logic         coef_rd_en;
  logic         coef_rd_bank;
  logic [7:0]   coef_rd_addr;
  logic [127:0] coef_rd_data;
  logic         mirror_done;
  logic [1:0]   mirror_done_sel;

  always #0.4445 clk = ~clk;

  txpe_mirror dut (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_pol          (in_pol),
    .in_coef_sel     (in_coef_sel),
    .in_data         (in_data),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_pol         (out_pol),
    .out_coef_sel    (out_coef_sel),
    .out_data        (out_data),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_bank    (coef_rd_bank),
    .coef_rd_addr    (coef_rd_addr),
    .coef_rd_data    (coef_rd_data),
    .mirror_done     (mirror_done),
    .mirror_done_sel (mirror_done_sel)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0]  control  [1 + 6 * MAX_BLOCKS];
  logic [31:0]  samples  [256 * MAX_BLOCKS];
  logic [31:0]  expected [256 * MAX_BLOCKS];
  logic [127:0] sets     [4 * 256];
  logic [127:0] bank     [2][256];
  int           blocks;
  int           errors = 0;
  longint       cycle = 0;
  string        vectors;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic int unsigned field(input int block, input int index);
    return control[1 + 6 * block + index];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit/mirror";
    end
    $readmemh({vectors, "/control.hex"}, control);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/sets.hex"}, sets);
    blocks = control[0];
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $error("vector files missing or malformed in %s", vectors);
      $finish;
    end
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        bank[b][w] = sets[256 * b + w];
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change and outputs are read on the falling edge, because the
  // unit's own clock is derived from clk and would race a rising-edge driver.

  // ---------------------------------------------------------------------------
  // Coefficient port
  // ---------------------------------------------------------------------------

  // Data is valid exactly two cycles after the request and random otherwise,
  // so a misaligned capture shows in the results.
  logic         request_valid [2];
  logic [127:0] request_data  [2];

  always @(negedge clk) begin
    if (request_valid[1]) begin
      coef_rd_data = request_data[1];
    end else begin
      coef_rd_data = {$urandom, $urandom, $urandom, $urandom};
    end
    request_valid[1] = request_valid[0];
    request_data[1] = request_data[0];
    request_valid[0] = coef_rd_en;
    request_data[0] = bank[coef_rd_bank][coef_rd_addr];
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  longint first_in_cycle [MAX_BLOCKS];
  int     fetch_block = 0;
  int     fetch_position = 0;
  logic   driving_done = 1'b0;

  initial begin
    repeat (6) @(negedge clk);
    rst = 1'b0;
    for (int b = 0; b < blocks; b++) begin
      repeat (field(b, 0)) @(negedge clk);
      if (field(b, 3) != 0) begin
        for (int w = 0; w < 256; w++) begin
          bank[field(b, 4)][w] = sets[256 * field(b, 5) + w];
        end
      end
      for (int t = 0; t < 256; t++) begin
        in_valid = 1'b1;
        in_first = (t == 0);
        in_pol = field(b, 1);
        in_coef_sel = field(b, 2);
        in_data = samples[256 * b + t];
        if (t == 0) begin
          first_in_cycle[b] = cycle;
        end
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_first = 1'b0;
      in_data = {$urandom};
    end
    driving_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  int out_block = 0;
  int out_position = 0;
  int done_block = 0;

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (out_block >= blocks) begin
        $error("output beyond the last block");
        errors++;
      end else begin
        if (out_data !== expected[256 * out_block + out_position]) begin
          if (errors < 20) begin
            $error("block %0d position %0d bin %0d: got %08x expected %08x", out_block, out_position,
                   bitrev8(out_position[7:0]), out_data, expected[256 * out_block + out_position]);
          end
          errors++;
        end
        if (out_first !== (out_position == 0)) begin
          $error("block %0d position %0d: out_first %b", out_block, out_position, out_first);
          errors++;
        end
        if (out_pol !== field(out_block, 1) || out_coef_sel !== field(out_block, 2)) begin
          $error("block %0d: sideband pol %b sel %b", out_block, out_pol, out_coef_sel);
          errors++;
        end
        if (out_position == 0 && cycle - first_in_cycle[out_block] != LATENCY) begin
          $error("block %0d: latency %0d, expected %0d", out_block, cycle - first_in_cycle[out_block], LATENCY);
          errors++;
        end
        out_position++;
        if (out_position == 256) begin
          out_position = 0;
          out_block++;
        end
      end
    end
    if (!rst && out_position != 0 && !out_valid) begin
      $error("gap inside output block %0d", out_block);
      errors++;
    end
  end

  // Coefficient requests: bins in stream order, only with an active set
  always @(negedge clk) begin
    if (!rst && coef_rd_en) begin
      while (fetch_block < blocks && field(fetch_block, 2) < 2) begin
        fetch_block++;
      end
      if (fetch_block >= blocks) begin
        $error("coefficient read beyond the last block");
        errors++;
      end else begin
        if (coef_rd_addr !== bitrev8(fetch_position[7:0]) || coef_rd_bank !== field(fetch_block, 2) % 2) begin
          $error("block %0d: coefficient read %0d bank %0d at position %0d", fetch_block, coef_rd_addr,
                 coef_rd_bank, fetch_position);
          errors++;
        end
        if (fetch_position == 0 && cycle - first_in_cycle[fetch_block] != 128) begin
          $error("block %0d: first coefficient read %0d cycles after the input", fetch_block,
                 cycle - first_in_cycle[fetch_block]);
          errors++;
        end
        fetch_position++;
        if (fetch_position == 256) begin
          fetch_position = 0;
          fetch_block++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && mirror_done) begin
      if (done_block >= blocks) begin
        $error("mirror_done beyond the last block");
        errors++;
      end else begin
        if (cycle - first_in_cycle[done_block] != DONE_OFFSET) begin
          $error("block %0d: mirror_done %0d cycles after the input", done_block, cycle - first_in_cycle[done_block]);
          errors++;
        end
        if (mirror_done_sel !== field(done_block, 2)) begin
          $error("block %0d: mirror_done_sel %b", done_block, mirror_done_sel);
          errors++;
        end
      end
      done_block++;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reuse
  // ---------------------------------------------------------------------------

  // Each word is filled by two writes and read twice per block. A write of the
  // next block must follow both reads, and a read must follow both writes.
  int     half_block [128][2];
  int     word_reads [128];
  longint last_read_cycle [128];
  int     writes_seen = 0;
  int     reads_seen = 0;
  longint reuse_margin = 1000000;

  initial begin
    for (int w = 0; w < 128; w++) begin
      half_block[w][0] = -1;
      half_block[w][1] = -1;
      word_reads[w] = 0;
    end
  end

  always @(negedge clk) begin
    int     word;
    int     half;
    int     block;
    if (!rst && dut.u_buf.read) begin
      word = dut.u_buf.read_address;
      block = reads_seen / 256;
      if (half_block[word][0] != block || half_block[word][1] != block) begin
        $error("read of word %0d for block %0d holds blocks %0d and %0d", word, block, half_block[word][0],
               half_block[word][1]);
        errors++;
      end
      word_reads[word]++;
      last_read_cycle[word] = cycle;
      reads_seen++;
    end
    if (!rst && dut.u_buf.write) begin
      word = dut.u_buf.write_address;
      half = dut.u_buf.write_mask[32];
      block = writes_seen / 256;
      if (dut.u_buf.write_mask !== {{32{half[0]}}, {32{~half[0]}}}) begin
        $error("write mask %016x", dut.u_buf.write_mask);
        errors++;
      end
      if (dut.u_buf.read && dut.u_buf.read_address == word) begin
        $error("word %0d read and written in one cycle", word);
        errors++;
      end
      if (half_block[word][half] == block) begin
        $error("word %0d half %0d written twice by block %0d", word, half, block);
        errors++;
      end
      if (half_block[word][0] != block && half_block[word][1] != block && half_block[word][0] >= 0) begin
        if (word_reads[word] != 2) begin
          $error("word %0d overwritten by block %0d after %0d reads", word, block, word_reads[word]);
          errors++;
        end
        if (cycle - last_read_cycle[word] < reuse_margin) begin
          reuse_margin = cycle - last_read_cycle[word];
        end
        word_reads[word] = 0;
      end
      half_block[word][half] = block;
      writes_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // End
  // ---------------------------------------------------------------------------

  initial begin
    wait (driving_done);
    repeat (LATENCY + 40) @(negedge clk);
    if (out_block != blocks) begin
      $error("%0d of %0d blocks came out", out_block, blocks);
      errors++;
    end
    if (done_block != blocks) begin
      $error("%0d mirror_done pulses for %0d blocks", done_block, blocks);
      errors++;
    end
    if (reads_seen != 256 * blocks || writes_seen != 256 * blocks) begin
      $error("%0d reads and %0d writes for %0d blocks", reads_seen, writes_seen, blocks);
      errors++;
    end
    $display("blocks %0d, latency %0d, closest write after a last read %0d cycles", blocks, LATENCY, reuse_margin);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
