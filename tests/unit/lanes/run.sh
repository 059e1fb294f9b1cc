#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_lanes}
seed=${1:-1}
count=${COUNT:-24000}
rtl=$repo/rtl

mkdir -p "$build"

echo "vectors: seed $seed, $count per module"
if ! python3 "$here/golden.py" --out "$build/vectors" --seed "$seed" --count "$count"; then
  echo "FAIL"
  exit 1
fi

failed=0

run_bench() {
  local name=$1
  local top=$2
  local dut=$3
  shift 3
  local folder=$build/$name
  rm -rf "$folder"
  if ! verilator --binary --timing -j 0 --Mdir "$folder" -o sim --top-module "$top" "$@" \
      "$rtl/ilf_pkg.sv" $dut "$here/$top.sv" > "$build/$name.build.log" 2>&1; then
    echo "  $name: build failed, see $build/$name.build.log"
    failed=1
    return
  fi
  local vectors=$build/vectors/${top#tb_}.vec
  "$folder/sim" +vectors="$vectors" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log" | sed 's/^/  /'
  if ! grep -q '^RESULT .* PASS$' "$build/$name.log"; then
    failed=1
  fi
}

edge_rtl="$rtl/ilf_edge_luma_lane.sv $rtl/ilf_edge_chroma_lane.sv $rtl/ilf_edge.sv"
sao_rtl="$rtl/ilf_sao_lane.sv $rtl/ilf_sao.sv"

run_bench bs tb_bs "$rtl/ilf_bs.sv"
for lanes in 3 4 6; do
  run_bench edge_$lanes tb_edge "$edge_rtl" -GLANES=$lanes
  run_bench sao_$lanes tb_sao "$sao_rtl" -GLANES=$lanes
done

if [ $failed -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
