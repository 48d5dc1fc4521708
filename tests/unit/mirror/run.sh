#!/bin/sh
# =============================================================================
# run.sh : build and run the mirror multiply unit testbench
# =============================================================================

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)

passed() {
  grep -qx "BENCH PASS" "$1" && ! grep -q "BENCH FAIL\|%Error" "$1"
}

out="$root/build/unit/mirror"

python3 "$root/tests/unit/mirror/gen_vectors.py" "$out"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_mirror_tb -Mdir "$out/obj" -o txpe_mirror_tb \
  "$root/tb/models/fakeregfile_128x64.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/txpe_clock_gate.sv" \
  "$root/rtl/txpe_regfile_128x64.sv" \
  "$root/rtl/txpe_mirror.sv" \
  "$root/tests/unit/mirror/txpe_mirror_tb.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

"$out/obj/txpe_mirror_tb" +verilator+error+limit+100 +vectors="$out" | tee "$out/run.log"
passed "$out/run.log" || exit 1
