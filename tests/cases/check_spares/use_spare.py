# deliberately used spare: input A of a spare nand2 lifted from its tie onto the nearest logic net, and its
# output Y driving a new net that takes one load of that net, as a metal ECO would insert an inverter
# python3 tests/cases/check_spares/use_spare.py IN.def OUT.def [SPARE], then run the check on OUT.def
import re
import sys

source, target = sys.argv[1], sys.argv[2]
spare = sys.argv[3] if len(sys.argv) > 3 else "spare_c00_nand0"
text = open(source).read()
# output pin names of the kit's standard cells
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}

head = re.search(r"^COMPONENTS \d+ ;", text, re.M)
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                     text[head.end():text.index("\nEND COMPONENTS")], re.M):
    places[name] = (master, int(x), int(y))
if spare not in places or not places[spare][0].startswith("sg13g2_nand2_"):
    sys.exit(f"no spare nand2 {spare} in {source}")

start = re.search(r"^NETS (\d+) ;", text, re.M)
end = text.index("\nEND NETS", start.end())
statements = text[start.end():end].split(";")


def pairs(statement):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])


# the tie net of input A
tied = next((i for i, s in enumerate(statements) if (spare, "A") in pairs(s)), None)
if tied is None:
    sys.exit(f"input A of {spare} is on no net")

# nearest logic net with one driver and two loads or more
x0, y0 = places[spare][1:]
best = None
for i, statement in enumerate(statements):
    connected = pairs(statement)
    if len(connected) < 3 or "USE CLOCK" in statement or any(inst not in places or inst.startswith("spare_")
                                                               for inst, _ in connected):
        continue
    drivers = [inst for inst, pin in connected if pin in OUTPUTS]
    if len(drivers) != 1:
        continue
    distance = abs(places[drivers[0]][1] - x0) + abs(places[drivers[0]][2] - y0)
    if best is None or distance < best[0]:
        best = (distance, i)
if best is None:
    sys.exit(f"no logic net in {source}")
logic = best[1]
name = statements[logic].split()[1]
load = next(pair for pair in reversed(pairs(statements[logic])) if pair[1] not in OUTPUTS)


def drop(statement, inst, pin):
    return re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s*", "", statement, count=1)


statements[tied] = drop(statements[tied], spare, "A")
statements[logic] = drop(statements[logic], *load)
statements[logic] = re.sub(r"^(\s*- \S+ )", rf"\1( {spare} A ) ", statements[logic], count=1)
statements.insert(-1, f"\n    - {spare}_eco_y ( {spare} Y ) ( {load[0]} {load[1]} ) + USE SIGNAL ")
body = ";".join(statements)
text = text[:start.start()] + f"NETS {int(start.group(1)) + 1} ;" + body + text[end:]
open(target, "w").write(text)
print(f"{spare} A moved onto net {name}, {spare} Y drives {load[0]} {load[1]} on net {spare}_eco_y: {target}")
