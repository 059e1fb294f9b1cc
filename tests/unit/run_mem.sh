#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$(mktemp -d /tmp/ilf_unit.XXXXXX)}
CELLS=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODELS="$ROOT/tb/models/bist_fault_pkg.sv $ROOT/tb/models/sram_behavior.sv $ROOT/tb/models/fakeram_256x128.sv $ROOT/tb/models/fakeram_256x64.sv $ROOT/tb/models/fakeram7_128x64.sv"
SRAMS="$ROOT/rtl/sram_collar.sv $ROOT/rtl/sram_256x128.sv $ROOT/rtl/sram_256x64.sv $ROOT/rtl/sram_128x64.sv"
mkdir -p "$BUILD"

failures=0

run() {
  local name=$1
  local top=$2
  shift 2
  local dir="$BUILD/$name"
  local log="$dir/run.log"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" --Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build, see $dir/build.log"
    failures=$((failures + 1))
    return
  fi
  if "$dir/obj/sim" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    grep -E "ERROR|FAIL" "$log" | head -20
    echo "FAIL $name: see $log"
    failures=$((failures + 1))
  fi
}

for kind in 0 1 2; do
  run "sram_kind$kind" tb_sram -GKIND=$kind $MODELS $SRAMS "$ROOT/tests/unit/tb_sram.sv"
done

run bist tb_bist $CELLS $MODELS $SRAMS "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/ilf_bist.sv" "$ROOT/tests/unit/tb_bist.sv"

run regs tb_regs "$ROOT/rtl/clock_gate.sv" "$ROOT/tb/cells/ICGx1_ASAP7_75t_R.sv" "$ROOT/rtl/ilf_reset.sv" "$ROOT/rtl/ilf_regs.sv" "$ROOT/tests/unit/tb_regs.sv"

if [ "$failures" -eq 0 ]; then
  echo "PASS unit tests"
else
  echo "FAIL unit tests: $failures failed"
  exit 1
fi
