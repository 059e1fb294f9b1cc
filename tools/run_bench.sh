#!/bin/bash
# Runs every testbench run and prints PASS or FAIL for each.
# Usage: tools/run_bench.sh [--poppy] [--runs main|bist] [-f FILELIST] [+extra plusargs]
set -u
cd "$(dirname "$0")/.."

simulator=verilator
filelist=tb/bench.f
run_set=main
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --poppy) simulator=poppy ;;
    --runs) run_set=$2; shift ;;
    -f) filelist=$2; shift ;;
    *) extra+=("$1") ;;
  esac
  shift
done

# The clock gate is a kit cell, and the kit's own model needs timing checks to drive its delayed
# inputs. A plain latch model in tb/cells is found only when nothing else defines the cell.
cells=tb/cells

main_runs=(
  "+test=workload"
  "+test=bist"
  "+test=bist_refused"
  "+test=reset"
  "+test=regs"
  "+test=stress +seed=3"
  "+test=wide +seed=4"
  "+test=grading +seed=5"
  "+test=sao_rows +seed=6"
  "+test=ctu_edges +seed=7"
  "+test=stray +seed=8"
  "+test=corners +seed=9"
)

case "$run_set" in
  main) runs=("${main_runs[@]}") ;;
  bist) runs=("+test=bist") ;;
  *) echo "unknown run set $run_set"; exit 2 ;;
esac

logs=build/tb/logs/$simulator
mkdir -p "$logs"

# BUILD
if [ "$simulator" = verilator ]; then
  objdir=build/tb/verilator
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$(nproc)" \
    -y "$cells" +libext+.sv -f "$filelist" --top-module bigfork_ilf_tb -Mdir "$objdir" -o bench \
    > "$logs/build.log" 2>&1 || { tail -30 "$logs/build.log"; echo "build failed"; exit 1; }
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    timeout 600 "$objdir/bench" $run "${extra[@]}" +period_ns=1.0 > "$log" 2>&1
  else
    timeout 600 poppy sim -y "$cells" +libext+.sv -f "$filelist" --top bigfork_ilf_tb $run "${extra[@]}" +period_ns=1.0 > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf 'PASS  %-28s %6.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-28s %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%d passed, %d failed (%.1f s of runs)\n' "$passed" "$failed" "$seconds"
[ $failed -eq 0 ]
