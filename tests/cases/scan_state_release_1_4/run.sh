#!/usr/bin/env bash
# Release 1.4's RTL with release 1.5's bench: make scan-state-sim-lp must fail on it, on both
# assertions. The strong_rewrite case comes from the built lp copy, since release 1.4's model stops
# on it with a hazard.
set -euo pipefail
cd "$(dirname "$0")/../../.."
tree=build/cases/scan_state_release_1_4
test -d build/lp/tree/tests/cases/strong_rewrite || { echo "build/lp/tree is not built: make lp-tree"; exit 1; }
rm -rf "$tree" && mkdir -p "$tree/tests"
cp -r rtl tb model design.json "$tree/"
cp -r tests/cases "$tree/tests/"
for patch in eco/rtl.patch eco/model.patch eco/bench.patch eco/release_1_3/rtl.patch eco/release_1_3/model.patch \
        eco/release_1_3/bench.patch eco/release_1_4/rtl.patch eco/release_1_5/bench.patch; do
    patch -s -p1 -d "$tree" < "$patch"
done
cp -r build/lp/tree/tests/cases/strong_rewrite "$tree/tests/cases/"
if make --no-print-directory scan-state-sim-lp LP_TREE="$tree"; then
    echo "FAIL: the scan-loaded run passed on release 1.4"
    exit 1
fi
grep -q 'trk_dump_store.sv:94' build/checks/scan_state_lp/release_1_5.log
grep -q 'trk_group.sv:246' build/checks/scan_state_lp/release_1_5.log
echo "PASS: the scan-loaded run fails on release 1.4 on both assertions"
