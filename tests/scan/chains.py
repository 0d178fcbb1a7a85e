#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import BUFFERS, INVERTERS, Netlist  # noqa: E402

SPARE_PREFIX = "spare_"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")


class Tracer:
    def __init__(self, netlist, partitions):
        self.netlist = netlist
        self.partitions = partitions
        # partition outputs drive their nets
        for name, (master, pins) in netlist.cells.items():
            if master in partitions:
                outputs = partitions[master]["outputs"]
                for pin, net in pins.items():
                    if pin in outputs:
                        netlist.drivers[net] = (name, pin)
                        netlist.loads[net] = [load for load in netlist.loads.get(net, []) if load != (name, pin)]
        self.ends = {}
        for port, source in netlist.assigns.items():
            self.ends.setdefault(source, []).append(port)
        for port in netlist.ports:
            self.ends.setdefault(port, []).append(port)

    def follow(self, net, inverted, seen):
        found = []
        for port in self.ends.get(net, []):
            if self.netlist.ports.get(port) == "output":
                found.append(("port", port, inverted))
        for name, pin in self.netlist.loads.get(net, []):
            master, pins = self.netlist.cells[name]
            if BUFFERS.match(master) and name not in seen:
                seen.add(name)
                found += self.follow(pins["X"], inverted, seen)
            elif INVERTERS.match(master) and name not in seen:
                seen.add(name)
                found += self.follow(pins["Y"], inverted ^ 1, seen)
            elif SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, inverted))
            elif master in self.partitions and pin.startswith("scan_in["):
                found.append(("partition", (name, pin), inverted))
        return found

    def trace(self, port):
        length = 0
        inverted = 0
        flops = []
        latches = []
        net = port
        visited = set()
        while True:
            step = self.follow(net, inverted, set())
            elements = [element for element in step if element[0] != "port"] or step
            if len(elements) != 1:
                raise SystemExit(f"chain from {port}: {len(elements)} successors of net {net}: {elements[:4]}")
            kind, thing, inverted = elements[0]
            if kind == "port":
                return thing, length, inverted, flops, latches
            if kind == "flop":
                if thing in visited:
                    raise SystemExit(f"chain from {port} loops at {thing}")
                visited.add(thing)
                flops.append(thing)
                length += 1
                net = self.netlist.cells[thing][1]["Q"]
            elif kind == "latch":
                # a lock-up latch passes the bit on within the same shift cycle
                if thing in visited:
                    raise SystemExit(f"chain from {port} loops at {thing}")
                visited.add(thing)
                latches.append((thing, flops[-1] if flops else port))
                net = self.netlist.cells[thing][1]["Q"]
            else:
                instance, pin = thing
                master = self.netlist.cells[instance][0]
                bit = pin[pin.index("["):]
                inner = self.partitions[master]["chains"][f"scan_in{bit}"]
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops.append(f"{instance}/{pin}: {inner['length']} flops")
                latches += [(f"{instance}/{latch}", f"{instance}/{after}") for latch, after in inner["latches"]]
                net = self.netlist.cells[instance][1][f"scan_out{bit}"]


def chain_ports(netlist):
    ports = [port for port, direction in netlist.ports.items() if direction == "input" and port.startswith("scan_in[")]
    return sorted(ports, key=lambda port: int(port[8:-1]))


def trace_all(netlist, partitions):
    tracer = Tracer(netlist, partitions)
    chains = {}
    for port in chain_ports(netlist):
        end, length, inverted, flops, latches = tracer.trace(port)
        chains[port] = {"end": end, "length": length, "inverted": inverted, "flops": flops, "latches": latches}
    return chains


def reported_lengths(log):
    lengths = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) holds (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def described_lengths(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or "scan_in" not in rows[0] or "length" not in rows[0]:
        raise SystemExit(f"{path}: no scan_in and length columns")
    return {row["scan_in"]: (row["scan_out"], int(row["length"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", action="append", default=[], help="placed netlist of a partition")
    parser.add_argument("--log", help="placement log with the stitching report")
    parser.add_argument("--include", required=True, help="chain table for the bench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--description", help="scan description of the hand-off, whose lengths must agree")
    args = parser.parse_args()

    partitions = {}
    for path in args.partition:
        inner = Netlist(path)
        partitions[inner.module] = {
            "outputs": {port for port, direction in inner.ports.items() if direction == "output"},
            "chains": trace_all(inner, {}),
        }
    netlist = Netlist(args.netlist)
    chains = trace_all(netlist, partitions)
    errors = []

    # every chain ends at its own scan_out
    for port, chain in chains.items():
        if chain["end"] != "scan_out" + port[7:]:
            errors.append(f"{port} ends at {chain['end']}")
        if chain["length"] == 0:
            errors.append(f"{port} holds no flop")

    # every scan flop is on exactly one chain
    on_chains = {}
    for port, chain in chains.items():
        for flop in chain["flops"]:
            if flop in on_chains:
                errors.append(f"{flop} is on {on_chains[flop]} and {port}")
            on_chains[flop] = port
    off_chains = [name for name, (master, _) in netlist.cells.items()
                  if SCAN_FLOP.match(master) and name not in on_chains]
    # spare flops stay off the chains until a metal change takes them into use
    spares = [name for name in off_chains if name.startswith(SPARE_PREFIX)]
    off_chains = [name for name in off_chains if not name.startswith(SPARE_PREFIX)]
    if spares:
        print(f"{len(spares)} spare scan flops ({SPARE_PREFIX}*) on no chain")
    for name in off_chains[:10]:
        errors.append(f"scan flop {name} is on no chain")

    # reset stations stay off the chains
    for flop, port in on_chains.items():
        if "reset_sync" in flop:
            errors.append(f"reset station flop {flop} is on {port}")

    # the stitching report agrees
    if args.log:
        reported = reported_lengths(args.log)
        for port, chain in chains.items():
            index = int(port[8:-1])
            inner = sum(1 for flop in chain["flops"] if "/" not in flop)
            if index in reported and reported[index] != inner:
                errors.append(f"{port}: {inner} flops traced, {reported[index]} reported")

    # the hand-off's scan description agrees on every chain
    if args.description:
        described = described_lengths(args.description)
        for port in sorted(set(described) - set(chains)):
            errors.append(f"{port} is described but not in the netlist")
        for port, chain in chains.items():
            if port not in described:
                errors.append(f"{port} is not in the scan description")
            elif described[port] != (chain["end"], chain["length"]):
                end, length = described[port]
                errors.append(f"{port}: {chain['length']} flops to {chain['end']} traced, "
                              f"{length} to {end} described")

    # asynchronous resets of the chain flops, traced to their origin
    resets = {}
    for flop in on_chains:
        if "/" in flop:
            continue
        origin, inverted = netlist.source(netlist.cells[flop][1]["RESET_B"])
        resets.setdefault((origin, inverted), 0)
        resets[(origin, inverted)] += 1

    # a chain flop cleared straight from a reset pin would lose its bit while test mode holds
    for (origin, inverted), count in resets.items():
        if netlist.ports.get(origin) == "input":
            errors.append(f"{count} chain flops are reset from the pin {origin}, not through a station")

    # test mode controls: station gates, clock gates and clock muxes
    controls = {}
    for origin, _ in resets:
        if "/" in origin:
            name = origin.split("/")[0]
            master, pins = netlist.cells[name]
            if "A" not in pins:
                continue
            inputs = [netlist.source(net) for pin, net in sorted(pins.items()) if pin in ("A", "B")]
            controls[f"reset gate {name} ({master})"] = inputs
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("sg13g2_slgcp"):
            controls.setdefault("clock gate SCE", []).append(netlist.source(pins["SCE"]))
        elif master.startswith("sg13g2_mux2") and netlist.source(pins["A1"])[0] == "scan_clk":
            controls.setdefault(f"clock mux {name} select", []).append(netlist.source(pins["S"]))

    lines = [f"netlist {args.netlist}"]
    for port, chain in chains.items():
        lines.append(f"{port} -> {chain['end']}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'non-inverting'}")
    lines.append("chain flop resets:")
    for (origin, inverted), count in sorted(resets.items(), key=lambda item: -item[1]):
        lines.append(f"    {count:6d} from {'inverted ' if inverted else ''}{origin}")
    lines.append("test mode controls:")
    for what, origins in controls.items():
        found = sorted({f"{'inverted ' if inverted else ''}{origin}" for origin, inverted in origins})
        lines.append(f"    {what}: {', '.join(found)}")
    lines += [f"ERROR: {error}" for error in errors]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    lengths = ", ".join(str(chain["length"]) for chain in chains.values())
    inversions = ", ".join(str(chain["inverted"]) for chain in chains.values())
    Path(args.include).write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
