#!/bin/bash
# =============================================================================
# run.sh : build and run the register slave unit test
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/regs
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_regs_tb -Mdir "$out" -o txpe_regs_tb \
  tb/models/ICGx1_ASAP7_75t_R.v \
  rtl/txpe_reset_sync.sv rtl/txpe_sync.sv rtl/txpe_clock_gate.sv rtl/txpe_regs.sv \
  tests/unit/regs/txpe_regs_tb.sv > "$out/build.log"
"$out/txpe_regs_tb" | tee "$out/run.log"
grep -qx PASS "$out/run.log"
