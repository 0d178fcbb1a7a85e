#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--session", required=True, help="command line of a timing session, with {threads} and {script} in place")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
cases = [(mode, corner) for mode in ("func", "scan_shift") for corner in ("slow", "fast")]

# two sessions at a time share the thread budget
sessions = 2
session_threads = max(1, arguments.threads // sessions)


def run(case):
    mode, corner = case
    log = os.path.join(arguments.out, f"flat_{mode}_{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner)
    with open(log, "w") as output:
        command = arguments.session.replace("{threads}", str(session_threads)).replace("{script}", script)
        status = subprocess.call(command, shell=True, env=environment, stdout=output, stderr=subprocess.STDOUT)
    return case, status, open(log).read().splitlines(), log


with ThreadPoolExecutor(sessions) as pool:
    outcomes = list(pool.map(run, cases))

rows = []
missing = set()
failures = 0
for (mode, corner), status, lines, log in outcomes:
    found = 0
    for line in lines:
        if line.startswith("missing:"):
            missing.add(line)
        elif line.startswith("result "):
            rows.append(line.split(None, 7)[1:])
            found += 1
    if status != 0 or found != 2:
        print(f"missing: {mode} at {corner} gave {found} of 2 results (exit {status}), log in {log}")
        failures += 1

for line in sorted(missing):
    print(line)
print(f"{'mode':<11}{'corner':<7}{'check':<7}{'slack':>8}{'tns':>9}{'violations':>11}  worst endpoint")
for mode, corner, check, slack, tns, violations, endpoint in rows:
    verdict = "" if float(slack) >= 0 else "  FAIL"
    failures += bool(verdict)
    print(f"{mode:<11}{corner:<7}{check:<7}{float(slack):>8.3f}{float(tns):>9.3f}{int(violations):>11}  {endpoint}{verdict}")

if failures or missing:
    print(f"FAIL flat timing: {failures} misses, {len(missing)} inputs missing")
    sys.exit(1)
print("PASS flat timing")
