#!/usr/bin/env python3
"""Longest link of each scan chain, against the bound that the stitching order sets."""
import argparse
import csv
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def placements(def_file):
    places = {}
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Failure(f"{def_file}: no UNITS line")
    unit = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise Failure(f"{def_file}: no COMPONENTS section")
    for line in text[start:end].splitlines():
        found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            places[found.group(1).replace("\\", "")] = (int(found.group(2)) / unit, int(found.group(3)) / unit)
    if not places:
        raise Failure(f"{def_file}: no placed component")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="scan cell list: chain, position, flop")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level that holds the flops")
    parser.add_argument("--partition", nargs=2, metavar=("INSTANCE", "DEF"), action="append", default=[],
                        help="a partition instance of the level and the partition's DEF")
    parser.add_argument("--band", type=float, required=True, help="height of a stitching band in um")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        top = placements(args.def_file)
        inner = {}
        for instance, def_file in args.partition:
            if instance not in top:
                raise Failure(f"{args.def_file}: no instance {instance}")
            inner[instance] = placements(def_file)

        chains = defaultdict(list)
        with open(args.cells) as handle:
            for row in csv.DictReader(handle):
                flop = row["flop"]
                if "/" in flop:
                    instance, name = flop.split("/", 1)
                    if instance not in inner:
                        continue
                    if name not in inner[instance]:
                        raise Failure(f"{flop}: not placed in the partition's DEF")
                    place = inner[instance][name]
                else:
                    if flop not in top:
                        raise Failure(f"{flop}: not placed in {args.def_file}")
                    place = top[flop]
                chains[int(row["chain"])].append((int(row["position"]), flop, place))
        if not chains:
            raise Failure(f"{args.cells}: no chain of this level")

        # The stitching walks a chain's strip in bands of rows and turns at each band, so a link
        # spans at most the strip's width, the widest run of bands without a flop of the chain
        # (over a macro, for example) and two bands.
        print(f"{'chain':>5} {'flops':>6} {'longest link um':>16} {'bound um':>9}  link")
        failed = []
        for chain in sorted(chains):
            flops = sorted(chains[chain])
            xs = [place[0] for _, _, place in flops]
            bands = sorted({int(place[1] // args.band) for _, _, place in flops})
            gap = max([(b - a - 1) * args.band for a, b in zip(bands, bands[1:])] + [0.0])
            bound = max(xs) - min(xs) + gap + 2 * args.band
            longest, pair = 0.0, ("", "")
            for (_, first, a), (_, second, b) in zip(flops, flops[1:]):
                length = abs(a[0] - b[0]) + abs(a[1] - b[1])
                if length > longest:
                    longest, pair = length, (first, second)
            print(f"{chain:>5} {len(flops):>6} {longest:>16.1f} {bound:>9.1f}  {pair[0]} to {pair[1]}")
            if longest > bound:
                failed.append(chain)
        if failed:
            raise Failure(f"{args.level}: chains {failed} have a link above their bound")
        print(f"PASS scan links of {args.level}")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan links of {args.level}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
