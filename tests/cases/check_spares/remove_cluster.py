# deliberately bad layout: one spare cluster and its nets deleted, by default the one that leaves the widest gap
# python3 tests/cases/check_spares/remove_cluster.py IN.def OUT.def [CLUSTER], then run the check on OUT.def
import os
import re
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
spare = re.compile(r"spare_(c\d{2,})_\w+")


def body(name):
    head = re.search(rf"^{name} (\d+) ;", text, re.M)
    return head, text.index(f"\nEND {name}", head.end())


# standard cells by lower-left corner, decap and fill aside
head, end = body("COMPONENTS")
components = text[head.end():end].split(";")
names, points, members = [], [], {}
for statement in components:
    words = statement.split()
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if len(words) < 3 or not place or not words[2].startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap)_", words[2]):
        continue
    names.append(words[1])
    points.append((int(place.group(1)), int(place.group(2))))
    match = spare.fullmatch(words[1])
    if match:
        members.setdefault(match.group(1), []).append(len(points) - 1)
if not members:
    sys.exit(f"no spare cells in {source}")

if len(sys.argv) > 3:
    chosen = sys.argv[3]
    if chosen not in members:
        sys.exit(f"no cluster {chosen} in {source}")
else:
    points = np.array(points, dtype=float)
    u, v = points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]
    groups = sorted(members)
    reach = np.empty((len(points), len(groups)))
    for k, group in enumerate(groups):
        index = members[group]
        reach[:, k] = np.maximum.reduce([u - u[index].min(), u[index].max() - u, v - v[index].min(), v[index].max() - v])
    order = np.argsort(reach, axis=1)
    rows = np.arange(len(points))
    first, best = order[:, 0], reach[rows, order[:, 0]]
    second = reach[rows, order[:, 1]] if len(groups) > 1 else np.full(len(points), np.inf)
    owner = np.full(len(points), -1)
    for k, group in enumerate(groups):
        owner[members[group]] = k
    gaps = [max(best[(first != k) & (owner != k)].max(initial=0), second[(first == k) & (owner != k)].max(initial=0))
            for k in range(len(groups))]
    chosen = groups[int(np.argmax(gaps))]
doomed = {names[i] for i in members[chosen]}

# cells, then their nets, or their pins where a net also reaches other cells
kept = [s for s in components if len(s.split()) < 2 or s.split()[1] not in doomed]
text = text[:head.start()] + f"COMPONENTS {len(kept) - 1} ;" + ";".join(kept) + text[end:]
head, end = body("NETS")
nets, removed = [], 0
for statement in text[head.end():end].split(";"):
    words = statement.split("+", 1)[0].split()
    pairs = list(zip(words[3::4], words[4::4]))
    if pairs and all(inst in doomed for inst, _ in pairs):
        removed += 1
        continue
    for inst, pin in pairs:
        if inst in doomed:
            statement = re.sub(rf"\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)\s*", "", statement, count=1)
    nets.append(statement)
text = text[:head.start()] + f"NETS {len(nets) - 1} ;" + ";".join(nets) + text[end:]
open(target, "w").write(text)
print(f"removed cluster {chosen}: {len(doomed)} cells, {removed} nets: {target}")
