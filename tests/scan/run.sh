#!/usr/bin/env bash
# usage: run.sh OUT NETLIST PLACEMENT_LOG [PARTITION_NETLIST...]
# SIMULATE holds the simulator's command line with the cell and memory models, SCAN_EDIT
# may name a script that spoils NETLIST first, and SCAN_DESCRIPTION may name the hand-off's scan
# description, whose chains must agree with those traced and shifted
set -u
cd "$(dirname "$0")/../.."
out=$1
netlist=$2
level=$2
log=$3
shift 3

if [ -z "${SIMULATE:-}" ]; then
    echo "SCAN FAIL: no simulator command in SIMULATE"
    exit 1
fi
description=()
if [ -n "${SCAN_DESCRIPTION:-}" ]; then
    if [ ! -f "$SCAN_DESCRIPTION" ]; then
        echo "SCAN FAIL: no scan description $SCAN_DESCRIPTION"
        exit 1
    fi
    description=(--description "$SCAN_DESCRIPTION")
fi
for file in "$netlist" "$log" "$@"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FAIL: no netlist $file"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# the flow may rewrite its results meanwhile, so the netlist and its log are copied together
cp "$netlist" "$out/netlist.v" && cp "$log" "$out/place.log" || { echo "SCAN FAIL: no copy of $netlist"; exit 1; }
netlist=$out/netlist.v
log=$out/place.log

# bad input
if [ -n "${SCAN_EDIT:-}" ]; then
    python3 "$SCAN_EDIT" "$netlist" "$out/edited.v" || { echo "SCAN FAIL: $SCAN_EDIT did not run"; exit 1; }
    netlist=$out/edited.v
fi

# chains from the netlist
partitions=()
for partition in "$@"; do
    partitions+=(--partition "$partition")
done
python3 tests/scan/chains.py "$netlist" "${partitions[@]}" --log "$log" "${description[@]}" \
    --include "$out/chains.svh" --report "$out/chains.rpt" > "$out/chains.log" 2>&1
traced=$?
grep -E '^(scan_in|ERROR)' "$out/chains.log" | sed 's/^/    /'
if [ ! -s "$out/chains.svh" ]; then
    echo "SCAN FAIL: chains not traced, see $out/chains.log"
    exit 1
fi

# shift
define=()
if [ $# -gt 0 ]; then
    define=(+define+TOP_LEVEL)
fi
$SIMULATE "$@" "$netlist" tests/scan/scan_tb.sv +incdir+"$out" "${define[@]}" > "$out/sim.log" 2>&1
status=$?
verdict=$(grep -E '^(ERROR: .*)?SCAN (PASS|FAIL)' "$out/sim.log" | tail -1)
grep -E '^chain [0-9]+[:,]' "$out/sim.log" | head -40 | sed 's/^/    /'

if [ $traced -ne 0 ] || [ $status -ne 0 ] || [[ "$verdict" != "SCAN PASS"* ]] || grep -q 'SCAN FAIL' "$out/sim.log"; then
    echo "SCAN FAIL: $level (tracing exit $traced, simulation exit $status), see $out"
    exit 1
fi
echo "$verdict: $level"
