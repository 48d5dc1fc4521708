#!/bin/bash
# =============================================================================
# run.sh : build the whole slice and run the smoke test
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/top
mkdir -p "$out"
python3 tests/unit/top/make_smoke.py "$out" "${1:-1}"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_smoke_tb -Mdir "$out" -o txpe_smoke_tb \
  tb/models/*.v $files tests/unit/top/txpe_smoke_tb.sv > "$out/build.log"
"$out/txpe_smoke_tb" | tee "$out/run.log"
grep -qx PASS "$out/run.log"
