// =============================================================================
// txpe_capture_tb.sv : scan load, one capture and unload
// =============================================================================

`timescale 1ns / 1ps

module txpe_capture_tb;

  localparam int  CHAINS   = 16;
  localparam int  LONGEST  = 2048;  // above the longest chain of any release (1,184 flops in 2.0)
  localparam real QUARTER  = 2.5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         fab_clk   = 1'b0;
  logic         rst_n     = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en   = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // Functional inputs in the order of the pattern file, first field highest
  typedef struct packed {
    logic         blk_in_valid;
    logic         blk_in_first;
    logic         blk_in_pol;
    logic [127:0] blk_in_data;
    logic         fab_rpt_valid;
    logic [31:0]  fab_rpt_data;
    logic         fab_hsel;
    logic [11:0]  fab_haddr;
    logic [1:0]   fab_htrans;
    logic         fab_hwrite;
    logic [2:0]   fab_hsize;
    logic [2:0]   fab_hburst;
    logic [3:0]   fab_hprot;
    logic [31:0]  fab_hwdata;
    logic         fab_hready;
  } inputs_t;

  localparam int INPUTS = $bits(inputs_t);

  // Idle inputs in shift, as in the shift bench
  function automatic inputs_t idle_inputs();
    inputs_t value = '0;
    value.fab_hsize  = 3'd2;
    value.fab_hready = 1'b1;
    return value;
  endfunction

  inputs_t inputs = idle_inputs();

  logic         blk_in_ready;
  logic         smp_out_valid;
  logic [127:0] smp_out_data;
  logic         fab_rpt_ready;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic [31:0]  fab_hrdata;
  logic         fab_irq;

  txpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .blk_in_valid  (inputs.blk_in_valid),
    .blk_in_ready  (blk_in_ready),
    .blk_in_first  (inputs.blk_in_first),
    .blk_in_pol    (inputs.blk_in_pol),
    .blk_in_data   (inputs.blk_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .fab_rpt_valid (inputs.fab_rpt_valid),
    .fab_rpt_ready (fab_rpt_ready),
    .fab_rpt_data  (inputs.fab_rpt_data),
    .fab_hsel      (inputs.fab_hsel),
    .fab_haddr     (inputs.fab_haddr),
    .fab_htrans    (inputs.fab_htrans),
    .fab_hwrite    (inputs.fab_hwrite),
    .fab_hsize     (inputs.fab_hsize),
    .fab_hburst    (inputs.fab_hburst),
    .fab_hprot     (inputs.fab_hprot),
    .fab_hwdata    (inputs.fab_hwdata),
    .fab_hready    (inputs.fab_hready),
    .fab_hreadyout (fab_hreadyout),
    .fab_hresp     (fab_hresp),
    .fab_hrdata    (fab_hrdata),
    .fab_irq       (fab_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pins of every clock gate, from the layout database
  int           gates;
  logic [255:0] gate_clock;
  logic [255:0] gate_enable;
  logic [255:0] gate_test_enable;
  logic [255:0] gate_output;

  txpe_capture_probes probes (
    .count       (gates),
    .clock       (gate_clock),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated       (gate_output)
  );

  // ---------------------------------------------------------------------------
  // Files
  // ---------------------------------------------------------------------------
  string pattern_file;
  string unload_file;
  string expect_file;
  string gate_file;
  int    patterns_in;
  int    unload_out;
  int    expect_in;
  int    gates_out;
  bit    stop_at_detection;

  function automatic void fail(string message);
    $display("CAPTURE FAIL %s", message);
    $fatal(1, "capture bench stopped");
  endfunction

  function automatic string next_line(int file, string name);
    string line;
    do begin
      if ($feof(file) || !$fgets(line, file))
        fail($sformatf("%s ends early", name));
    end while (line.len() < 2);
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern header
  // ---------------------------------------------------------------------------
  // The pattern file gives the shift count and each chain's length, then a
  // line for each pattern and a load line for each chain. Bit j of a load is
  // the scan_in value that ends in flop j, counted from scan_in.
  int              shifts;
  int              length [CHAINS];
  int              patterns;
  int              capture_clock;
  logic            capture_rst_n;
  logic            capture_fab_rst_n;
  inputs_t         capture_inputs;
  logic [LONGEST-1:0] load     [CHAINS];
  logic [LONGEST-1:0] observed [CHAINS];

  task automatic read_header();
    string line;
    int    chain;
    line = next_line(patterns_in, pattern_file);
    if ($sscanf(line, "shift %d", shifts) != 1 || shifts < 1 || shifts > LONGEST)
      fail($sformatf("no shift count in %s", pattern_file));
    for (int c = 0; c < CHAINS; c++) begin
      line = next_line(patterns_in, pattern_file);
      if ($sscanf(line, "chain %d %d", chain, length[c]) != 2 || chain != c || length[c] < 1 || length[c] > shifts)
        fail($sformatf("chain %0d has no length in %s", c, pattern_file));
    end
    line = next_line(patterns_in, pattern_file);
    if ($sscanf(line, "patterns %d", patterns) != 1 || patterns < 1)
      fail($sformatf("no pattern count in %s", pattern_file));
  endtask

  task automatic read_pattern(int index);
    string line;
    int    number;
    int    chain;
    line = next_line(patterns_in, pattern_file);
    if ($sscanf(line, "pattern %d %d %b %b %h", number, capture_clock, capture_rst_n, capture_fab_rst_n,
                capture_inputs) != 5 || number != index || capture_clock > 1)
      fail($sformatf("pattern %0d unreadable in %s", index, pattern_file));
    for (int c = 0; c < CHAINS; c++) begin
      line = next_line(patterns_in, pattern_file);
      load[c] = '0;
      if ($sscanf(line, "load %d %h", chain, load[c]) != 2 || chain != c)
        fail($sformatf("pattern %0d has no load of chain %0d in %s", index, c, pattern_file));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Unload: written, or compared with the fault-free unload
  // ---------------------------------------------------------------------------
  // Only bits that the fault-free run knows are compared. A known bit that
  // differs detects the fault. An unknown bit where the fault-free run has a
  // known one is counted apart.
  int detected_at = -1;

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : (value === 1'b1 ? "1" : "x");
  endfunction

  task automatic finish_unload(int index);
    string line;
    string expected;
    string text;
    int    number;
    int    chain;
    int    compared = 0;
    int    differ   = 0;
    int    unknown  = 0;
    int    first_chain    = -1;
    int    first_position = -1;
    for (int c = 0; c < CHAINS; c++) begin
      text = "";
      for (int j = 0; j < length[c]; j++)
        text = {text, bit_text(observed[c][j])};
      if (unload_out)
        $fdisplay(unload_out, "unload %0d %0d %s", index, c, text);
      if (expect_in) begin
        line = next_line(expect_in, expect_file);
        if ($sscanf(line, "unload %d %d %s", number, chain, expected) != 3 || number != index || chain != c
            || expected.len() != length[c])
          fail($sformatf("pattern %0d chain %0d has no fault-free unload in %s", index, c, expect_file));
        for (int j = 0; j < length[c]; j++) begin
          if (expected[j] != "0" && expected[j] != "1")
            continue;
          compared++;
          if (text[j] == "x") begin
            unknown++;
          end else if (text[j] != expected[j]) begin
            differ++;
            if (first_chain < 0) begin
              first_chain = c;
              first_position = j;
            end
          end
        end
      end
    end
    if (expect_in) begin
      $display("CAPTURE pattern %0d compared %0d differ %0d unknown %0d first %0d %0d",
               index, compared, differ, unknown, first_chain, first_position);
      if (differ && detected_at < 0)
        detected_at = index;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock gate pins at the capture edge
  // ---------------------------------------------------------------------------
  logic [255:0] enable_at_edge;
  logic [255:0] test_enable_at_edge;

  task automatic write_gates(int index);
    string enable_text = "";
    string test_text   = "";
    string clock_text  = "";
    string gated_text  = "";
    for (int g = 0; g < gates; g++) begin
      enable_text = {enable_text, bit_text(enable_at_edge[g])};
      test_text   = {test_text, bit_text(test_enable_at_edge[g])};
      clock_text  = {clock_text, bit_text(gate_clock[g])};
      gated_text  = {gated_text, bit_text(gate_output[g])};
    end
    $fdisplay(gates_out, "gates %0d %s enable %s test %s clock %s gated %s", index,
              capture_clock ? "fab_clk" : "clk", enable_text, test_text, clock_text, gated_text);
  endtask

  // ---------------------------------------------------------------------------
  // Shift and capture
  // ---------------------------------------------------------------------------
  // Each cycle starts in the middle of the low phase, where the bench samples
  // scan_out and drives scan_in. Both clocks shift together at 100 MHz.
  task automatic shift_cycle(int cycle, bit loading, bit unloading);
    for (int c = 0; c < CHAINS; c++) begin
      if (unloading && cycle < length[c])
        observed[c][length[c] - 1 - cycle] = scan_out[c];
      if (loading && shifts - 1 - cycle < length[c])
        scan_in[c] = load[c][shifts - 1 - cycle];
      else
        scan_in[c] = 1'b0;
    end
    #(QUARTER);
    clk     = 1'b1;
    fab_clk = 1'b1;
    #(2 * QUARTER);
    clk     = 1'b0;
    fab_clk = 1'b0;
    #(QUARTER);
  endtask

  // One edge of one clock with scan_en low, while the other clock stays low. The
  // inputs and resets of the pattern hold from the low phase before the edge
  // to the falling edge after it.
  task automatic capture_cycle(int index);
    scan_en   = 1'b0;
    inputs    = capture_inputs;
    rst_n     = capture_rst_n;
    fab_rst_n = capture_fab_rst_n;
    #(QUARTER);
    enable_at_edge      = gate_enable;
    test_enable_at_edge = gate_test_enable;
    if (capture_clock == 0)
      clk = 1'b1;
    else
      fab_clk = 1'b1;
    #(QUARTER);
    if (gates_out)
      write_gates(index);
    #(QUARTER);
    clk       = 1'b0;
    fab_clk   = 1'b0;
    scan_en   = 1'b1;
    inputs    = idle_inputs();
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;
    #(QUARTER);
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file))
      fail("no +patterns= file given");
    patterns_in = $fopen(pattern_file, "r");
    if (!patterns_in)
      fail($sformatf("cannot read %s", pattern_file));
    unload_out = 0;
    expect_in = 0;
    gates_out = 0;
    if ($value$plusargs("unload=%s", unload_file)) begin
      unload_out = $fopen(unload_file, "w");
      if (!unload_out)
        fail($sformatf("cannot write %s", unload_file));
    end
    if ($value$plusargs("expect=%s", expect_file)) begin
      expect_in = $fopen(expect_file, "r");
      if (!expect_in)
        fail($sformatf("cannot read %s", expect_file));
    end
    if ($value$plusargs("gates=%s", gate_file)) begin
      gates_out = $fopen(gate_file, "w");
      if (!gates_out)
        fail($sformatf("cannot write %s", gate_file));
    end
    stop_at_detection = $test$plusargs("stop_at_detection");
    read_header();
    #(QUARTER);

    // Pattern k is loaded while pattern k - 1 is unloaded
    for (int k = 0; k <= patterns; k++) begin
      if (k < patterns)
        read_pattern(k);
      for (int cycle = 0; cycle < shifts; cycle++)
        shift_cycle(cycle, k < patterns, k > 0);
      if (k > 0) begin
        finish_unload(k - 1);
        if (stop_at_detection && detected_at >= 0) begin
          $display("CAPTURE DONE patterns %0d detected %0d", k, detected_at);
          $finish;
        end
      end
      if (k < patterns)
        capture_cycle(k);
    end

    if (unload_out)
      $fclose(unload_out);
    if (gates_out)
      $fclose(gates_out);
    $display("CAPTURE DONE patterns %0d detected %0d", patterns, detected_at);
    $finish;
  end

endmodule
