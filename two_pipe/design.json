{
  "top": "txpe",
  "files": [
    "rtl/txpe_clock_gate.sv",
    "rtl/txpe_sync.sv",
    "rtl/txpe_reset_sync.sv",
    "rtl/txpe_sram_256x64.sv",
    "rtl/txpe_sram_256x128.sv",
    "rtl/txpe_regfile_128x64.sv",
    "rtl/txpe_cmul.sv",
    "rtl/txpe_twiddle.sv",
    "rtl/txpe_delay_line.sv",
    "rtl/txpe_fwd_sdf_stage.sv",
    "rtl/txpe_fwd_w16_rotate.sv",
    "rtl/txpe_fwd_dft16.sv",
    "rtl/txpe_fwd.sv",
    "rtl/txpe_mirror.sv",
    "rtl/txpe_inv_butterfly.sv",
    "rtl/txpe_inv_stage.sv",
    "rtl/txpe_inv_rotate.sv",
    "rtl/txpe_inv_delay.sv",
    "rtl/txpe_inv_lines.sv",
    "rtl/txpe_inv.sv",
    "rtl/txpe_coef_reciprocal.sv",
    "rtl/txpe_coef_engine.sv",
    "rtl/txpe_coef.sv",
    "rtl/txpe_inbuf.sv",
    "rtl/txpe_outbuf.sv",
    "rtl/txpe_ctrl.sv",
    "rtl/txpe_rpt_fifo.sv",
    "rtl/txpe_regs.sv",
    "rtl/txpe_regs_core.sv",
    "rtl/txpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txpe_tb",
    "files": [
      "tb/txpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=set_update",
      "+test=band_edge",
      "+test=lambda_zero",
      "+test=saturation",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=idle_reset",
      "+test=default_delay",
      "+test=ahb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txpe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}