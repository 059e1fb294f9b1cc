#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

start=$(date +%s)
make --no-print-directory ci-flow
cat build/flow/logs/*.time
echo "flow: $(( $(date +%s) - start )) s from synthesis to the checks"
