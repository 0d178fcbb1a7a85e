# deliberately bad timing view: every value of the first cell_rise table 0.05 ns later
# python3 tests/cases/compare_views/slower_arc.py IN.lib OUT.lib, then compare OUT.lib with IN.lib
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
table = re.search(r"cell_rise\([^)]*\)\s*\{.*?values\s*\(((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\)", text, re.S)
if not table:
    sys.exit(f"no cell_rise table in {source}")
later = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", lambda m: f"{float(m.group(0)) + 0.05:g}", table.group(1))
open(target, "w").write(text[:table.start(1)] + later + text[table.end(1):])
print(f"first cell_rise table 0.05 ns later: {target}")
