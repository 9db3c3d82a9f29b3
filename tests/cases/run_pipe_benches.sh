#!/bin/bash
# Unit benches of the front end, the SFU and the Hessian former, in Verilator: run_pipe_benches.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.." || exit 1
out=${1:-$(mktemp -d)}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
command -v verilator >/dev/null || { echo "no verilator on PATH"; exit 1; }
[ -r "$cells" ] || { echo "cannot read the kit's cell models at $cells"; exit 1; }

front_files="rtl/feu_front.sv rtl/feu_sfu.sv rtl/feu_front_rom.sv rtl/feu_front_constants.sv rtl/feu_sfu_tables.sv
  rtl/feu_fma.sv rtl/feu_clock_gate.sv"
hessian_files="rtl/feu_hessian.sv rtl/feu_orf.sv rtl/feu_hessian_rom.sv rtl/feu_fma.sv rtl/feu_clock_gate.sv"

# run_bench NAME TOP LANES FILES.. (LANES 0 for a bench without the parameter)
run_bench() {
  local name=$1 top=$2 lanes=$3
  local parameter=()
  shift 3
  [ "$lanes" -gt 0 ] && parameter=(-GLANES="$lanes")
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -j 4 \
      --top-module "$top" "${parameter[@]}" -Mdir "$out/$name" "$@" -v "$cells" > "$out/$name/build.log" 2>&1; then
    echo "$name: build failed, see $out/$name/build.log"
    return 1
  fi
  "$out/$name/V$top" +seed="$((lanes + 1))" > "$out/$name/run.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- \|Verilog \$finish' "$out/$name/run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$out/$name/run.log"; then
    echo "$name: FAIL, see $out/$name/run.log"
    return 1
  fi
  echo "$name: PASS"
}

passed=0
failed=0
count() {
  if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

count run_bench feu_sfu_tb feu_sfu_tb 0 tests/cases/feu_sfu_tb.sv rtl/feu_sfu.sv rtl/feu_sfu_tables.sv rtl/feu_clock_gate.sv
for lanes in 3 4 5; do
  # shellcheck disable=SC2086
  count run_bench "feu_front_tb_$lanes" feu_front_tb "$lanes" tests/cases/feu_front_tb.sv $front_files
  # shellcheck disable=SC2086
  count run_bench "feu_hessian_tb_$lanes" feu_hessian_tb "$lanes" tests/cases/feu_hessian_tb.sv $hessian_files
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
