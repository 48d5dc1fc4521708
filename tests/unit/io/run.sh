#!/bin/bash
# =============================================================================
# run.sh : build and run the framing and packing unit test
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/io
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module txpe_io_tb -Mdir "$out" -o txpe_io_tb \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v \
  rtl/txpe_reset_sync.sv rtl/txpe_clock_gate.sv rtl/txpe_sram_256x64.sv \
  rtl/txpe_inbuf.sv rtl/txpe_outbuf.sv \
  tests/unit/io/txpe_io_tb.sv > "$out/build.log"
"$out/txpe_io_tb" "+verilator+seed+${1:-1}" | tee "$out/run.log"
grep -qx PASS "$out/run.log"
