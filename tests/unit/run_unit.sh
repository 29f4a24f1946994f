#!/usr/bin/env bash
# ============================================================================
# run_unit.sh : compile and run one unit bench in Icarus Verilog
# ============================================================================
#
#   tests/unit/run_unit.sh BENCH FOLDER RTL...
#
# Passes only when the simulator exits with 0, the log holds the bench's PASS
# line and no FAIL line. A missing tool or file fails.

set -euo pipefail

bench=$1
folder=$2
shift 2

mkdir -p "$folder"
iverilog -g2012 -o "$folder/$bench.vvp" "tests/unit/${bench}_tb.sv" "$@" 2> "$folder/$bench.compile.log" \
    || { cat "$folder/$bench.compile.log"; echo "unit $bench: compile failed"; exit 1; }
vvp -n "$folder/$bench.vvp" > "$folder/$bench.log" 2>&1 \
    || { cat "$folder/$bench.log"; echo "unit $bench: simulator exited with an error"; exit 1; }
cat "$folder/$bench.log"
grep -q "^PASS ${bench}_tb" "$folder/$bench.log" || { echo "unit $bench: no PASS line"; exit 1; }
if grep -q '^FAIL' "$folder/$bench.log"; then
    echo "unit $bench: FAIL lines in the log"
    exit 1
fi
