import argparse
import json
import re
import sys
from collections import defaultdict

# spare cells as release 1.2 placed them: spare_c<cluster>_<role><k>
SPARE = re.compile(r"spare_c(\d+)_([a-z]+)(\d+)$")
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "output": set(), "input": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["output" if words[1] == "OUTPUT" else "input"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    units = None
    places = {}
    masters = {}
    pins = defaultdict(dict)
    nets = {}
    section = None
    entry = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            entry += words
            if entry[-1] == ";":
                name, master = unescape(entry[1]), entry[2]
                masters[name] = master
                if "PLACED" in entry or "FIXED" in entry:
                    at = entry.index("PLACED") if "PLACED" in entry else entry.index("FIXED")
                    places[name] = (float(entry[at + 2]) / units, float(entry[at + 3]) / units)
                entry = []
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = []
                text = " ".join(words[2:])
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    if inst != "PIN":
                        nets[net].append((unescape(inst), pin))
                        pins[unescape(inst)][pin] = net
                current = None if "+" in line else net
            elif words[0].startswith("(") and current is not None and "+" not in line:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst != "PIN":
                        nets[current].append((unescape(inst), pin))
                        pins[unescape(inst)][pin] = current
            if line.rstrip().endswith(";") or "+" in line:
                current = None
    if units is None:
        raise Failure(f"{path}: no UNITS line")
    return places, masters, pins, nets


def read_patch(path, module):
    text = open(path).read()
    match = re.search(r"module\s+" + re.escape(module) + r"\b(.*?)endmodule", text, re.S)
    if not match:
        raise Failure(f"{path}: no module {module}")
    body = match.group(1)
    gates = []
    for cell, name, connections in CELL.findall(body):
        pins = {pin: net.strip().replace(" ", "") for pin, net in CONNECTION.findall(connections)}
        gates.append({"name": name, "cell": cell, "pins": pins})
    if not gates:
        raise Failure(f"{path}: module {module} has no cells")
    for word in re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M):
        if word not in ("module", "input", "output", "wire") and not word.startswith("sg13g2_"):
            raise Failure(f"{path}: unexpected cell {word}")
    return gates


def register_instance(name, masters):
    for candidate in (name, name + "$_DFF_P_", name + "$_DFF_PN0_"):
        if candidate in masters:
            return candidate
    found = [inst for inst in masters if inst.startswith(name + "$")]
    if len(found) != 1:
        raise Failure(f"register {name}: {len(found)} instances")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="the patch mapped onto the spare kinds")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    binding = json.load(open(args.binding))
    macros = read_lefs(args.lef)
    places, masters, pins, nets = read_def(args.def_file)
    gates = read_patch(args.patch, binding["module"])

    def centre(inst):
        x, y = places[inst]
        width, height = macros[masters[inst]]["size"]
        return (x + width / 2, y + height / 2)

    # patch ports bound to nets of the routed netlist
    port_nets = {}
    for port, register in binding["registers"].items():
        inst = register_instance(register, masters)
        net = pins[inst].get("Q")
        if net is None:
            raise Failure(f"register {register}: Q is not connected")
        port_nets[port] = net
    cuts = []
    for cut in binding["cuts"]:
        inst = register_instance(cut["register"], masters)
        data = pins[inst].get("D")
        drivers = [(i, p) for i, p in nets[data] if i != inst and p in macros[masters[i]]["output"]]
        if len(drivers) != 1:
            raise Failure(f"{cut['register']}: D net {data} has {len(drivers)} drivers")
        driver = drivers[0][0]
        if not re.fullmatch(r"sg13g2_nand2_\d+", masters[driver]):
            raise Failure(f"{cut['register']}: D is driven by {masters[driver]}, and the patch expects a two-input NAND")
        term = pins[driver].get(cut["pin"])
        if term is None:
            raise Failure(f"{driver}/{cut['pin']} is not connected")
        port_nets[cut["before"]] = term
        cuts.append({"register": cut["register"], "driver": driver, "pin": cut["pin"], "before": term,
                     "after": cut["after"]})

    # free spares by kind; a spare is free when all its inputs sit on ties of its own cluster
    free = defaultdict(list)
    for inst, master in masters.items():
        match = SPARE.match(inst)
        if not match or master in TIES or inst not in places:
            continue
        cluster = match.group(1)
        used = False
        for pin, net in pins[inst].items():
            if pin in macros[master]["output"]:
                used = True
            elif not any(SPARE.match(i) and SPARE.match(i).group(1) == cluster and masters[i] in TIES
                         for i, _ in nets[net]):
                used = True
        if not used:
            free[master].append(inst)

    # endpoints of each patch net: existing pins of a bound net, and the cut pin of an output
    existing = {}
    for port, net in port_nets.items():
        existing[port] = [centre(i) for i, _ in nets[net] if i in places]
    for cut in cuts:
        existing[cut["after"]] = [centre(cut["driver"])]
    patch_nets = defaultdict(list)
    for index, gate in enumerate(gates):
        for pin, net in gate["pins"].items():
            patch_nets[net].append(index)

    def cost(assignment):
        total = 0.0
        for net, members in patch_nets.items():
            points = [centre(assignment[g]) for g in members if g in assignment]
            if not points:
                continue
            if net in existing and net in port_nets:
                # a new load on a routed net: the nearest of its pins
                total += sum(min(abs(x - ex) + abs(y - ey) for ex, ey in existing[net]) for x, y in points)
            else:
                points += existing.get(net, [])
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # greedy in netlist order, then single moves and swaps until nothing gains
    assignment = {}
    for index, gate in enumerate(gates):
        candidates = [s for s in free[gate["cell"]] if s not in assignment.values()]
        if not candidates:
            raise Failure(f"no free spare {gate['cell']} for {gate['name']}")
        assignment[index] = min(candidates, key=lambda s: cost({**assignment, index: s}))
    best = cost(assignment)
    improved = True
    while improved:
        improved = False
        for index, gate in enumerate(gates):
            taken = {s: g for g, s in assignment.items()}
            for spare in free[gate["cell"]]:
                trial = dict(assignment)
                if spare in taken:
                    trial[taken[spare]] = assignment[index]
                trial[index] = spare
                value = cost(trial)
                if value < best - 1e-6:
                    assignment, best, improved = trial, value, True
                    taken = {s: g for g, s in assignment.items()}

    # connections for the layout stage
    def net_name(net):
        if net in port_nets:
            return port_nets[net]
        return args.prefix + re.sub(r"\W", "_", net).strip("_")

    lines = [f"# generated by scripts/metal_patch.py from {args.patch} and {args.binding}"]
    for cut in cuts:
        lines.append(f"eco_connect {{{cut['driver']}}} {cut['pin']} {{{net_name(cut['after'])}}}")
    for index, gate in enumerate(gates):
        for pin, net in sorted(gate["pins"].items()):
            lines.append(f"eco_connect {{{assignment[index]}}} {pin} {{{net_name(net)}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # gate to spare table
    rows = []
    for index, gate in enumerate(gates):
        spare = assignment[index]
        x, y = centre(spare)
        points = []
        for pin, net in gate["pins"].items():
            points += existing.get(net, [])
            points += [centre(assignment[g]) for g in patch_nets[net] if g != index]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        rows.append((gate["name"], gate["cell"], spare, SPARE.match(spare).group(1), abs(x - cx) + abs(y - cy),
                     " ".join(f"{pin}={net_name(net)}" for pin, net in sorted(gate["pins"].items()))))
    with open(args.report, "w") as out:
        out.write("gate\tcell\tspare\tcluster\tdistance_um\tpins\n")
        for row in rows:
            out.write("%s\t%s\t%s\t%s\t%.1f\t%s\n" % row)
        out.write(f"# estimated new wire {best:.0f} um\n")
        for cut in cuts:
            out.write(f"# cut {cut['driver']}/{cut['pin']} of {cut['register']}: {cut['before']} -> "
                      f"{net_name(cut['after'])}\n")
        for port, net in port_nets.items():
            out.write(f"# {port} = {net}\n")
    for row in rows:
        print("%-6s %-16s %-22s cluster %-3s %7.1f um" % row[:5])
    print(f"{len(gates)} gates on {len({r[3] for r in rows})} clusters, estimated new wire {best:.0f} um")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
