# spoiled copy of the parts of a sign-off run that scripts/power_tables.py reads
# python3 tests/cases/power_tables/spoil.py CASE RUN OUT, then run the script with --run OUT
import re
import shutil
import sys
from pathlib import Path

CASES = ("instances_cut", "instances_short", "activity_malformed", "activity_missing", "power_unbalanced")
if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    sys.exit(f"usage: spoil.py {{{'|'.join(CASES)}}} RUN OUT")
case, run, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

if out.exists():
    shutil.rmtree(out)
(out / "power").mkdir(parents=True)
(out / "activity").mkdir()
shutil.copy(run / "report.json", out)
for path in [run / "power" / "power.log", *sorted((run / "power").glob("macro*.lib"))]:
    shutil.copy(path, out / "power")
table = (run / "power" / "instances.tsv").read_text()
activity = (run / "activity" / "activity.tcl").read_text()
lines = table.split("\n")

# the power table ends in the middle of a line, as a full disk leaves it
if case == "instances_cut":
    table = table[:len(table) // 2]

# the power table loses its last hundred lines but ends cleanly
elif case == "instances_short":
    table = "\n".join(lines[:-101]) + "\n"

# one register's clock pin has its toggle rate and no duty
elif case == "activity_malformed":
    activity, count = re.subn(r'^(set "::so::activity\([^)]*\.CLK\)" \{\S+) \S+\}', r"\1}", activity, count=1, flags=re.M)
    if not count:
        sys.exit(f"no clock pin in {run}/activity/activity.tcl")

# one register's Q pin has no entry
elif case == "activity_missing":
    activity, count = re.subn(r'^set "::so::activity\([^)]*\\\$_DFF[^)]*\.Q\)" .*\n', "", activity, count=1, flags=re.M)
    if not count:
        sys.exit(f"no register output in {run}/activity/activity.tcl")

# one flip-flop draws a milliwatt more than the report's total allows
elif case == "power_unbalanced":
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 6 and "df" in fields[1]:
            internal, total = float(fields[2]) + 1e-3, float(fields[5]) + 1e-3
            lines[index] = "\t".join(fields[:2] + [repr(internal)] + fields[3:5] + [repr(total)])
            break
    table = "\n".join(lines)

(out / "power" / "instances.tsv").write_text(table)
(out / "activity" / "activity.tcl").write_text(activity)
print(f"{out}: {case}")
