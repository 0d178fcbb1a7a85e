#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a patched netlist, as data for the layout ECO.

The cones are traced back from each changed register's data pin through the patched netlist
to registers, macros and ports, which the routed database already holds. Gate and net names of
the two netlists differ, so the cone's cells and nets get new names, while registers keep theirs.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return name.split("$")[0]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (cell, connections)
    return ports, instances


def read_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def tcl_list(items):
    return "{" + " ".join("{%s}" % item if " " in item or not item else item for item in items) + "}"


def tcl_word(item):
    return "{%s}" % item


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("released", help="routed netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--registers", nargs="+", required=True, help="changed registers (glob)")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    ports, cells = read_netlist(args.patched)
    _, released = read_netlist(args.released)
    released_registers = {register_key(name): name for name, (cell, _) in released.items() if is_register(cell)}

    drivers = {}
    for name, (cell, pins) in cells.items():
        if cell not in outputs:
            continue
        for pin in outputs[cell]:
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    changed = [name for name, (cell, _) in cells.items()
               if is_register(cell) and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)]
    unmatched = [pattern for pattern in args.registers
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in changed)]
    if unmatched:
        sys.exit("no register matches: %s" % " ".join(unmatched))
    added = sorted(name for name in changed if register_key(name) not in released_registers)
    kept = sorted(name for name in changed if register_key(name) in released_registers)

    # source of a net, through buffers: ('new', net) inside the cone, or a boundary
    new_nets = {}
    copied = {}
    order = []
    boundaries = set()

    def source(net):
        while True:
            if net in ports:
                if ports[net] != "input":
                    sys.exit("cone reaches output port %s" % net)
                boundaries.add("port %s" % net)
                return ("port", net)
            if net not in drivers:
                sys.exit("net %s has no driver" % net)
            name, pin = drivers[net]
            cell, pins = cells[name]
            if is_register(cell) or not cell.startswith("sg13g2_"):
                if name in added:
                    return ("new", register_net(name, pin))
                key = register_key(name)
                target = released_registers.get(key, name if name in released else None)
                if target is None:
                    sys.exit("cone reaches %s, which the released layout lacks" % name)
                boundaries.add("%s %s" % (target, pin))
                return ("old", target, pin)
            copy(name)
            return ("new", new_nets[(name, pin)])

    def register_net(name, pin):
        key = (name, pin)
        if key not in new_nets:
            new_nets[key] = cells[name][1][pin]
        return new_nets[key]

    def copy(name):
        if name in copied:
            return
        cell, pins = cells[name]
        copied[name] = "%sc%d" % (args.prefix, len(copied))
        for pin in sorted(outputs[cell]):
            if pin in pins:
                new_nets[(name, pin)] = "%sn%d" % (args.prefix, len(new_nets))
        inputs = {}
        for pin, net in sorted(pins.items()):
            if pin not in outputs[cell]:
                inputs[pin] = source(net)
        order.append((name, inputs))

    roots = {}
    for name in changed:
        pins = cells[name][1]
        roots[name] = source(pins["D"])

    def reference(value):
        if value[0] == "new":
            return "new %s" % value[1]
        if value[0] == "port":
            return "port %s" % value[1]
        return "old %s %s" % (value[1], value[2])

    # the patched netlist's clock and reset nets of each added register, as registers that the
    # released layout holds on the same nets
    peers = {}
    for name in added:
        pins = cells[name][1]
        for pin in ("CLK", "RESET_B"):
            net = pins.get(pin)
            same = sorted(released_registers[register_key(other)] for other, (cell, other_pins) in cells.items()
                          if is_register(cell) and other not in added and other_pins.get(pin) == net
                          and register_key(other) in released_registers)
            if not same:
                sys.exit("no released register shares %s of %s" % (pin, name))
            peers[(name, pin)] = same

    with open(args.tcl, "w") as out:
        out.write("# written by scripts/eco_cones.py from %s\n" % args.patched)
        out.write("set eco_cells {\n")
        for name, inputs in order:
            cell, pins = cells[name]
            out.write("  {%s %s {%s} {%s}}\n" % (
                copied[name], cell,
                " ".join("{%s %s}" % (pin, new_nets[(name, pin)]) for pin in sorted(outputs[cell]) if pin in pins),
                " ".join("{%s {%s}}" % (pin, reference(value)) for pin, value in sorted(inputs.items()))))
        out.write("}\n")
        out.write("set eco_added_registers {\n")
        for name in added:
            cell, pins = cells[name]
            out.write("  {%s %s %s {%s} {%s} {%s}}\n" % (
                tcl_word(name), cell, register_net(name, "Q"), reference(roots[name]),
                " ".join(tcl_word(peer) for peer in peers[(name, "CLK")]),
                " ".join(tcl_word(peer) for peer in peers[(name, "RESET_B")])))
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in kept:
            out.write("  {%s {%s}}\n" % (tcl_word(released_registers[register_key(name)]), reference(roots[name])))
        out.write("}\n")

    kinds = {}
    for name, _ in order:
        kinds[cells[name][0]] = kinds.get(cells[name][0], 0) + 1
    with open(args.report, "w") as out:
        out.write("registers added: %d\n" % len(added))
        for name in added:
            out.write("  %s\n" % name)
        out.write("registers changed: %d\n" % len(kept))
        for name in kept:
            out.write("  %s\n" % name)
        out.write("cone cells: %d\n" % len(order))
        for cell in sorted(kinds):
            out.write("  %-20s %d\n" % (cell, kinds[cell]))
        out.write("cone inputs: %d\n" % len(boundaries))
        for item in sorted(boundaries):
            out.write("  %s\n" % item)


if __name__ == "__main__":
    main()
