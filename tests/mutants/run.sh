#!/bin/bash
# =============================================================================
# run.sh : internal-rule assertions against three known mutants
# =============================================================================
# The sign-off mutant check simulates the RTL without its assertions, so the
# mutants that only the assertions see are applied here by hand, each to a
# copy of the RTL, and the testbench must fail on the expected assertion.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/mutants
rm -rf "$out"
mkdir -p "$out"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# name, file, sed expression, assertion that must fail
mutants=(
  mirror_sum_valid rtl/txpe_mirror.sv
  "s/^      sum_valid <= 1'b0;/      sum_valid <= 1'b1;/" a_empty_after_reset
  gates_open rtl/txpe.sv
  "s/^  assign test_enable = scan_en | test_mode;/  assign test_enable = scan_en | !test_mode;/" a_gates_in_func
  rotate_pending rtl/txpe_inv_rotate.sv
  "s/(lookup_first || pending)/(lookup_first || !pending)/g" a_marker_after_first
)

run_mutant() {
  local name=$1 file=$2 expression=$3 assertion=$4
  local dir=$out/$name
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "FAIL $name: the edit did not change $file"
    return 1
  fi
  local sources=""
  for source in $rtl_files; do
    sources="$sources $dir/$source"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
    --top-module txpe_tb -Mdir "$dir/obj" -o bench \
    tb/models/*.v $sources tb/txpe_tb.sv > "$dir/build.log" 2>&1 || {
    echo "FAIL $name: the testbench does not build, see $dir/build.log"
    return 1
  }
  "$dir/obj/bench" +test=workload +period_ns=0.889 > "$dir/run.log" 2>&1 || true
  if grep -q "Assertion failed in .*$assertion" "$dir/run.log"; then
    echo "caught $name by $assertion"
  else
    echo "FAIL $name: $assertion did not fail, see $dir/run.log"
    return 1
  fi
}

status=0
for ((i = 0; i < ${#mutants[@]}; i += 4)); do
  run_mutant "${mutants[@]:i:4}" || status=1
  # Each bench build takes about 190 MB; its logs stay
  rm -rf "$out/${mutants[i]}/obj"
done
if [ $status -eq 0 ]; then
  echo PASS
fi
exit $status
