#!/bin/sh
# =============================================================================
# run.sh : build and run the coefficient engine unit testbench
# =============================================================================

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)

passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}

out="$root/build/unit/coef"

python3 "$root/tests/unit/coef/gen_vectors.py" "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_coef_tb -Mdir "$out/obj" -o txpe_coef_tb \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/txpe_clock_gate.sv" \
  "$root/rtl/txpe_sram_256x128.sv" \
  "$root/rtl/txpe_coef_reciprocal.sv" \
  "$root/rtl/txpe_coef_engine.sv" \
  "$root/rtl/txpe_coef.sv" \
  "$root/tests/unit/coef/txpe_coef_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

"$out/obj/txpe_coef_tb" +verilator+error+limit+100 +vectors="$out" | tee "$out/run.log"
passed "$out/run.log" || exit 1

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_coef_reciprocal_tb -Mdir "$out/obj_reciprocal" -o txpe_coef_reciprocal_tb \
  "$root/rtl/txpe_coef_reciprocal.sv" \
  "$root/tests/unit/coef/txpe_coef_reciprocal_tb.sv" > "$out/build_reciprocal.log" 2>&1 || {
  cat "$out/build_reciprocal.log"
  exit 1
}

"$out/obj_reciprocal/txpe_coef_reciprocal_tb" +verilator+error+limit+100 +vectors="$out" | tee "$out/run_reciprocal.log"
passed "$out/run_reciprocal.log" || exit 1
