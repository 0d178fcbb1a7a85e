#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
from chains import trace_all  # noqa: E402
from netlist import BUFFERS, INVERTERS, Netlist  # noqa: E402

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
COLUMNS = ["chain", "scan_in", "scan_out", "level", "length", "shift_clock", "shift_edge",
           "functional_clock", "inverting", "lockup_latches"]


# origin of a register's clock at the level's ports, in shift or in functional mode
class Clocks:
    def __init__(self, netlist, test_port="test_mode"):
        self.netlist = netlist
        self.test_port = test_port
        self.cache = {}

    def origin(self, net, shift):
        key = (net, shift)
        if key not in self.cache:
            self.cache[key] = self.walk(net, shift)
        return self.cache[key]

    def walk(self, net, shift):
        inverted = 0
        seen = set()
        while True:
            if net in self.netlist.ports:
                return net, inverted
            driver = self.netlist.drivers.get(net)
            if driver is None or net in seen:
                return f"undriven {net}", inverted
            seen.add(net)
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if BUFFERS.match(master):
                net = pins["A"]
            elif INVERTERS.match(master):
                net = pins["A"]
                inverted ^= 1
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins["CLK"]
            elif MUX.match(master) and self.netlist.source(pins["S"]) == (self.test_port, 0):
                # test_mode high selects A1
                net = pins["A1"] if shift else pins["A0"]
            else:
                return f"{name}/{pin} ({master})", inverted


def describe(top_path, partition_paths):
    partitions = {}
    inner_clocks = {}
    for path in partition_paths:
        inner = Netlist(path)
        partitions[inner.module] = {
            "outputs": {port for port, direction in inner.ports.items() if direction == "output"},
            "chains": trace_all(inner, {}),
        }
        inner_clocks[inner.module] = (inner, Clocks(inner))
    netlist = Netlist(top_path)
    chains = trace_all(netlist, partitions)
    clocks = Clocks(netlist)

    # clock of a flop at this level, or of a partition's flop through its clock pin
    def flop_clock(flop, shift):
        if "/" not in flop:
            return clocks.origin(netlist.cells[flop][1]["CLK"], shift)
        instance = flop.split("/")[0]
        master, pins = netlist.cells[instance]
        inner, inner_origin = inner_clocks[master]
        inner_flop = flop.split("/", 1)[1]
        port, inverted = inner_origin.origin(inner.cells[inner_flop][1]["CLK"], shift)
        if port not in pins:
            return f"{instance}/{port}", inverted
        outer, outer_inverted = clocks.origin(pins[port], shift)
        return outer, inverted ^ outer_inverted

    rows = []
    errors = []
    for index, (port, chain) in enumerate(chains.items()):
        members = []
        levels = []
        for element in chain["flops"]:
            if element.endswith(" flops"):
                instance, pin = element.split(":")[0].split("/")
                master = netlist.cells[instance][0]
                bit = pin[pin.index("["):]
                members += [f"{instance}/{flop}" for flop in partitions[master]["chains"][f"scan_in{bit}"]["flops"]]
                levels.append(instance)
            else:
                members.append(element)
                levels.append(netlist.module)
        levels = list(dict.fromkeys(levels))

        shift = {flop_clock(flop, True) for flop in members}
        functional = sorted({flop_clock(flop, False)[0] for flop in members})
        if len(shift) != 1:
            errors.append(f"{port}: flops shift on {sorted(shift)}")
        shift_clock, shift_inverted = sorted(shift)[0]
        if shift_clock not in netlist.ports:
            errors.append(f"{port}: shift clock {shift_clock} is no port")

        latches = [f"{latch} after {after}" for latch, after in chain["latches"]]
        rows.append({
            "chain": int(port[port.index("[") + 1:-1]),
            "scan_in": port,
            "scan_out": chain["end"],
            "level": " ".join(levels),
            "length": chain["length"],
            "shift_clock": shift_clock,
            "shift_edge": "falling" if shift_inverted else "rising",
            "functional_clock": " ".join(functional),
            "inverting": "yes" if chain["inverted"] else "no",
            "lockup_latches": f"{len(latches)}: {'; '.join(latches)}" if latches else "0",
            "members": members,
        })
        if chain["end"] != "scan_out" + port[7:]:
            errors.append(f"{port} ends at {chain['end']}")
    return rows, errors


def rst_table(rows, title):
    headers = ["Chain", "Scan in", "Scan out", "Level", "Flops", "Shift clock", "Functional clock",
               "Lock-up latches"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(headers))
    for row in rows:
        cells = [str(row["chain"]), f"``{row['scan_in']}``", f"``{row['scan_out']}``",
                 ", ".join(f"``{level}``" for level in row["level"].split()),
                 f"{row['length']:,}", f"{row['shift_clock']}, {row['shift_edge']} edge",
                 ", ".join(row["functional_clock"].split()),
                 "none" if row["lockup_latches"] == "0" else row["lockup_latches"]]
        lines.append("   * - " + "\n     - ".join(cells))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--partition", action="append", default=[], help="routed netlist of a partition")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--title", default="Scan chains")
    parser.add_argument("--cells", help="CSV of every chain's flops in shift order, from scan_in")
    args = parser.parse_args()

    rows, errors = describe(args.netlist, args.partition)
    if not rows:
        errors.append(f"{args.netlist}: no scan_in port")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(1)

    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    if args.cells:
        with open(args.cells, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["chain", "position", "flop"])
            for row in rows:
                for position, flop in enumerate(row["members"]):
                    writer.writerow([row["chain"], position, flop])
    Path(args.rst).write_text(rst_table(rows, args.title))
    total = sum(row["length"] for row in rows)
    print(f"{len(rows)} chains, {total} flops: {args.csv}")


if __name__ == "__main__":
    main()
