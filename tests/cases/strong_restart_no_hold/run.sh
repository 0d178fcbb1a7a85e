#!/usr/bin/env bash
# The lp copy's loop engine without the hold of STRONG: the release_1_5 run must fail on it, in
# strong_restart and strong_restart_late alone.
set -euo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/strong_restart_no_hold
log=build/checks/top_bench_eco3/strong_restart_no_hold/release_1_5.log
test -f build/lp/tree/done || { echo "build/lp/tree is not built: make lp-tree"; exit 1; }
if make --no-print-directory top-bench-sim-eco3 ECO3_TREE=build/lp/tree ECO3_CONFIG=eco/madoc_trk_lp.json \
        ECO3_BENCH_CASE="$case_dir" ECO3_BENCH_RUNS=release_1_5; then
    echo "FAIL: the release_1_5 run passed without the hold of STRONG"
    exit 1
fi
grep -q 'BENCH FAIL: checks strong_restart, strong_restart_late failed' "$log"
grep -m 1 'strong_restart: channel' "$log"
grep -m 1 'strong_restart_late: channel' "$log"
echo "PASS: the release_1_5 run fails in strong_restart and strong_restart_late alone without the hold of STRONG"
