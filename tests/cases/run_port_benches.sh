#!/bin/bash
# Unit benches of the inbound port, stores and registers, at 64 and 256 keyframes, in Verilator: run_port_benches.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.." || exit 1
out=${1:-$(mktemp -d)}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
command -v verilator >/dev/null || { echo "no verilator on PATH"; exit 1; }
[ -r "$cells" ] || { echo "cannot read the kit's cell models at $cells"; exit 1; }

# build NAME TOP OPTIONS_AND_FILES..., into $out/NAME
build() {
  local name=$1 bench=$2
  shift 2
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style -j 4 \
      --top-module "$bench" -Mdir "$out/$name" "$@" \
      -v tests/models/fakeram7_64x256.sv -v "$cells" > "$out/$name/build.log" 2>&1; then
    echo "$name: build failed, see $out/$name/build.log"
    return 1
  fi
}

run_bench() {
  local name=$1 bench=$2
  build "$@" || return 1
  "$out/$name/V$bench" > "$out/$name/run.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- \|Verilog \$finish' "$out/$name/run.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$out/$name/run.log"; then
    echo "$name: FAIL, see $out/$name/run.log"
    return 1
  fi
  echo "$name: PASS"
}

# The ordering checks of the 256-keyframe pose store must fire on a copy of the inbound
# port whose fence no longer waits for the pending pose read.
ordering_negative() {
  local name=feu_ports_tb_kf256_fence
  local copy=$out/$name.feu_axis_in.sv
  mkdir -p "$out/$name"
  sed 's/assign fence_open = all_taken \&\& !pose_read_pending;/assign fence_open = all_taken;/' \
    rtl/feu_axis_in.sv > "$copy"
  if cmp -s rtl/feu_axis_in.sv "$copy"; then
    echo "$name: no fence to change in rtl/feu_axis_in.sv"
    return 1
  fi
  # shellcheck disable=SC2086
  build $name feu_ports_tb tests/cases/feu_ports_tb.sv "$copy" $stores_256 || return 1
  "$out/$name/Vfeu_ports_tb" +verilator+error+limit+100 > "$out/$name/run.log" 2>&1
  if grep -q 'feu_pose_store: pose read' "$out/$name/run.log"; then
    echo "$name: the ordering checks failed as expected"
    return 0
  fi
  echo "$name: the ordering checks did not fire, see $out/$name/run.log"
  return 1
}

stores="rtl/feu_pose_store.sv rtl/feu_factor_buf.sv rtl/feu_sram_64x256.sv rtl/feu_clock_gate.sv"
stores_256="-GKEYFRAMES=256 -DFEU_KF256 $stores rtl/feu_sram_256x256.sv -v tests/models/fakeram7_256x256.sv"

failed=0
# shellcheck disable=SC2086
run_bench feu_ports_tb feu_ports_tb tests/cases/feu_ports_tb.sv rtl/feu_axis_in.sv $stores || failed=$((failed + 1))
# shellcheck disable=SC2086
run_bench feu_ports_tb_kf256 feu_ports_tb tests/cases/feu_ports_tb.sv rtl/feu_axis_in.sv $stores_256 ||
  failed=$((failed + 1))
ordering_negative || failed=$((failed + 1))
run_bench feu_csr_tb feu_csr_tb tests/cases/feu_csr_tb.sv rtl/feu_csr.sv rtl/feu_clock_gate.sv || failed=$((failed + 1))
echo "$((4 - failed)) passed, $failed failed"
[ $failed -eq 0 ]
