#!/bin/bash
# =============================================================================
# run.sh : internal-rule assertions against known mutants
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

# The column buffers' own assertions fire first on a late take by pipe 1,
# so the mutant that moves that take deletes them, and the lockstep
# assertion must then see the fault itself.
no_column_checks="/a_column_low : assert/,/));\$/d; /a_column_high : assert/,/));\$/d"

# name, file, sed expression, assertion that must fail
mutants=(
  mirror_sum_valid rtl/txpe_mirror.sv
  "s/^      sum_valid <= 1'b0;/      sum_valid <= 1'b1;/" a_empty_after_reset
  gates_open rtl/txpe.sv
  "s/^  assign test_enable = scan_en;/  assign test_enable = scan_en | !test_mode;/" a_gates_in_func
  rotate_pending rtl/txpe_inv_rotate.sv
  "s/(lookup_first || pending)/(lookup_first || !pending)/g" a_marker_after_first
  bank_gate_writes rtl/txpe_sram_256x64.sv
  "s/^    .enable      (enable),/    .enable      (write),/" a_bank_clocked
  read_gate_open rtl/txpe_regfile_128x64.sv
  "s/^      .enable      (read),/      .enable      (1'b1),/" a_read_accessed
  column_gate_index rtl/txpe_inbuf.sv
  "s/(stage_row == 4'(row))/(stage_row == 4'(row + 1))/" a_column_low
  column_early rtl/txpe_inbuf.sv
  "s/(read_count == 8'(16 + pipe))/(read_count == 8'(15 + pipe))/" a_column_low
  pipe_one_late rtl/txpe_inbuf.sv
  "s/(read_count == 8'(16 + pipe))/(read_count == 8'(16 + 2 * pipe))/; $no_column_checks" a_coef_fetch_lockstep
  beats_together rtl/txpe_outbuf.sv
  "s/emit <= kept \& (position\[1:0\] == 2'd3);/emit <= kept \& (position[1:0] == 2'(3 - 2 * pipe));/" a_beats_apart
  read_early rtl/txpe_inbuf.sv
  "s/(PIPES == 1) ? 9'd129 : 9'd256/(PIPES == 1) ? 9'd129 : 9'd255/" a_bank_single_port
  line_gate_index rtl/txpe_delay_line.sv
  "s/(pointer == BITS'(i))/(pointer == BITS'(i + 1))/" a_word_clocked
  line_late_wrap rtl/txpe_delay_line.sv
  "s/pointer >= BITS'(WORDS - 1)) begin/pointer >= BITS'(WORDS)) begin/" a_pointer_steps
  line_next_word rtl/txpe_delay_line.sv
  "s/out_data <= word_data\[pointer\];/out_data <= word_data[pointer + 1'b1];/" a_line_output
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
