#!/usr/bin/env bash
# each step runs even after a failure, and the summary line counts them
set -u
cd "$(dirname "$0")/.."
out=build/test
rm -rf "$out/status"
mkdir -p "$out/status"

# A step prints its lines only when it ends, so that the two lanes below do not mix them. A step
# whose status stays "started" counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo started > "$out/status/$name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/status/$name"
        printf '== %s\n   pass (%d s)\n' "$name" $((SECONDS - start))
    else
        echo fail > "$out/status/$name"
        printf '== %s\n%s\n   FAIL (%d s), log in %s\n' "$name" "$(tail -25 "$out/$name.log")" \
            $((SECONDS - start)) "$out/$name.log"
    fi
}

# A sign-off run passes when it ends on PASS, OPEN or PARTIAL with exit 0. With --only, each check
# named must also stand in its report as passed or open. The lock check alone may be N/A, which
# the sign-off gives where the checkout has no locked copy beside it, and the step then says so.
signoff_step() {
    local name=$1
    shift
    local run=build/signoff/ci_$name
    local only=
    local previous=
    for argument in "$@"; do
        [ "$previous" = --only ] && only=$argument
        previous=$argument
    done
    signoff run "$@" --out "$run" > "$out/$name.txt" 2>&1
    local status=$?
    tail -3 "$out/$name.txt"
    [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out/$name.txt" || return 1
    [ -z "$only" ] && return 0
    python3 - "$run/report.json" "$only" <<'EOF'
import json
import sys

checks = json.load(open(sys.argv[1]))["checks"]
missed = []
for name in sys.argv[2].split(","):
    status = checks.get(name, {}).get("status")
    if name == "lock" and status == "n/a":
        print("lock: n/a, no locked copy beside the checkout")
    elif status not in ("pass", "open"):
        missed.append(name)
for name in missed:
    print(f"{name}: {checks.get(name, {}).get('status', 'missing from the report')}")
sys.exit(1 if missed else 0)
EOF
}

# release 1.4's copy, which both lanes read
step lp_tree make lp-tree

# layout lane
# It runs beside the sign-off runs, which stay one at a time, and the early runs wait for it. The
# mutation check limits the processor time of each run, not its wall time, so the extra load does
# not make a slow run look hung. The partition's floorplan takes its pins from release 1.0's routed
# partition, and the top's from release 1.3's routed top, so both placements build those first.
(
    step reset_sim_lp make reset-sim-lp
    step scan_state_lp make scan-state-sim-lp
    step flow_group_lp make ci-flow-lp
    step equivalence_group_lp make equivalence-group-lp
    step scan_sim_group_lp make scan-sim-group-lp
    step place_top_lp make ci-flow-top-lp
    step equivalence_top_lp make equivalence-top-lp
    step scan_sim_top_lp make scan-sim-top-lp
) &
layout=$!

# function of release 1.4 at both levels
# The group's bench check is left out, because its runs are the top's bench runs on the same
# files, and its own coverage and mutation checks fail unless every one of them passes.
step model python3 model/gen_cases.py --check
step bench_top_lp signoff_step madoc_trk_lp signoff/madoc_trk_lp.toml --only lock,design,bench,coverage,mutants -j 4
step bench_group_lp signoff_step trk_group_lp signoff/trk_group_lp.toml --only lock,design,coverage,mutants -j 4

# lock of the earlier releases
for name in trk_group madoc_trk madoc_trk_eco1 trk_group_eco2 madoc_trk_eco2 madoc_trk_eco3; do
    step lock_$name signoff_step $name signoff/$name.toml --only lock
done

wait $layout

# early runs on the placed levels
step early_group_lp signoff_step early_trk_group_lp signoff/trk_group_lp.toml --early build/lp/group_route/4_place.def
step early_top_lp signoff_step early_madoc_trk_lp signoff/madoc_trk_lp.toml --early build/lp/top_route/4_place.def

passed=$(grep -lx pass "$out"/status/* | wc -l)
failures=$(grep -Lx pass "$out"/status/* | xargs -rn1 basename)
failed=$(echo -n "$failures" | grep -c .)
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:" $failures; exit 1; }
