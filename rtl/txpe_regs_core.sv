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
  always_ff @(posedge clk) begin
    if (rst) begin
      status_toggle <= 3'd0;
    end else begin
      status_toggle <= status_toggle ^ {set_armed, late_block, framing_error};
    end
  end

endmodule
