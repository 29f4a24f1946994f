#!/bin/bash
# ============================================================================
# run_trial.sh : transition trial sessions, four at a time
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

release=${TRIAL_RELEASE:-/var/cache/rim-rel-build}
work=${TRIAL_WORK_ROOT:-/var/cache/rim-trial13-measure}
sdc=$PWD/runs/025-trial/rim_limits.sdc
mkdir -p "$work"

# ============================================================================
# Cases
# ============================================================================

# layout mode corner fill extra-settings
cases=$work/cases.txt
: > "$cases"
for layout in rim revb; do
    for mode in func shift; do
        for corner in slow typical fast; do
            for fill in none filled; do
                extra=""
                if [[ $layout == rim && $mode == func && $corner == slow && $fill == filled ]]; then
                    extra="TRIAL_CLASSES=1"
                fi
                if [[ $layout == revb && $corner == slow && $fill == filled ]]; then
                    extra="TRIAL_ECO_LAYERS=$release/revb/reports/eco_layers.txt"
                fi
                echo "$layout $mode $corner $fill $layout-$mode-$corner-$fill${extra:+ $extra}" >> "$cases"
            done
        done
    done
done

# Scan enable held at 0 under a test limit of 0.05 ns
for fill in none filled; do
    echo "rim func slow $fill test-limit-$fill TRIAL_TEST_LIMIT=0.05" >> "$cases"
done

# ============================================================================
# Sessions
# ============================================================================

run_case() {
    local layout=$1 mode=$2 corner=$3 fill=$4 name=$5
    shift 5
    local out=$work/$name
    mkdir -p "$out"
    env "$@" make -s -f Makefile -f /tmp/env.mk envrun \
        CMD='openroad -no_init -exit runs/025-trial/trial_case.tcl' RIM_MODE=$mode \
        TRIAL_LAYOUT=$release/filltime/$layout TRIAL_CORNER=$corner TRIAL_FILL=$fill \
        TRIAL_WORK=$out TRIAL_SDC=$sdc > "$out/session.log" 2>&1
    local status=$?
    echo "$status" > "$out/status"
    echo "$name exit $status"
}
export -f run_case
export work release sdc

xargs -P 4 -L 1 bash -c 'run_case "$@"' _ < "$cases"

failed=$(grep -L '^0$' "$work"/*/status | wc -l)
echo "sessions $(wc -l < "$cases")  failed $failed"
test "$failed" -eq 0
