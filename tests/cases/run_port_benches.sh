#!/bin/bash
# Unit benches of the inbound port, stores and registers, in Verilator: run_port_benches.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.." || exit 1
out=${1:-$(mktemp -d)}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
command -v verilator >/dev/null || { echo "no verilator on PATH"; exit 1; }
[ -r "$cells" ] || { echo "cannot read the kit's cell models at $cells"; exit 1; }

run_bench() {
  local bench=$1
  shift
  mkdir -p "$out/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -j 4 \
      --top-module "$bench" -Mdir "$out/$bench" "$@" \
      -v tests/models/fakeram7_64x256.sv -v "$cells" > "$out/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench/build.log"
    return 1
  fi
  "$out/$bench/V$bench" > "$out/$bench/run.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- \|Verilog \$finish' "$out/$bench/run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$out/$bench/run.log"; then
    echo "$bench: FAIL, see $out/$bench/run.log"
    return 1
  fi
  echo "$bench: PASS"
}

failed=0
run_bench feu_ports_tb tests/cases/feu_ports_tb.sv rtl/feu_axis_in.sv rtl/feu_pose_store.sv \
  rtl/feu_factor_buf.sv rtl/feu_sram_64x256.sv rtl/feu_clock_gate.sv || failed=$((failed + 1))
run_bench feu_csr_tb tests/cases/feu_csr_tb.sv rtl/feu_csr.sv rtl/feu_clock_gate.sv || failed=$((failed + 1))
echo "$((2 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
