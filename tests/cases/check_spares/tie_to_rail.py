# deliberately bad layout: the last load of the first spare tie net taken off it and put on the VSS rail
# python3 tests/cases/check_spares/tie_to_rail.py IN.def OUT.def, then run the check on OUT.def
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
ties = set(re.findall(r"^\s*- (spare_\S+) sg13g2_tie(?:lo|hi)\b", text, re.M))

start = re.search(r"^NETS \d+ ;", text, re.M).end()
for net in re.finditer(r"^\s*- (\S+) ([^+;]*)", text[start:], re.M):
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(2))
    if len(pairs) > 1 and any(inst in ties for inst, _ in pairs):
        break
else:
    sys.exit(f"no spare tie net with a load in {source}")
inst, pin = next(pair for pair in reversed(pairs) if pair[0] not in ties)
header = re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s*", "", net.group(2), count=1)
text = text[:start + net.start(2)] + header + text[start + net.end(2):]

special = re.search(r"^SPECIALNETS \d+ ;", text, re.M)
rail = special and re.compile(r"^\s*- VSS ", re.M).search(text, special.end(), start)
if not rail:
    sys.exit(f"no special net VSS in {source}")
text = text[:rail.end()] + f"( {inst} {pin} ) " + text[rail.end():]
open(target, "w").write(text)
print(f"moved {inst} {pin} from net {net.group(1)} to VSS: {target}")
