import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict

# elementwise work only, so the BLAS thread pool is not wanted
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

# least content of a complete cluster
MINIMUM = [
    ("inverter", r"sg13g2_inv_\d+", 2),
    ("nand2", r"sg13g2_nand2_\d+", 2),
    ("nor2", r"sg13g2_nor2_\d+", 2),
    ("and-or-invert", r"sg13g2_(a21oi|a22oi|a221oi)_\d+", 1),
    ("or-and-invert", r"sg13g2_o21ai_\d+", 1),
    ("xor/xnor", r"sg13g2_(xor2|xnor2)_\d+", 1),
    ("mux2", r"sg13g2_mux2_\d+", 1),
    ("buffer x4+", r"sg13g2_buf_(4|8|16)", 1),
    ("scan flip-flop", r"sg13g2_sdfrbpq?_\d+", 2),
    ("tie low", r"sg13g2_tielo", 1),
    ("tie high", r"sg13g2_tiehi", 1),
]
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\w+")
# default_max_fanout of the cell Liberty
TIE_FANOUT = 8
TURNED = {"W", "E", "FW", "FE"}


class Failure(Exception):
    pass


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        text = open(path).read()
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise Failure(f"LEF macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin, text_of_pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", text_of_pin)
                use = re.search(r"USE\s+(\w+)", text_of_pin)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros, sites


def section(text, name):
    head = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = text.find(f"\nEND {name}", head.end()) if head else -1
    if end < 0:
        raise Failure(f"no {name} section in the DEF")
    statements = [s.strip() for s in text[head.end():end].split(";") if s.strip()]
    if len(statements) != int(head.group(1)):
        raise Failure(f"{name} holds {len(statements)} statements, its header says {head.group(1)}")
    return statements


# ( inst pin ) pairs ahead of the first option
def connections(statement, kind):
    words = statement.split("+", 1)[0].split()
    pairs = words[2:]
    if words[0] != "-" or len(pairs) % 4 or any(pairs[i] != "(" or pairs[i + 3] != ")" for i in range(0, len(pairs), 4)):
        raise Failure(f"unreadable {kind}: {statement[:120]}")
    return words[1], list(zip(pairs[1::4], pairs[2::4]))


def read_def(path, prefix):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure("no UNITS DISTANCE MICRONS in the DEF")
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                      r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        raise Failure("ROW statements missing or unreadable")

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if words[0] != "-" or len(words) < 3 or not place:
            raise Failure(f"component without a placement: {statement[:120]}")
        components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))

    rails, supply = {}, set()
    for statement in section(text, "SPECIALNETS"):
        name, pairs = connections(statement, "special net")
        supply.add(name)
        rails.update((pair, name) for pair in pairs)

    nets, pin_net = {}, {}
    for statement in section(text, "NETS"):
        name, pairs = connections(statement, "net")
        nets[name] = pairs
        pin_net.update((pair, name) for pair in pairs)
        if prefix in statement.split("+", 1)[0] and re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            supply.add(name)
    return {"units": int(units.group(1)), "rows": rows, "components": components, "rails": rails,
            "nets": nets, "pin_net": pin_net, "supply": supply}


def core_box(rows, sites, units):
    boxes = []
    for site, x, y, orient, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"site {site} of a ROW is in no LEF")
        width, height = sites[site][::-1] if orient in TURNED else sites[site]
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + (int(columns or 1) - 1) * int(step_x or 0) / units + width,
                      y0 + (int(lines or 1) - 1) * int(step_y or 0) / units + height))
    return [f(b[i] for b in boxes) for i, f in enumerate((min, min, max, max))]


# one tie cell, the rest inputs of spares, all of one cluster
# With used spares allowed, a tie may also hold logic inputs, and only the spare pins are checked.
def net_fault(net, design, macros, cluster, shared=False):
    if net in design["supply"]:
        return f"net {net} is a supply net"
    pairs = design["nets"][net]
    ties = [(inst, pin) for inst, pin in pairs if design["components"].get(inst, ("",))[0] in TIES]
    if len(ties) != 1:
        return f"net {net} has {len(ties)} tie cells"
    outside = [f"{inst} {pin}" for inst, pin in pairs if inst not in cluster]
    if outside and not shared:
        return f"net {net} reaches {outside[0]} outside the spares"
    pairs = [(inst, pin) for inst, pin in pairs if inst in cluster]
    groups = {cluster[inst] for inst, _ in pairs}
    if len(groups) > 1:
        return f"net {net} joins clusters {' '.join(sorted(groups))}"
    for inst, pin in pairs:
        direction = macros[design["components"][inst][0]]["pins"].get(pin, ("",))[0]
        if direction != ("OUTPUT" if (inst, pin) in ties else "INPUT"):
            return f"net {net} has {inst} {pin} ({direction or 'no such pin'})"
    return None


# spares that a metal change has taken: name -> nets on the outputs
# A logic cell is used once an input leaves its own cluster's tie nets or an output is on a net.
# A tie cell is used once its net reaches any pin besides the spares of its own cluster.
def usage(design, macros, cluster):
    components, pin_net, nets = design["components"], design["pin_net"], design["nets"]
    tied = defaultdict(set)
    for name in cluster:
        if components[name][0] in TIES:
            for pin in macros[components[name][0]]["pins"]:
                if (name, pin) in pin_net:
                    tied[pin_net[name, pin]].add(cluster[name])
    used = {}
    for name in sorted(cluster):
        master = components[name][0]
        inputs, outputs = [], []
        for pin, (direction, use) in macros[master]["pins"].items():
            net = pin_net.get((name, pin))
            if net and use not in ("POWER", "GROUND"):
                (inputs if direction == "INPUT" else outputs).append(net)
        if master in TIES:
            taken = any(inst != name and cluster.get(inst) != cluster[name] for net in outputs for inst, _ in nets[net])
        else:
            taken = bool(outputs) or any(cluster[name] not in tied[net] for net in inputs)
        if taken:
            used[name] = outputs
    return used


def check(args, level):
    macros, sites = read_lefs(args.lef)
    design = read_def(args.def_file, args.prefix)
    units, components = design["units"], design["components"]
    x0, y0, x1, y1 = core_box(design["rows"], sites, units)
    core = (x1 - x0) * (y1 - y0)

    # placed cells, spares and clusters
    named = re.compile(rf"{re.escape(args.prefix)}(c\d{{2,}})_\w+")
    cells, cluster, area = [], {}, {"standard": 0.0, "macro": 0.0}
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            raise Failure(f"cell {master} of {name} is in no LEF")
        width, height = macros[master]["size"][::-1] if orient in TURNED else macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            area["macro"] += width * height
        elif not PHYSICAL.fullmatch(master):
            area["standard"] += width * height
            cells.append((name, x / units + width / 2, y / units + height / 2))
            if name.startswith(args.prefix):
                match = named.fullmatch(name)
                if not match:
                    raise Failure(f"spare {name} is not named {args.prefix}c<NN>_<role><k>")
                cluster[name] = match.group(1)
    if not cluster:
        raise Failure(f"no spare cell ({args.prefix}*) in the DEF")

    # kinds and complete clusters
    kinds, counts, kind_of = defaultdict(lambda: [0, 0.0]), defaultdict(Counter), {}
    for name, group in cluster.items():
        master = components[name][0]
        kind = kind_of[name] = next((k for k, pattern, _ in MINIMUM if re.fullmatch(pattern, master)), "other")
        kinds[kind][0] += 1
        kinds[kind][1] += macros[master]["size"][0] * macros[master]["size"][1]
        counts[group][kind] += 1
    lacking = {group: short for group, held in sorted(counts.items())
               if (short := [f"{need - held[kind]} {kind}" for kind, _, need in MINIMUM if held[kind] < need])}
    used = usage(design, macros, cluster) if args.used_allowed else {}
    taken = defaultdict(list)
    for name in used:
        taken[cluster[name]].append(name)
    complete = sorted(set(counts) - set(lacking) - set(taken))
    if not complete:
        raise Failure(f"no complete cluster among {len(counts)}")

    # largest distance to a complete cluster
    # the distance to the farthest member follows from the cluster's extent in x + y and in x - y
    centres = np.array([(x, y) for _, x, y in cells])
    u_all, v_all = centres[:, 0] + centres[:, 1], centres[:, 0] - centres[:, 1]
    members = defaultdict(list)
    for i, (name, _, _) in enumerate(cells):
        if name in cluster:
            members[cluster[name]].append(i)
    low_u, high_u, low_v, high_v = np.array([(u_all[members[g]].min(), u_all[members[g]].max(),
                                               v_all[members[g]].min(), v_all[members[g]].max()) for g in complete]).T
    nearest, distance = np.empty(len(cells), dtype=int), np.empty(len(cells))
    for start in range(0, len(cells), 10000):
        part = slice(start, start + 10000)
        u, v = u_all[part, None], v_all[part, None]
        reach = np.maximum(np.maximum(u - low_u, high_u - u), np.maximum(v - low_v, high_v - v))
        nearest[part], distance[part] = reach.argmin(axis=1), reach.min(axis=1)
    worst = int(distance.argmax())
    farthest = (cells[worst][0].replace("\\", ""), complete[nearest[worst]], float(distance[worst]))

    # tie rules
    ties, loads, checked = [], {}, set()
    for name in sorted(cluster):
        master = components[name][0]
        for pin, (direction, use) in macros[master]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            if name in used:
                if master in TIES and (name, pin) in design["pin_net"]:
                    loads[name] = len(design["nets"][design["pin_net"][name, pin]]) - 1
                continue
            rail = design["rails"].get((name, pin)) or design["rails"].get(("*", pin))
            net = design["pin_net"].get((name, pin))
            if rail:
                ties.append(f"{name} {pin} on rail {rail}")
            if not net:
                if master not in TIES and direction == "INPUT" and not rail:
                    ties.append(f"{name} {pin} unconnected")
                continue
            if master in TIES:
                loads[name] = len(design["nets"][net]) - 1
            elif direction != "INPUT":
                if len(design["nets"][net]) > 1:
                    ties.append(f"{name} {pin} drives net {net}")
                continue
            if net not in checked:
                checked.add(net)
                ties += filter(None, [net_fault(net, design, macros, cluster, args.used_allowed)])
    busiest = max(loads, key=loads.get, default="-")
    fanout = loads.get(busiest, 0)

    # verdict and table
    spare_area = sum(a for _, a in kinds.values())
    utilization = 100 * (area["standard"] + area["macro"]) / core
    faults = []
    if args.max_utilization is not None and utilization > args.max_utilization:
        faults.append(f"utilization {utilization:.2f} % above {args.max_utilization:g} %")
    if not args.used_allowed and farthest[2] > args.max_distance:
        faults.append(f"{farthest[0]} is {farthest[2]:.1f} um from cluster {farthest[1]}, above {args.max_distance:g} um")
    if lacking:
        faults.append(f"{len(lacking)} clusters incomplete, such as {next(iter(lacking))}")
    if fanout > TIE_FANOUT:
        faults.append(f"tie cell {busiest} has {fanout} loads, above {TIE_FANOUT}")
    if ties:
        faults.append(f"{len(ties)} tie rule violations, first {ties[0]}")
    rows = [("figure", "value", "limit", "detail"),
            ("spare cells", len(cluster), "-", f"{len(counts)} clusters"),
            ("spare area", f"{spare_area:.2f} um2", "-", f"{100 * spare_area / core:.3f} % of the core")]
    order = [k for k, _, _ in MINIMUM] + ["other"]
    if args.used_allowed:
        spent = Counter(kind_of[name] for name in used)
        rows += [(f"  {kind}", count, "-", f"{area:.2f} um2, {spent[kind]} used, {count - spent[kind]} left")
                 for kind in order if kind in kinds for count, area in [kinds[kind]]]
        rows += [("used spares", len(used), "-", ", ".join(sorted(used)[:4]) + (" ..." if len(used) > 4 else "") or "none"),
                 ("left spares", len(cluster) - len(used), "-", f"{len(taken)} clusters with a used spare")]
    else:
        rows += [(f"  {kind}", kinds[kind][0], "-", f"{kinds[kind][1]:.2f} um2") for kind in order if kind in kinds]
    incomplete = [f"{g} lacks {', '.join(s)}" for g, s in lacking.items()]
    incomplete += [f"{g} has {len(n)} used" for g, n in sorted(taken.items()) if g not in lacking]
    rows += [("complete clusters", len(complete), "-" if args.used_allowed else len(counts),
              "; ".join(incomplete) or "no cluster incomplete"),
             ("utilization", f"{utilization:.2f} %", "-" if args.max_utilization is None else f"{args.max_utilization:g} %",
              f"cells {area['standard']:.0f} um2, macros {area['macro']:.0f} um2, core {x1 - x0:.2f} x {y1 - y0:.2f} um"),
             ("largest distance", f"{farthest[2]:.1f} um", "-" if args.used_allowed else f"{args.max_distance:g} um",
              f"{farthest[0]} to {farthest[1]}"),
             ("tie fanout", fanout, TIE_FANOUT, busiest),
             ("tie violations", len(ties), 0, "; ".join(ties[:3]) + (" ..." if len(ties) > 3 else ""))]

    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "cluster"]
                            + (["used", "output_nets"] if args.used_allowed else []))
            for name in sorted(cluster, key=lambda n: (cluster[n], n)):
                master, x, y, orient = components[name]
                extra = ["yes" if name in used else "no", " ".join(used.get(name, []))] if args.used_allowed else []
                writer.writerow([name, master, f"{x / units:g}", f"{y / units:g}", orient, cluster[name]] + extra)
    if args.json:
        figures = {"level": level, "spare_cells": len(cluster), "spare_area_um2": spare_area,
                   "spare_share_pct": 100 * spare_area / core, "clusters": len(counts), "complete_clusters": len(complete),
                   "kinds": {k: {"count": n, "area_um2": a} for k, (n, a) in kinds.items()}, "incomplete": lacking,
                   "core_um": [x0, y0, x1, y1], "standard_area_um2": area["standard"], "macro_area_um2": area["macro"],
                   "utilization_pct": utilization, "max_utilization_pct": args.max_utilization,
                   "max_distance_um": farthest[2], "distance_limit_um": args.max_distance,
                   "farthest_cell": farthest[0], "farthest_cluster": farthest[1], "tie_fanout": fanout,
                   "tie_fanout_cell": busiest, "tie_violations": ties, "faults": faults, "pass": not faults}
        if args.used_allowed:
            figures["distance_limit_um"] = None
            figures["used"] = used
            figures["used_clusters"] = sorted(taken)
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a routed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--level")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-distance", type=float, default=200.0)
    parser.add_argument("--max-utilization", type=float)
    parser.add_argument("--used-allowed", action="store_true",
                        help="metal-only release: report used and left spares, and the distance without a limit")
    parser.add_argument("--list", help="CSV of the spare cells for the ECO")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()
    level = args.level or os.path.splitext(os.path.basename(args.def_file))[0]
    for path in (args.list, args.json):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        faults, rows = check(args, level)
    except Failure as failure:
        print(f"FAIL spare cells of {level}: {failure}")
        return 1
    for row in rows:
        print(f"{row[0]:<20} {row[1]:>14} {row[2]:>9}  {row[3]}")
    if faults:
        print(f"FAIL spare cells of {level}: " + "; ".join(faults))
        return 1
    print(f"PASS spare cells of {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
