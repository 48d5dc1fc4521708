#!/bin/sh
# =============================================================================
# run.sh : forward transform unit tests
# =============================================================================

set -e
cd "$(dirname "$0")/../../.."
work=build/unit/fwd
mkdir -p "$work"

# Vectors
python3 tests/unit/fwd/gen_vectors.py --out "$work"

# Primitives
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_fwd_primitives_tb -Mdir "$work/primitives" \
  tests/unit/fwd/txpe_fwd_primitives_tb.sv rtl/txpe_cmul.sv rtl/txpe_twiddle.sv \
  rtl/txpe_fwd_w16_rotate.sv > "$work/primitives.build.log" 2>&1
"$work/primitives/Vtxpe_fwd_primitives_tb" | tee "$work/primitives.log"
tail -n 20 "$work/primitives.log" | grep -q "^BENCH PASS"

# Unit
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_fwd_tb -Mdir "$work/unit" \
  tests/unit/fwd/txpe_fwd_tb.sv rtl/txpe_fwd.sv rtl/txpe_fwd_dft16.sv rtl/txpe_fwd_sdf_stage.sv \
  rtl/txpe_fwd_w16_rotate.sv rtl/txpe_cmul.sv rtl/txpe_twiddle.sv rtl/txpe_clock_gate.sv rtl/txpe_regfile_128x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v > "$work/unit.build.log" 2>&1
for run in gaps reset; do
  "$work/unit/Vtxpe_fwd_tb" +test=$run | tee "$work/unit_$run.log"
  tail -n 20 "$work/unit_$run.log" | grep -q "^BENCH PASS"
done
