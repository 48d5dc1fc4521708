// =============================================================================
// txpe.sv : transmit adaptive pre-equalizer slice
// =============================================================================

module txpe #(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         blk_in_valid,
  output logic         blk_in_ready,
  input  logic         blk_in_first,
  input  logic         blk_in_pol,
  input  logic [127:0] blk_in_data,

  output logic         smp_out_valid,
  output logic         smp_out_pol,
  output logic [127:0] smp_out_data,

  input  logic         fab_rpt_valid,
  output logic         fab_rpt_ready,
  input  logic [31:0]  fab_rpt_data,

  input  logic         fab_hsel,
  input  logic [11:0]  fab_haddr,
  input  logic [1:0]   fab_htrans,
  input  logic         fab_hwrite,
  input  logic [2:0]   fab_hsize,
  input  logic [2:0]   fab_hburst,
  input  logic [3:0]   fab_hprot,
  input  logic [31:0]  fab_hwdata,
  input  logic         fab_hready,
  output logic         fab_hreadyout,
  output logic         fab_hresp,
  output logic [31:0]  fab_hrdata,
  output logic         fab_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // One pipe takes X and Y blocks in turn, two pipes take them as pairs
  if (PIPES != 1 && PIPES != 2) begin : g_pipes_unsupported
    $fatal(1, "txpe: PIPES must be 1 or 2");
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  logic test_enable;

  // Gates open for shift alone. In capture each gate follows its own
  // enable, so a capture pattern observes the enable and its decode.
  assign test_enable = scan_en;

  // In func every clock gate follows its own enable
  a_gates_in_func : assert property (@(posedge clk) !scan_en && !test_mode |-> !test_enable);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst;
  logic rst_n_sync;
  logic fab_rst;
  logic fab_rst_n_sync;
  logic core_rst_fab;
  logic core_rst_n_fab;
  logic fab_rst_core;
  logic link_rst_core;
  logic link_rst_fab;
  logic core_rst_n_fab_synced;
  logic core_rst_n_returned;
  logic core_rst_return;
  logic status_rst;

  txpe_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_n_out (rst_n_sync),
    .synced_n  ()
  );

  txpe_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst),
    .rst_n_out (fab_rst_n_sync),
    .synced_n  ()
  );

  // core reset seen on fab_clk
  txpe_reset_sync u_rst_sync_fab (
    .clk       (fab_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_fab),
    .rst_n_out (core_rst_n_fab),
    .synced_n  (core_rst_n_fab_synced)
  );

  // fabric reset seen on clk
  txpe_reset_sync u_fab_rst_sync_core (
    .clk       (clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst_core),
    .rst_n_out (),
    .synced_n  ()
  );

  // core reset seen on fab_clk, then back on clk
  txpe_sync u_status_return_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_rst_n_fab_synced),
    .sync_out (core_rst_n_returned)
  );

  // The return samples the fabric synchronizer's second flop, not its test
  // bypass, so the crossing starts at a flop with no logic before it. In test
  // mode the clear follows the port through rst.
  assign core_rst_return = test_mode ? rst : !core_rst_n_returned;

  // either reset, in each domain
  assign link_rst_core = rst | fab_rst_core;
  assign link_rst_fab = fab_rst | core_rst_fab;

  // The status toggles are cleared only once the fabric side holds its edge
  // detectors in reset. A toggle cleared earlier can pass the status
  // synchronizer first and set a sticky bit with no event.
  assign status_rst = rst & core_rst_return;

  // ---------------------------------------------------------------------------
  // Input buffer and control
  // ---------------------------------------------------------------------------
  logic        block_start;
  logic        block_pol;
  logic [1:0]  block_coef_sel;
  logic        framing_error;
  logic        late_block;
  logic        set_done;
  logic        engine_idle;
  logic        shadow_bank;
  logic        set_ready;
  logic        set_active;
  logic        swap_pending;
  logic        set_armed;
  logic        mirror_done     [PIPES];
  logic [1:0]  mirror_done_sel [PIPES];

  logic [PIPES-1:0]       stream_valid;
  logic [PIPES-1:0]       stream_first;
  logic [PIPES-1:0]       stream_pol;
  logic [PIPES-1:0][1:0]  stream_coef_sel;
  logic [PIPES-1:0][31:0] stream_data;
  logic [PIPES-1:0]       result_valid;
  logic [PIPES-1:0]       result_first;
  logic [PIPES-1:0]       result_pol;
  logic [PIPES-1:0][31:0] result_data;

  txpe_inbuf #(
    .PIPES (PIPES)
  ) u_inbuf (
    .clk            (clk),
    .rst            (rst),
    .rst_n_sync     (rst_n_sync),
    .test_enable    (test_enable),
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
    .out_valid      (stream_valid),
    .out_first      (stream_first),
    .out_pol        (stream_pol),
    .out_coef_sel   (stream_coef_sel),
    .out_data       (stream_data)
  );

  // A bank returns to the engine once the last pipe's multiply is done with
  // the pair, one cycle after pipe 0's.
  txpe_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .block_start     (block_start),
    .block_pol       (block_pol),
    .block_coef_sel  (block_coef_sel),
    .set_done        (set_done),
    .engine_idle     (engine_idle),
    .shadow_bank     (shadow_bank),
    .set_ready       (set_ready),
    .mirror_done     (mirror_done[PIPES-1]),
    .mirror_done_sel (mirror_done_sel[PIPES-1]),
    .set_active      (set_active),
    .swap_pending    (swap_pending),
    .set_armed       (set_armed)
  );

  // ---------------------------------------------------------------------------
  // Pipes
  // ---------------------------------------------------------------------------
  logic         coef_rd_en   [PIPES];
  logic         coef_rd_bank [PIPES];
  logic [7:0]   coef_rd_addr [PIPES];
  logic [127:0] coef_rd_data;
  logic [63:0]  coef_rd_late_data;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic         fwd_valid;
    logic         fwd_first;
    logic         fwd_pol;
    logic [1:0]   fwd_coef_sel;
    logic [31:0]  fwd_data;
    logic         mul_valid;
    logic         mul_first;
    logic         mul_pol;
    logic [1:0]   mul_coef_sel;
    logic [31:0]  mul_data;
    logic [127:0] coef_word;

    // Pipe 0 issues the coefficient read, and pipe 1 takes the Y half of the
    // same word a cycle later. Both halves of its word are that Y half, so
    // pipe 1 needs no polarization select.
    if (p == 0) begin : g_coef_read
      assign coef_word = coef_rd_data;
    end else begin : g_coef_late
      assign coef_word = {coef_rd_late_data, coef_rd_late_data};
    end

    txpe_fwd u_fwd (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .in_valid     (stream_valid[p]),
      .in_first     (stream_first[p]),
      .in_pol       (stream_pol[p]),
      .in_coef_sel  (stream_coef_sel[p]),
      .in_data      (stream_data[p]),
      .out_valid    (fwd_valid),
      .out_first    (fwd_first),
      .out_pol      (fwd_pol),
      .out_coef_sel (fwd_coef_sel),
      .out_data     (fwd_data)
    );

    txpe_mirror u_mirror (
      .clk             (clk),
      .rst             (rst),
      .test_enable     (test_enable),
      .in_valid        (fwd_valid),
      .in_first        (fwd_first),
      .in_pol          (fwd_pol),
      .in_coef_sel     (fwd_coef_sel),
      .in_data         (fwd_data),
      .out_valid       (mul_valid),
      .out_first       (mul_first),
      .out_pol         (mul_pol),
      .out_coef_sel    (mul_coef_sel),
      .out_data        (mul_data),
      .coef_rd_en      (coef_rd_en[p]),
      .coef_rd_bank    (coef_rd_bank[p]),
      .coef_rd_addr    (coef_rd_addr[p]),
      .coef_rd_data    (coef_word),
      .mirror_done     (mirror_done[p]),
      .mirror_done_sel (mirror_done_sel[p])
    );

    txpe_inv u_inv (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (test_enable),
      .in_valid     (mul_valid),
      .in_first     (mul_first),
      .in_pol       (mul_pol),
      .in_coef_sel  (mul_coef_sel),
      .in_data      (mul_data),
      .out_valid    (result_valid[p]),
      .out_first    (result_first[p]),
      .out_pol      (result_pol[p]),
      .out_data     (result_data[p])
    );
  end

  // Pipe 1 fetches what pipe 0 fetched in the cycle before
  if (PIPES == 2) begin : g_lockstep
    a_coef_fetch_lockstep : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      coef_rd_en[1] == $past(coef_rd_en[0])
      && (!coef_rd_en[1] || {coef_rd_bank[1], coef_rd_addr[1]} == $past({coef_rd_bank[0], coef_rd_addr[0]})));
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  txpe_outbuf #(
    .PIPES (PIPES)
  ) u_outbuf (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .in_valid      (result_valid),
    .in_first      (result_first),
    .in_pol        (result_pol),
    .in_data       (result_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_pol   (smp_out_pol),
    .smp_out_data  (smp_out_data)
  );

  // ---------------------------------------------------------------------------
  // Reports and coefficient engine
  // ---------------------------------------------------------------------------
  logic        word_zero;
  logic        word_zero_allow;
  logic        fifo_valid;
  logic        fifo_ready;
  logic        fifo_start;
  logic [31:0] fifo_data;
  logic [30:0] cfg_lambda;
  logic [7:0]  cfg_band_edge;

  txpe_rpt_fifo u_rpt_fifo (
    .fab_clk         (fab_clk),
    .fab_rst         (link_rst_fab),
    .fab_run         (fab_rst_n_sync & core_rst_n_fab),
    .fab_rpt_valid   (fab_rpt_valid),
    .fab_rpt_ready   (fab_rpt_ready),
    .fab_rpt_data    (fab_rpt_data),
    .word_zero       (word_zero),
    .word_zero_allow (word_zero_allow),
    .clk             (clk),
    .rst             (link_rst_core),
    .fifo_valid      (fifo_valid),
    .fifo_ready      (fifo_ready),
    .fifo_start      (fifo_start),
    .fifo_data       (fifo_data)
  );

  txpe_coef #(
    .PIPES (PIPES)
  ) u_coef (
    .clk           (clk),
    .rst           (rst),
    .abort         (fab_rst_core),
    .test_enable   (test_enable),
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
    .rd_en         (coef_rd_en[0]),
    .rd_bank       (coef_rd_bank[0]),
    .rd_addr       (coef_rd_addr[0]),
    .rd_data       (coef_rd_data),
    .rd_late_data  (coef_rd_late_data)
  );

  // ---------------------------------------------------------------------------
  // Registers and the links between the domains
  // ---------------------------------------------------------------------------
  logic        cfg_request;
  logic        cfg_acknowledge;
  logic [30:0] cfg_lambda_held;
  logic [7:0]  cfg_band_edge_held;
  logic [2:0]  status_toggle;

  txpe_regs u_regs (
    .fab_clk         (fab_clk),
    .fab_rst         (fab_rst),
    .link_rst        (link_rst_fab),
    .core_rst        (core_rst_fab),
    .test_enable     (test_enable),
    .hsel            (fab_hsel),
    .haddr           (fab_haddr),
    .htrans          (fab_htrans),
    .hwrite          (fab_hwrite),
    .hsize           (fab_hsize),
    .hwdata          (fab_hwdata),
    .hready          (fab_hready),
    .hreadyout       (fab_hreadyout),
    .hresp           (fab_hresp),
    .hrdata          (fab_hrdata),
    .irq             (fab_irq),
    .cfg_request     (cfg_request),
    .cfg_lambda      (cfg_lambda_held),
    .cfg_band_edge   (cfg_band_edge_held),
    .cfg_acknowledge (cfg_acknowledge),
    .status_toggle   (status_toggle),
    .status_level    ({set_ready, swap_pending, set_active}),
    .word_zero       (word_zero),
    .word_zero_allow (word_zero_allow)
  );

  txpe_regs_core u_regs_core (
    .clk                (clk),
    .rst                (status_rst),
    .link_rst           (link_rst_core),
    .cfg_request        (cfg_request),
    .cfg_lambda_held    (cfg_lambda_held),
    .cfg_band_edge_held (cfg_band_edge_held),
    .cfg_acknowledge    (cfg_acknowledge),
    .cfg_lambda         (cfg_lambda),
    .cfg_band_edge      (cfg_band_edge),
    .framing_error      (framing_error),
    .late_block         (late_block),
    .set_armed          (set_armed),
    .status_toggle      (status_toggle)
  );

endmodule
