// =============================================================================
// txpe_regs.sv : AHB-Lite registers and configuration sender
// =============================================================================

module txpe_regs (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        link_rst,
  input  logic        core_rst,
  input  logic        test_enable,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        cfg_request,
  output logic [30:0] cfg_lambda,
  output logic [7:0]  cfg_band_edge,
  input  logic        cfg_acknowledge,

  input  logic [2:0]  status_toggle,
  input  logic [2:0]  status_level,

  input  logic        word_zero,
  output logic        word_zero_allow
);

  localparam logic [31:0] ID_VALUE       = 32'h5458_5045;
  localparam logic [30:0] LAMBDA_RESET   = 31'h0010_0000;
  localparam logic [7:0]  BAND_EDGE_LAST = 8'd128;

  localparam int ID         = 0;
  localparam int LAMBDA     = 1;
  localparam int BAND_EDGE  = 2;
  localparam int STATUS     = 3;
  localparam int IRQ_ENABLE = 4;

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // The fabric reset alone leaves phase alone, so a data phase that meets it
  // is still known when the reset ends and gets an ERROR instead of a lost
  // OKAY. A reset of both domains clears it, which also defines it after
  // power-up on a bus whose only HREADY source is this slave.
  logic phase;
  logic phase_next;
  logic phase_clear;
  logic ready_q;
  logic resp_q;

  assign phase_clear = fab_rst & core_rst;
  assign phase_next = phase_clear ? 1'b0 : hready ? (hsel & htrans[1]) : phase;

  always_ff @(posedge fab_clk) begin
    phase <= phase_next;
  end

  // two-cycle ERROR after a held data phase, else ready with OKAY
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      ready_q <= !phase_next;
      resp_q <= phase_next;
    end else begin
      ready_q <= 1'b1;
      resp_q <= resp_q & !ready_q;
    end
  end

  assign hreadyout = ready_q & !fab_rst;
  assign hresp = resp_q & !fab_rst;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic       transfer;
  logic       data_read;
  logic       data_write;
  logic [4:0] select;
  logic [4:0] address_select;

  assign transfer = hsel & htrans[1] & hready;

  always_comb begin
    address_select = 5'd0;
    if (haddr[11:5] == 7'd0) begin
      case (haddr[4:2])
        3'd0: address_select[ID] = 1'b1;
        3'd1: address_select[LAMBDA] = 1'b1;
        3'd2: address_select[BAND_EDGE] = 1'b1;
        3'd3: address_select[STATUS] = 1'b1;
        3'd4: address_select[IRQ_ENABLE] = 1'b1;
        default: address_select = 5'd0;
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      select <= 5'd0;
    end else begin
      data_read <= transfer & !hwrite;
      data_write <= transfer & hwrite & (hsize == 3'd2);
      if (transfer) begin
        select <= address_select;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------------------
  logic        bank_clk;
  logic [30:0] lambda;
  logic [7:0]  band_edge;
  logic [2:0]  irq_enable;
  logic        write_config;

  txpe_clock_gate u_bank_gate (
    .clk         (fab_clk),
    .enable      (data_write | fab_rst),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // A lambda of 0 is kept as 1 LSB and a band edge above 128 as 128, so the
  // value read back is the value used.
  always_ff @(posedge bank_clk) begin
    if (fab_rst) begin
      lambda <= LAMBDA_RESET;
      band_edge <= BAND_EDGE_LAST;
      irq_enable <= 3'd0;
    end else begin
      if (data_write && select[LAMBDA]) begin
        lambda <= (hwdata[30:0] == 31'd0) ? 31'd1 : hwdata[30:0];
      end
      if (data_write && select[BAND_EDGE]) begin
        band_edge <= (hwdata[7:0] > BAND_EDGE_LAST) ? BAND_EDGE_LAST : hwdata[7:0];
      end
      if (data_write && select[IRQ_ENABLE]) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  assign write_config = data_write & (select[LAMBDA] | select[BAND_EDGE]);

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------
  // The synchronizers and edge detectors follow the core reset alone, like the
  // toggles they watch, so a fabric reset alone makes no false event.
  logic [2:0] toggle_sync;
  logic [2:0] toggle_seen;
  logic [2:0] level_sync;
  logic [2:0] sticky;
  logic [2:0] clear;
  logic       set_active_sync;
  logic       swap_pending_sync;
  logic       set_ready_sync;

  txpe_sync #(.WIDTH(6)) u_status_sync (
    .clk      (fab_clk),
    .rst      (core_rst),
    .async_in ({status_level, status_toggle}),
    .sync_out ({level_sync, toggle_sync})
  );

  assign set_active_sync = level_sync[0];
  assign swap_pending_sync = level_sync[1];
  assign set_ready_sync = level_sync[2];

  always_ff @(posedge fab_clk) begin
    if (core_rst) begin
      toggle_seen <= 3'd0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign clear = (data_write & select[STATUS]) ? hwdata[2:0] : 3'd0;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      sticky <= 3'd0;
      irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~clear) | (toggle_sync ^ toggle_seen);
      irq <= |(sticky & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration sender
  // ---------------------------------------------------------------------------
  // A new configuration leaves only between report sets, so the set that is
  // being sent keeps the values the engine took at its word 0. Word 0 is not
  // taken while dirty is set, so a send never meets a word 0 in one cycle.
  logic acknowledge_sync;
  logic dirty;
  logic idle;
  logic send;
  logic pending;

  txpe_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .rst      (link_rst),
    .async_in (cfg_acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign idle = cfg_request == acknowledge_sync;
  assign send = dirty & idle & word_zero;
  assign pending = dirty | !idle;
  assign word_zero_allow = set_ready_sync & !pending;

  always_ff @(posedge fab_clk) begin
    if (link_rst) begin
      cfg_request <= 1'b0;
      dirty <= 1'b1;
    end else begin
      if (send) begin
        cfg_request <= !cfg_request;
      end
      dirty <= write_config | (dirty & !send);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (send) begin
      cfg_lambda <= lambda;
      cfg_band_edge <= band_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {26'd0, word_zero_allow, swap_pending_sync, set_active_sync, sticky};

  always_comb begin
    read_value = 32'd0;
    if (select[ID]) begin
      read_value = ID_VALUE;
    end
    if (select[LAMBDA]) begin
      read_value = {1'b0, lambda};
    end
    if (select[BAND_EDGE]) begin
      read_value = {24'd0, band_edge};
    end
    if (select[STATUS]) begin
      read_value = status_value;
    end
    if (select[IRQ_ENABLE]) begin
      read_value = {29'd0, irq_enable};
    end
  end

  // A read taken at the edge that asserts the reset ends in ERROR, so its
  // data is held back while the reset is asserted.
  assign hrdata = (data_read & !fab_rst) ? read_value : 32'd0;

endmodule
