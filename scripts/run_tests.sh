#!/bin/bash
# The project's own tests: model checks, generated files, unit benches, block bench
set -u
cd "$(dirname "$0")/.." || exit 1
out=${1:-build/tests}
mkdir -p "$out"
passed=0
failed=0

# run NAME COMMAND...: one test, its output in $out/NAME.log
run() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name: PASS"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, see $out/$name.log"
    tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# Generators leave the committed files unchanged
generated() {
  python3 model/gen_tables.py &&
    python3 tests/cases/gen_fp_vectors.py &&
    python3 tests/cases/gen_acc_vectors.py &&
    python3 tests/cases/gen_front_vectors.py &&
    python3 tests/cases/gen_sfu_vectors.py &&
    python3 tests/cases/gen_hessian_vectors.py &&
    git diff --exit-code --stat -- rtl doc tests/cases/vectors
}

# One unit bench in the simulator, built in a folder of its own: bench NAME TOP OPTIONS_AND_FILES...
bench() {
  local dir=$out/$1
  local top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
    -Mdir "$dir" "$@" > "$dir.build.log" 2>&1 || { cat "$dir.build.log"; return 1; }
  "$dir/V$top" > "$dir.run.log" 2>&1
  local status=$?
  cat "$dir.run.log"
  [ $status -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error' "$dir.run.log" &&
    [ "$(grep -v '^- \|Verilog \$finish' "$dir.run.log" | tail -n 1)" = "BENCH PASS" ]
}

run fp32 python3 tests/cases/test_fp32.py
run model_vectors python3 tests/cases/test_model.py
run front_double python3 model/check_double.py
run hessian_double python3 model/check_hessian_double.py
run generated_files generated
run def_rules python3 tests/cases/test_def_rules.py "$out/def_rules"
run power_table python3 tests/cases/test_power_table.py "$out/power_table"
run power_units python3 tests/cases/test_power_table2.py "$out/power_table2"
run spare_check python3 tests/cases/test_spare_check.py --out "$out/spare_check"
run pin_check python3 tests/cases/test_pin_check.py --out "$out/pin_check"
run feed_points python3 tests/cases/test_feed_points.py --out "$out/feed_points"
run compare_abstracts python3 tests/cases/test_compare_abstracts.py --out "$out/compare_abstracts"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
acc_64="rtl/feu_acc.sv rtl/feu_fp_add.sv rtl/feu_sram_64x256.sv rtl/feu_clock_gate.sv tests/models/fakeram7_64x256.sv"
acc_256="-GKEYFRAMES=256 -DFEU_KF256 rtl/feu_acc.sv rtl/feu_fp_add.sv rtl/feu_sram_256x256.sv rtl/feu_clock_gate.sv
  tests/models/fakeram7_256x256.sv"
run fma_bench bench feu_fma_tb feu_fma_tb tests/cases/feu_fma_tb.sv rtl/feu_fma.sv
run fp_add_bench bench feu_fp_add_tb feu_fp_add_tb tests/cases/feu_fp_add_tb.sv rtl/feu_fp_add.sv rtl/feu_clock_gate.sv \
  -Wno-SPECIFYIGN -v "$cells"
# shellcheck disable=SC2086
run acc_bench bench feu_acc_tb feu_acc_tb tests/cases/feu_acc_tb.sv $acc_64 -Wno-SPECIFYIGN -v "$cells"
# shellcheck disable=SC2086
run acc_reset_bench bench feu_acc_reset_tb feu_acc_reset_tb tests/cases/feu_acc_reset_tb.sv $acc_64 -Wno-SPECIFYIGN -v "$cells"
# shellcheck disable=SC2086
run acc_bench_kf256 bench feu_acc_tb_kf256 feu_acc_tb tests/cases/feu_acc_tb.sv $acc_256 -Wno-SPECIFYIGN -v "$cells"
# shellcheck disable=SC2086
run acc_reset_bench_kf256 bench feu_acc_reset_tb_kf256 feu_acc_reset_tb tests/cases/feu_acc_reset_tb.sv $acc_256 \
  -Wno-SPECIFYIGN -v "$cells"
run pipe_benches tests/cases/run_pipe_benches.sh "$out/pipe"
run port_benches tests/cases/run_port_benches.sh "$out/ports"
run block_bench make --no-print-directory PART=compact B="$(dirname "$out")" bench-sim bench-sim-negative
run block_bench_kf256 make --no-print-directory PART=kf256 B="$(dirname "$out")/bench_kf256" bench-sim bench-sim-negative

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
