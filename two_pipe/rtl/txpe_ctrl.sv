// =============================================================================
// txpe_ctrl.sv : coefficient set arming, swap and bank release
// =============================================================================

module txpe_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       block_start,
  input  logic       block_pol,
  output logic [1:0] block_coef_sel,

  input  logic       set_done,
  input  logic       engine_idle,
  output logic       shadow_bank,
  output logic       set_ready,

  input  logic       mirror_done,
  input  logic [1:0] mirror_done_sel,

  output logic       set_active,
  output logic       swap_pending,
  output logic       set_armed
);

  // ---------------------------------------------------------------------------
  // Arming and swap
  // ---------------------------------------------------------------------------
  // The engine always fills the bank that is not active, so a swap turns the
  // armed set active by flipping active_bank.
  logic armed;
  logic active_bank;
  logic swap;
  logic armed_next;
  logic active_next;
  logic active_bank_next;

  assign swap = block_start & !block_pol & armed;
  assign armed_next = (armed & !swap) | set_done;
  assign active_next = set_active | swap;
  assign active_bank_next = active_bank ^ swap;
  assign shadow_bank = !active_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      set_active <= 1'b0;
      active_bank <= 1'b0;
      block_coef_sel <= 2'b00;
      set_armed <= 1'b0;
    end else begin
      armed <= armed_next;
      set_active <= active_next;
      active_bank <= active_bank_next;
      if (block_start) begin
        block_coef_sel <= {active_next, active_bank_next};
      end
      set_armed <= set_done;
    end
  end

  assign swap_pending = armed;

  // ---------------------------------------------------------------------------
  // Blocks in flight per bank
  // ---------------------------------------------------------------------------
  // Only blocks that use a set are counted. Blocks with unit gain read no
  // bank, and counting them would hold the first set off for good under
  // continuous traffic.
  logic [2:0] in_flight      [2];
  logic [2:0] in_flight_next [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    logic enter;
    logic leave;

    assign enter = block_start & active_next & (active_bank_next == 1'(bank));
    assign leave = mirror_done & mirror_done_sel[1] & (mirror_done_sel[0] == 1'(bank));

    always_comb begin
      in_flight_next[bank] = in_flight[bank];
      if (enter && !leave) begin
        in_flight_next[bank] = in_flight[bank] + 3'd1;
      end else if (leave && !enter) begin
        in_flight_next[bank] = in_flight[bank] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[bank] <= 3'd0;
      end else begin
        in_flight[bank] <= in_flight_next[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow bank free
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= !armed_next & engine_idle & (in_flight_next[!active_bank_next] == 3'd0);
    end
  end

endmodule
