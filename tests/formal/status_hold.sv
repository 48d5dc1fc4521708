// =============================================================================
// status_hold.sv : proof of the core side's status toggles
// =============================================================================

module status_hold #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,
  input  logic        cfg_request,
  input  logic [30:0] cfg_lambda_held,
  input  logic [7:0]  cfg_band_edge_held,
  input  logic [2:0]  status_event
);

  logic [2:0] status_toggle;

  txpe_regs_core u_regs_core (
    .clk                (clk),
    .rst                (rst),
    .link_rst           (link_rst),
    .cfg_request        (cfg_request),
    .cfg_lambda_held    (cfg_lambda_held),
    .cfg_band_edge_held (cfg_band_edge_held),
    .cfg_acknowledge    (),
    .cfg_lambda         (),
    .cfg_band_edge      (),
    .framing_error      (status_event[0]),
    .late_block         (status_event[1]),
    .set_armed          (status_event[2]),
    .status_toggle      (status_toggle)
  );

  // History of the last four cycles
  logic       started = 1'b0;
  logic [2:0] toggle_last;
  logic [2:0] changed;
  logic [2:0] since_flip [3];
  logic [2:0] changed_history [3];
  logic [2:0] event_history [4];
  logic [3:0] reset_history;

  assign changed = status_toggle ^ toggle_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    toggle_last <= status_toggle;
    changed_history[0] <= changed;
    changed_history[1] <= changed_history[0];
    changed_history[2] <= changed_history[1];
    event_history[0] <= status_event;
    event_history[1] <= event_history[0];
    event_history[2] <= event_history[1];
    event_history[3] <= event_history[2];
    reset_history <= {reset_history[2:0], rst};
  end

  // Cycles since the last flip, saturating at 7
  for (genvar index = 0; index < 3; index++) begin : g_bit
    initial since_flip[index] = 3'd7;

    always_ff @(posedge clk) begin
      if (rst || reset_history[0]) begin
        since_flip[index] <= 3'd7;
      end else if (changed[index]) begin
        since_flip[index] <= 3'd1;
      end else if (since_flip[index] != 3'd7) begin
        since_flip[index] <= since_flip[index] + 3'd1;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // A flip holds for HOLD_CYCLES cycles, and every event is followed by a
  // flip within four edges unless a reset comes between.
  for (genvar index = 0; index < 3; index++) begin : g_check
    always_comb begin
      if (started && !rst && reset_history[1:0] == 2'd0) begin
        assert (!changed[index] || since_flip[index] >= 3'(HOLD_CYCLES));
        assert (since_flip[index] != 3'd0);
      end
      if (started && reset_history == 4'd0 && !rst) begin
        assert (!event_history[3][index] || changed[index] || changed_history[0][index] ||
                           changed_history[1][index] || changed_history[2][index]);
      end
    end
  end

endmodule
