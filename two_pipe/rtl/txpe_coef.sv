// =============================================================================
// txpe_coef.sv : coefficient engine control and coefficient banks
// =============================================================================

module txpe_coef #(
  parameter int PIPES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         test_enable,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic         fifo_start,
  input  logic [31:0]  fifo_data,
  input  logic [30:0]  cfg_lambda,
  input  logic [7:0]   cfg_band_edge,
  input  logic         set_ready,
  input  logic         shadow_bank,
  output logic         set_done,
  output logic         engine_idle,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic [63:0]  rd_late_data
);

  localparam int SET_BEATS = 516;

  // ---------------------------------------------------------------------------
  // Report intake
  // ---------------------------------------------------------------------------

  // The engine takes a word every second cycle at most, on even phases only.
  // Idle, it drops words up to a start word and holds a start word until
  // set_ready. A start word during a set restarts it without set_ready,
  // because the shadow bank is already the engine's.
  logic       phase;
  logic       busy;
  logic [9:0] beats;
  logic       receiving;
  logic       pop;
  logic       start_taken;
  logic       word_taken;
  logic       write_bank;

  assign receiving = busy && (beats != 10'(SET_BEATS));
  assign fifo_ready = !phase && !rst && !abort && (receiving || (!busy && (!fifo_start || set_ready)));
  assign pop = fifo_valid && fifo_ready;
  assign start_taken = pop && fifo_start;
  assign word_taken = pop && (fifo_start || receiving);

  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      busy <= 1'b0;
      beats <= '0;
      set_done <= 1'b0;
    end else begin
      phase <= !phase;
      if (abort) begin
        busy <= 1'b0;
      end else if (start_taken) begin
        busy <= 1'b1;
      end else if (set_done) begin
        busy <= 1'b0;
      end
      if (start_taken) begin
        beats <= 10'd1;
      end else if (word_taken) begin
        beats <= beats + 10'd1;
      end
      set_done <= write_valid && write_last && !abort;
    end
  end

  // engine_idle rises the cycle after set_done, so the control has armed the
  // set before the engine can take another start word.
  assign engine_idle = !busy;

  always_ff @(posedge clk) begin
    if (start_taken) begin
      write_bank <= shadow_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  logic        engine_clk;
  logic [30:0] lambda;
  logic [7:0]  band_edge;

  txpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || start_taken || rst),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // A lambda of 0 counts as 1 LSB. A band edge above 128 needs no clamp,
  // because it zeroes no bin, exactly as 128 does.
  always_ff @(posedge engine_clk) begin
    if (start_taken) begin
      lambda <= (cfg_lambda == 31'd0) ? 31'd1 : cfg_lambda;
      band_edge <= cfg_band_edge;
    end
  end

  txpe_coef_engine u_engine (
    .clk           (clk),
    .data_clk      (engine_clk),
    .rst           (rst),
    .flush         (start_taken || abort),
    .in_valid      (word_taken),
    .in_data       (fifo_data),
    .lambda        (lambda),
    .band_edge     (band_edge),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_last    (write_last)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [127:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && (write_bank == b[0]);
    assign bank_read = rd_en && (rd_bank == b[0]);

    txpe_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (bank_write || bank_read),
      .write       (bank_write),
      .address     (bank_write ? write_address : rd_addr),
      .write_data  (write_data),
      .read_data   (bank_data[b])
    );

    // The reset is unknown until its synchronizer has taken two edges, so the
    // checks wait until it is 0.
    a_single_port : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bank_write && bank_read));
  end

  // Read port
  logic read_valid;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_bank;
    if (read_valid) begin
      rd_data <= bank_data[read_bank];
    end
  end

  // Pipe 1 multiplies each bin one cycle after pipe 0 and takes the Y half
  // of the same word from here, so the banks see one read a cycle at most.
  if (PIPES == 2) begin : g_late
    logic late_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        late_valid <= 1'b0;
      end else begin
        late_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (late_valid) begin
        rd_late_data <= rd_data[127:64];
      end
    end
  end else begin : g_no_late
    assign rd_late_data = '0;
  end

endmodule
