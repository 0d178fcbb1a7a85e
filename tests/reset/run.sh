#!/usr/bin/env bash
# usage: run.sh OUT RTL...
# SIMULATE holds the simulator's command line with the cell and memory models, and the bench,
# the RTL and a plusarg are added to it
set -u
cd "$(dirname "$0")/../.."
out=$1
shift

if [ -z "${SIMULATE:-}" ]; then
    echo "RESET FAIL: no simulator command in SIMULATE"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

failed=0
for run in both core sample; do
    log=$out/$run.log
    $SIMULATE "$@" tests/reset/reset_tb.sv +run=$run > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^(ERROR: .*)?RESET (PASS|FAIL)' "$log" | tail -1)
    if [ $status -ne 0 ] || [[ "$verdict" != "RESET PASS"* ]] || grep -q 'RESET FAIL' "$log"; then
        echo "run $run failed (exit $status), see $log"
        grep -v -i warning "$log" | tail -15 | sed 's/^/    /'
        failed=$((failed + 1))
    else
        echo "run $run: $verdict"
    fi
done

if [ $failed -ne 0 ]; then
    echo "RESET FAIL: $failed of 3 runs"
    exit 1
fi
echo "RESET PASS: 3 runs"
