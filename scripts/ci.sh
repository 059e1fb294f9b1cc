#!/usr/bin/env bash
# Runs every check of a landing, prints one line a check and a closing count.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
names=()

result() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $logs/$name.log)"
    tail -20 "$logs/$name.log"
    failed=$((failed + 1))
  fi
}

# FUNCTION
# The sign-off command's function checks run beside the flow, on cores of their own.
signoff run signoff/bigfork_ilf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function \
  > "$logs/function.log" 2>&1 &
function_pid=$!

make --no-print-directory model > "$logs/model.log" 2>&1
result model $?

# ECO BENCH
# The ECO's patches on a copy of the base, and the patched bench's DEBLOCK_OFF runs on the patched
# RTL; each run must also fail on the base RTL.
make --no-print-directory eco-bench > "$logs/eco_bench.log" 2>&1
result eco_bench $?
make --no-print-directory eco-bench-refuses > "$logs/eco_bench_refuses.log" 2>&1
result eco_bench_refuses $?

# FLOW
make --no-print-directory ci-flow > "$logs/flow.log" 2>&1
flow_status=$?
result flow $flow_status

if [ "$flow_status" -eq 0 ]; then
  make --no-print-directory equiv-placed > "$logs/equiv.log" 2>&1
  result equiv $?
  signoff run signoff/bigfork_ilf.toml --early build/flow/5_scan_stitch.def --out build/signoff/ci_early \
    > "$logs/early.log" 2>&1
  result early $?
else
  echo "FAIL  equiv (no placed netlist)"
  echo "FAIL  early (no placed design)"
  failed=$((failed + 2))
fi

wait "$function_pid"
function_status=$?
if [ "$function_status" -eq 0 ] && ! grep -q "SIGNOFF PARTIAL" "$logs/function.log"; then
  function_status=1
fi
result function $function_status
grep -E "^(PASS|FAIL|OPEN)|^figures" "$logs/function.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
