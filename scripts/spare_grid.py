#!/usr/bin/env python3
"""Places the spare clusters of a routed level on a diamond lattice over its standard-cell rows,
or, with --cover, at sites chosen to reach every placed cell.

The lattice holds a point every 2R along a row of points, with rows R apart and every second row
shifted by R, so that every point of the plane lies within R (Manhattan) of a lattice point. A
point that falls on a macro or outside the rows moves to the nearest row site clear of the
macros, and is dropped where that is more than R away. Extra clusters stand at the centroid of
named registers. A site whose rows hold too little fill for a cluster moves to the nearest place
within a short shift that has enough, so that little decap has to give way.
"""
import argparse
import re
import sys

import numpy


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return macros


def read_def(path, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    site_height = min(height for width, height, kind in macros.values() if kind == "CORE")
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, y / units + site_height))
    blockages = [tuple(int(value) / units for value in match.groups()) for match in re.finditer(
        r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    blocks = []
    cells = []
    fills = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M | re.S):
        name, master, x, y, orient = match.groups()
        if master not in macros:
            sys.exit(f"spare_grid: no LEF for {master}")
        width, height, kind = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        if kind == "BLOCK":
            blocks.append((x0, y0, x0 + width, y0 + height))
        elif master.startswith("sg13g2_fill_"):
            fills.append((x0, y0, width))
        elif not master.startswith("sg13g2_decap_"):
            cells.append((name.replace("\\", ""), master, x0 + width / 2, y0 + height / 2))
    return rows, blocks, blockages, cells, fills


class Room:
    """Fill sites of the rows, summed over a window by an integral image."""

    def __init__(self, rows, fills, site_width):
        self.x0 = min(r[0] for r in rows)
        self.y0 = min(r[1] for r in rows)
        self.site_width = site_width
        self.row_height = rows[0][3] - rows[0][1]
        columns = int(round((max(r[2] for r in rows) - self.x0) / site_width)) + 1
        count = int(round((max(r[3] for r in rows) - self.y0) / self.row_height)) + 1
        free = numpy.zeros((count, columns), dtype=numpy.int32)
        for x, y, width in fills:
            column = int(round((x - self.x0) / site_width))
            free[int(round((y - self.y0) / self.row_height)), column:column + int(round(width / site_width))] = 1
        self.sums = numpy.zeros((count + 1, columns + 1), dtype=numpy.int64)
        self.sums[1:, 1:] = free.cumsum(0).cumsum(1)

    def area(self, x, y, half_width, half_rows):
        column = int(round((x - self.x0) / self.site_width))
        row = int((y - self.y0) // self.row_height)
        c0, c1 = max(column - int(half_width / self.site_width), 0), min(column + int(half_width / self.site_width), self.sums.shape[1] - 1)
        r0, r1 = max(row - half_rows, 0), min(row + half_rows + 1, self.sums.shape[0] - 1)
        sites = self.sums[r1, c1] - self.sums[r0, c1] - self.sums[r1, c0] + self.sums[r0, c0]
        return sites * self.site_width * self.row_height


def roomy_sites(entries, cells, intervals, room, needed, shift, margin, bound):
    """Moves each site short of fill to the nearest place with enough, while every cell stays within bound."""
    centres = numpy.array([(x, y) for _, _, x, y in cells])
    sites = numpy.array([site for _, _, site in entries], dtype=float)
    distance = numpy.abs(centres[:, None, 0] - sites[None, :, 0]) + numpy.abs(centres[:, None, 1] - sites[None, :, 1])
    moved = []
    for index, (name, kind, site) in enumerate(entries):
        if room.area(*site, 16.0, 2) >= needed:
            continue
        others = numpy.delete(distance, index, axis=1).min(axis=1)
        candidates = []
        for left, right, y in intervals:
            if abs(y - site[1]) > shift:
                continue
            x = max(left + margin, site[0] - shift)
            while x <= min(right - margin, site[0] + shift):
                step = abs(x - site[0]) + abs(y - site[1])
                if step <= shift:
                    candidates.append((step, x, y))
                x += 2.0
        for step, x, y in sorted(candidates):
            if room.area(x, y, 16.0, 2) < needed:
                continue
            column = numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y)
            if numpy.minimum(others, column).max() <= bound:
                entries[index] = (name, kind, (x, y))
                distance[:, index] = column
                moved.append(step)
                break
    return moved


def free_intervals(rows, obstacles, keepout, shortest):
    found = []
    for x0, y0, x1, y1 in rows:
        spans = [(x0, x1)]
        for bx0, by0, bx1, by1 in obstacles:
            if by1 + keepout <= y0 or by0 - keepout >= y1:
                continue
            kept = []
            for left, right in spans:
                if bx1 + keepout <= left or bx0 - keepout >= right:
                    kept.append((left, right))
                    continue
                if left < bx0 - keepout:
                    kept.append((left, bx0 - keepout))
                if bx1 + keepout < right:
                    kept.append((bx1 + keepout, right))
            spans = kept
        found += [(left, right, (y0 + y1) / 2) for left, right in spans if right - left >= shortest]
    return found


def nearest_site(point, intervals, margin):
    best = None
    for left, right, y in intervals:
        x = min(max(point[0], left + margin), right - margin)
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, (x, y))
    return best


def lattice(core, radius, origin_x, origin_y):
    x0, y0, x1, y1 = core
    points = []
    row = -1
    while y0 + origin_y + radius * row <= y1 + radius:
        y = y0 + origin_y + radius * row
        shift = origin_x + (radius if row % 2 else 0)
        column = -2
        while x0 + shift + 2 * radius * column <= x1 + 2 * radius:
            points.append((x0 + shift + 2 * radius * column, y))
            column += 1
        row += 1
    return points


def clusters(rows, intervals, radius, origin, margin):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    placed = {}
    for point in lattice(core, radius, *origin):
        distance, site = nearest_site(point, intervals, margin)
        if distance <= radius:
            placed.setdefault((round(site[0], 1), round(site[1], 1)), (point, site))
    return list(placed.values())


def covering_sites(cells, intervals, radius, margin, step, row_step, room, needed, share, spread):
    """Chooses sites among the rows until every placed cell lies within radius of one, greedily.

    Candidates stand every step um along every row_step-th row, clear of the macros by the margin.
    A candidate whose rows lack the fill that a cluster needs counts only the cells within radius
    less spread, since its cluster's cells land farther out. Each round takes the candidate that
    reaches the most cells not yet reached, unless one with room reaches at least share of that
    many, which is then taken. A tie goes to the first in row order, so that the choice repeats
    exactly.
    """
    centres = numpy.array([(x, y) for _, _, x, y in cells])
    bins = numpy.unique(numpy.round(centres / 5.0) * 5.0, axis=0)
    candidates = []
    for left, right, y in sorted(intervals, key=lambda i: (i[2], i[0])):
        x = left + margin
        while x <= right - margin:
            candidates.append((x, y))
            x += step
    rows_y = sorted({y for _, y in candidates})
    kept_rows = set(rows_y[row_step // 2::row_step])
    candidates = numpy.array([c for c in candidates if c[1] in kept_rows])
    if not len(candidates):
        sys.exit("spare_grid: no candidate site")
    roomy = numpy.array([room is None or room.area(x, y, 16.0, 2) >= needed for x, y in candidates])
    limit = numpy.where(roomy, radius, radius - spread)
    reach = (numpy.abs(candidates[:, None, 0] - bins[None, :, 0]) + numpy.abs(candidates[:, None, 1] - bins[None, :, 1])) <= limit[:, None]
    open_bins = numpy.ones(len(bins), dtype=bool)
    chosen = []
    while open_bins.any():
        gains = reach[:, open_bins].sum(axis=1)
        best = int(numpy.argmax(gains))
        best_roomy = int(numpy.argmax(numpy.where(roomy, gains, -1)))
        if roomy[best_roomy] and gains[best_roomy] >= share * gains[best]:
            best = best_roomy
        if gains[best] == 0:
            sys.exit(f"spare_grid: {int(open_bins.sum())} cell positions lie beyond {radius:g} um of every candidate")
        chosen.append(best)
        open_bins &= ~reach[best]
    # A site that the others make redundant is dropped, the latest chosen tried first.
    counts = reach[chosen].sum(axis=0)
    for index in reversed(list(chosen)):
        if (counts[reach[index]] > 1).all():
            counts -= reach[index]
            chosen.remove(index)
    return [tuple(candidates[index]) for index in chosen]


def worst_distance(cells, sites):
    centres = numpy.array([(x, y) for _, _, x, y in cells])
    distance = numpy.full(len(centres), numpy.inf)
    for x, y in sites:
        distance = numpy.minimum(distance, numpy.abs(centres[:, 0] - x) + numpy.abs(centres[:, 1] - y))
    worst = int(numpy.argmax(distance))
    return distance[worst], cells[worst][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--origin", type=float, nargs=2, default=(0.0, 0.0))
    parser.add_argument("--keepout", type=float, default=5.0)
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--extra", action="append", default=[], help="NAME=PATTERN[,PATTERN...] of registers")
    parser.add_argument("--room", type=float, default=0.0, help="fill area in um2 that a cluster's rows should hold")
    parser.add_argument("--shift", type=float, default=40.0, help="farthest move of a site towards room, in um")
    parser.add_argument("--bound", type=float, default=175.0, help="distance from a cell to a site that a move may not exceed")
    parser.add_argument("--search", action="store_true", help="report every origin on a quarter-radius step")
    parser.add_argument("--cover", action="store_true",
                        help="choose sites with room that reach every placed cell within the radius, in place of the lattice")
    parser.add_argument("--step", type=float, default=10.0, help="candidate pitch along a row with --cover, in um")
    parser.add_argument("--row-step", type=int, default=5, help="every how many rows a candidate row stands with --cover")
    parser.add_argument("--spread", type=float, default=0.0,
                        help="with --cover, how much less a site short of fill reaches, in um")
    parser.add_argument("--share", type=float, default=0.8,
                        help="with --cover, least share of the best reach at which a site with room is preferred")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    rows, blocks, blockages, cells, fills = read_def(args.def_file, macros)
    if not rows or not cells:
        sys.exit("spare_grid: no rows or no placed cells")
    intervals = free_intervals(rows, blocks + blockages, args.keepout, 2 * args.margin)

    if args.search:
        for step_x in range(8):
            for step_y in range(4):
                origin = (step_x * args.radius / 4, step_y * args.radius / 4)
                found = clusters(rows, intervals, args.radius, origin, args.margin)
                worst, _ = worst_distance(cells, [site for _, site in found])
                print(f"origin {origin[0]:7.1f} {origin[1]:7.1f}  clusters {len(found):4d}  worst {worst:7.1f} um")
        return

    room = Room(rows, fills, 0.48) if args.room else None
    if args.cover:
        own = [cell for cell in cells if not cell[0].startswith("spare_")]
        found = covering_sites(own, intervals, args.radius, args.margin, args.step, args.row_step, room, args.room, args.share, args.spread)
        entries = [(f"c{index:02d}", "cover", site) for index, site in enumerate(sorted(found, key=lambda f: (f[1], f[0])))]
    else:
        found = clusters(rows, intervals, args.radius, args.origin, args.margin)
        entries = [(f"c{index:02d}", "grid", site) for index, (_, site) in enumerate(sorted(found, key=lambda f: (f[1][1], f[1][0])))]
    for extra in args.extra:
        name, patterns = extra.split("=", 1)
        wanted = re.compile("|".join(re.escape(p).replace(r"\*", ".*") for p in patterns.split(",")) + "$")
        members = [(x, y) for cell, master, x, y in cells if "df" in master and wanted.match(cell)]
        if not members:
            sys.exit(f"spare_grid: no register matches {patterns}")
        centre = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        _, site = nearest_site(centre, intervals, args.margin)
        entries.append((f"c{len(entries):02d}", name, site))
        print(f"{entries[-1][0]} beside {name}: centroid of {len(members)} registers at {centre[0]:.1f} {centre[1]:.1f}")

    if args.room:
        short = sum(room.area(*site, 16.0, 2) < args.room for _, _, site in entries)
        moved = roomy_sites(entries, cells, intervals, room, args.room, args.shift, args.margin, args.bound)
        print(f"{short} sites short of {args.room:g} um2 of fill, {len(moved)} moved by up to {max(moved, default=0):.1f} um")
    worst, cell = worst_distance(cells, [site for _, _, site in entries])
    if args.cover:
        print(f"{len(entries)} clusters, sites chosen to reach every placed cell within {args.radius:g} um")
    else:
        print(f"{len(entries)} clusters, radius {args.radius:g} um, origin {args.origin[0]:g} {args.origin[1]:g}")
    print(f"worst distance from a placed cell to a cluster site {worst:.1f} um ({cell})")
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# generated by scripts/spare_grid.py\nset spare_clusters {\n")
            for name, kind, (x, y) in entries:
                out.write(f"    {{{name} {kind} {x:.2f} {y:.2f}}}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()
