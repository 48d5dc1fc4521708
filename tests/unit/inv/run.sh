#!/bin/sh
# =============================================================================
# run.sh : inverse transform unit tests
# =============================================================================

set -e
cd "$(dirname "$0")/../../.."
work=build/unit/inv
mkdir -p "$work"

# Vectors
python3 tests/unit/inv/gen_vectors.py --out "$work"

# Unit
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_inv_tb -Mdir "$work/unit" \
  tests/unit/inv/txpe_inv_tb.sv rtl/txpe_inv.sv rtl/txpe_inv_stage.sv rtl/txpe_inv_butterfly.sv \
  rtl/txpe_inv_delay.sv rtl/txpe_inv_rotate.sv rtl/txpe_inv_lines.sv \
  rtl/txpe_cmul.sv rtl/txpe_twiddle.sv rtl/txpe_clock_gate.sv rtl/txpe_regfile_128x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v > "$work/unit.build.log"

# Gaps, then resets in mid-traffic
for test in gaps reset; do
  "$work/unit/Vtxpe_inv_tb" +test=$test | tee "$work/$test.log"
  tail -n 20 "$work/$test.log" | grep -q "^BENCH PASS"
done
