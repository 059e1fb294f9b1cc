#!/usr/bin/env bash
# Usage: run.sh [case ...]. BUILD_DIR, VALID and READY (percent) can be set in the environment.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_core}
valid=${VALID:-100}
ready=${READY:-100}
rtl=$repo/rtl

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(small sizes ctu_edges sao_rows grading two_pict wide workload)
fi

mkdir -p "$build"
sources="$rtl/ilf_pkg.sv $rtl/ilf_bs.sv $rtl/ilf_edge_luma_lane.sv $rtl/ilf_edge_chroma_lane.sv $rtl/ilf_edge.sv
  $rtl/ilf_sao_lane.sv $rtl/ilf_sao.sv $rtl/ilf_linebuf.sv $rtl/ilf_sequencer.sv $rtl/ilf_deblock.sv
  $rtl/ilf_offset.sv $rtl/ilf_window.sv $rtl/sram_collar.sv $rtl/sram_256x128.sv $rtl/sram_256x64.sv
  $rtl/sram_128x64.sv $rtl/clock_gate.sv $repo/tb/cells/ICGx1_ASAP7_75t_R.sv $repo/tb/models/bist_fault_pkg.sv $repo/tb/models/sram_behavior.sv
  $repo/tb/models/fakeram_256x128.sv $repo/tb/models/fakeram_256x64.sv $repo/tb/models/fakeram7_128x64.sv
  $here/tb_core.sv"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 0 -O2 --Mdir "$build/obj" -o sim \
    --top-module tb_core $sources > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "FAIL"
  exit 1
fi

failed=0
for name in "${cases[@]}"; do
  folder=$repo/tests/cases/$name
  [ -d "$folder" ] || folder=$name
  log=$build/$(basename "$folder").log
  "$build/obj/sim" +case="$folder" +valid="$valid" +ready="$ready" > "$log" 2>&1
  grep -E '^(units|RESULT)' "$log" | sed 's/^/  /'
  if ! grep -q '^RESULT .* PASS$' "$log"; then
    failed=1
    grep -m 5 ERROR "$log" | sed 's/^/    /'
  fi
done

if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
