#!/bin/bash
# =============================================================================
# run.sh : build and run the register, FIFO and control unit test
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/ctrl
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_ctrl_tb -Mdir "$out" -o txpe_ctrl_tb \
  tb/models/ICGx1_ASAP7_75t_R.v \
  rtl/txpe_reset_sync.sv rtl/txpe_sync.sv rtl/txpe_clock_gate.sv \
  rtl/txpe_regs.sv rtl/txpe_regs_core.sv rtl/txpe_rpt_fifo.sv rtl/txpe_ctrl.sv \
  tests/unit/ctrl/txpe_ctrl_tb.sv > "$out/build.log"
"$out/txpe_ctrl_tb" "+verilator+seed+${1:-1}" | tee "$out/run.log"
grep -qx PASS "$out/run.log"
