#!/usr/bin/env bash
# each step runs even after a failure, and the summary line counts them
set -u
cd "$(dirname "$0")/.."
out=build/test
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -25 "$out/$name.log"
        echo "   FAIL ($((SECONDS - start)) s), log in $out/$name.log"
    fi
}

# a sign-off run passes when it ends on PASS, OPEN or PARTIAL with exit 0
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -3 "$log"
    [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step lock signoff lock
step model python3 model/gen_cases.py --check
step bench_top signoff_step "$out/bench_top.txt" signoff/madoc_trk.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_madoc_trk
step bench_group signoff_step "$out/bench_group.txt" signoff/trk_group.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/ci_trk_group
step eco_tree make eco-tree
step bench_eco signoff_step "$out/bench_eco.txt" signoff/madoc_trk_eco1.toml --only lock,design,bench -j 12 --out build/signoff/ci_madoc_trk_eco1
step lock_eco2 signoff_step "$out/lock_eco2.txt" signoff/trk_group_eco2.toml --only lock --out build/signoff/ci_trk_group_eco2
step lock_top_eco2 signoff_step "$out/lock_top_eco2.txt" signoff/madoc_trk_eco2.toml --only lock --out build/signoff/ci_madoc_trk_eco2
step eco3_tree make eco3-tree
step bench_eco3 signoff_step "$out/bench_eco3.txt" signoff/madoc_trk_eco3.toml --only lock,design,bench -j 12 --out build/signoff/ci_madoc_trk_eco3
step reset_sim make reset-sim
step flow_group make ci-flow
step equivalence_group make equivalence-group
step scan_sim_group make scan-sim-group
step early_group signoff_step "$out/early_group.txt" signoff/trk_group.toml --early build/group/4_place.def --out build/signoff/ci_early_trk_group
step place_top make place-top check-floorplan-top
step scan_sim_top make scan-sim-top
step early_top signoff_step "$out/early_top.txt" signoff/madoc_trk.toml --early build/top/4_place.def --out build/signoff/ci_early_madoc_trk

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
