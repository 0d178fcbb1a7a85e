#!/usr/bin/env bash
# Release 1.6's RTL with release 1.7's bench: the release_1_5 run must fail on it, in
# strong_restart_late alone. The case of the run comes from the built lp copy, as the sign-off's
# configuration names it.
set -euo pipefail
cd "$(dirname "$0")/../../.."
tree=build/cases/strong_restart_late_release_1_6
log=build/checks/top_bench_eco3/rtl/release_1_5.log
test -d build/lp/tree/tests/cases/strong_rewrite || { echo "build/lp/tree is not built: make lp-tree"; exit 1; }
rm -rf "$tree" && mkdir -p "$tree/tests"
cp -r rtl tb model design.json "$tree/"
cp -r tests/cases "$tree/tests/"
for patch in eco/rtl.patch eco/model.patch eco/bench.patch eco/release_1_3/rtl.patch eco/release_1_3/model.patch \
        eco/release_1_3/bench.patch eco/release_1_4/rtl.patch eco/release_1_5/rtl.patch eco/release_1_5/model.patch \
        eco/release_1_5/bench.patch eco/release_1_6/rtl.patch eco/release_1_6/bench.patch eco/release_1_7/bench.patch; do
    patch -s -p1 -d "$tree" < "$patch"
done
touch "$tree/done"
if make --no-print-directory top-bench-sim-eco3 ECO3_TREE="$tree" ECO3_CONFIG=eco/madoc_trk_lp.json ECO3_BENCH_RUNS=release_1_5; then
    echo "FAIL: the release_1_5 run passed on release 1.6's RTL"
    exit 1
fi
grep -q 'BENCH FAIL: checks strong_restart_late failed' "$log"
grep -m 1 'strong_restart_late: channel' "$log"
echo "PASS: the release_1_5 run fails on release 1.6's RTL in strong_restart_late alone"
