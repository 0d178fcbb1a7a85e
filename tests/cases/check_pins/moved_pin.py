# deliberately bad abstract: one signal pin moved a track (0.48 um) east in the LEF alone
# python3 tests/cases/check_pins/moved_pin.py IN.lef OUT.lef [PIN], then run the check on OUT.lef
import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "cw_addr[10]"
text = open(source).read()
pin = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
if not pin:
    sys.exit(f"no pin {name} in {source}")


def move(match):
    x0, y0, x1, y1 = (float(v) for v in match.group(1).split())
    return f"RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;"


moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, pin.group(0))
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"moved {name} by 0.48 um: {target}")
