#!/usr/bin/env bash
# Usage: run.sh [seed]. BUILD_DIR can be set in the environment.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_links}
seed=${1:-1}
rtl=$repo/rtl
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
failed=0

run_bench() {
  local top=$1
  shift
  local folder=$build/$top
  rm -rf "$folder"
  if ! verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-fatal --Mdir "$folder" -o sim \
      --top-module "$top" "$@" > "$build/$top.build.log" 2>&1; then
    echo "  $top: build failed, see $build/$top.build.log"
    failed=1
    return
  fi
  timeout 300 "$folder/sim" +seed="$seed" > "$build/$top.log" 2>&1
  grep -v '^- ' "$build/$top.log" | tail -20 | sed 's/^/  /'
  if ! grep -q "^PASS $top" "$build/$top.log"; then
    failed=1
  fi
}

echo "seed $seed"
gate="$rtl/clock_gate.sv $repo/tb/cells/ICGx1_ASAP7_75t_R.sv"
run_bench tb_input $gate "$rtl/ilf_fifo.sv" "$rtl/ilf_input.sv" "$here/tb_input.sv"
run_bench tb_side $gate "$rtl/ilf_pkg.sv" "$rtl/ilf_fifo.sv" "$rtl/ilf_side.sv" "$here/tb_side.sv"
run_bench tb_output $gate "$rtl/ilf_fifo.sv" "$rtl/ilf_output.sv" "$here/tb_output.sv"
run_bench tb_top "$cells" "$repo"/tb/models/*.sv "$rtl/ilf_pkg.sv" "$rtl/clock_gate.sv" \
  "$rtl/ilf_reset.sv" "$rtl/ilf_regs.sv" "$rtl/ilf_bist.sv" "$rtl/sram_collar.sv" "$rtl/sram_256x128.sv" \
  "$rtl/sram_256x64.sv" "$rtl/sram_128x64.sv" "$rtl/ilf_fifo.sv" "$rtl/ilf_input.sv" "$rtl/ilf_side.sv" \
  "$rtl/ilf_output.sv" "$rtl/bigfork_ilf.sv" "$here/ilf_window_stub.sv" "$here/tb_top.sv"

if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
