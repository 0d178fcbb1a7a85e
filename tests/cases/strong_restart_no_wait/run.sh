#!/usr/bin/env bash
# The lp copy's loop engine without the restart's wait for valid views: the release_1_5 run must
# fail on it, in strong_restart alone.
set -euo pipefail
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/strong_restart_no_wait
log=build/checks/top_bench_eco3/strong_restart_no_wait/release_1_5.log
test -f build/lp/tree/done || { echo "build/lp/tree is not built: make lp-tree"; exit 1; }
if make --no-print-directory top-bench-sim-eco3 ECO3_TREE=build/lp/tree ECO3_CONFIG=eco/madoc_trk_lp.json \
        ECO3_BENCH_CASE="$case_dir" ECO3_BENCH_RUNS=release_1_5; then
    echo "FAIL: the release_1_5 run passed without the restart's wait"
    exit 1
fi
grep -q 'BENCH FAIL: checks strong_restart failed' "$log"
grep -m 1 'strong_restart: channel' "$log"
echo "PASS: the release_1_5 run fails in strong_restart alone without the restart's wait"
