// =============================================================================
// txpe_regs_core.sv : core side of the configuration and status links
// =============================================================================

module txpe_regs_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,

  input  logic        cfg_request,
  input  logic [30:0] cfg_lambda_held,
  input  logic [7:0]  cfg_band_edge_held,
  output logic        cfg_acknowledge,
  output logic [30:0] cfg_lambda,
  output logic [7:0]  cfg_band_edge,

  input  logic        framing_error,
  input  logic        late_block,
  input  logic        set_armed,
  output logic [2:0]  status_toggle
);

  localparam logic [30:0] LAMBDA_RESET    = 31'h0010_0000;
  localparam logic [7:0]  BAND_EDGE_RESET = 8'd128;

  // ---------------------------------------------------------------------------
  // Configuration receiver
  // ---------------------------------------------------------------------------
  logic request_sync;

  txpe_sync u_request_sync (
    .clk      (clk),
    .rst      (link_rst),
    .async_in (cfg_request),
    .sync_out (request_sync)
  );

  // The sender holds its data from the request toggle until the acknowledge
  // returns, so the data is stable here when request_sync changes.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      cfg_acknowledge <= 1'b0;
      cfg_lambda <= LAMBDA_RESET;
      cfg_band_edge <= BAND_EDGE_RESET;
    end else if (request_sync != cfg_acknowledge) begin
      cfg_acknowledge <= request_sync;
      cfg_lambda <= cfg_lambda_held;
      cfg_band_edge <= cfg_band_edge_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------
  // The fabric samples each toggle on fab_clk, so a toggle must hold for more
  // than one fab_clk period. After a flip it holds for HOLD_CYCLES core
  // cycles, and an event in that time flips it when the hold ends. Two
  // framing errors can come two core cycles apart.
  localparam int HOLD_CYCLES = 4;
  localparam int COUNT_BITS  = $clog2(HOLD_CYCLES);

  // The assertion below and the hold proof are written for four cycles.
  if (HOLD_CYCLES != 4) begin : g_hold_unsupported
    $fatal(1, "txpe_regs_core: HOLD_CYCLES must be 4");
  end

  logic [2:0]            status_event;
  logic [2:0]            event_pending;
  logic [COUNT_BITS-1:0] hold_count [3];

  assign status_event = {set_armed, late_block, framing_error};

  for (genvar index = 0; index < 3; index++) begin : g_status
    always_ff @(posedge clk) begin
      if (rst) begin
        status_toggle[index] <= 1'b0;
        event_pending[index] <= 1'b0;
        hold_count[index] <= '0;
      end else if (hold_count[index] != '0) begin
        event_pending[index] <= event_pending[index] | status_event[index];
        hold_count[index] <= hold_count[index] - 1'b1;
      end else if (event_pending[index] | status_event[index]) begin
        status_toggle[index] <= !status_toggle[index];
        event_pending[index] <= 1'b0;
        hold_count[index] <= COUNT_BITS'(HOLD_CYCLES - 1);
      end
    end

    a_toggle_hold : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(status_toggle[index]) != status_toggle[index] |->
        $past(status_toggle[index], 1) == $past(status_toggle[index], 2) &&
        $past(status_toggle[index], 2) == $past(status_toggle[index], 3) &&
        $past(status_toggle[index], 3) == $past(status_toggle[index], 4));
  end

endmodule
