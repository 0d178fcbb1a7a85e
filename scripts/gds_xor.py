import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as kdb

# purposes whose shapes reach a mask: drawn, added at mask generation, fill, slits, implant blocks, OPC regions
MASK_PURPOSES = {"drawing", "mask", "filler", "slit", "block", "OPC", "iOPC"}
# layers that the kit's layout rules keep out of mask generation (section 3.1 and the layer table)
NOT_MASKS = {"DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND", "NoDRC", "NoMetFiller",
             "NoRCX", "RadHard", "Recog", "RES", "Scribe", "SRAM", "TEXT", "prBoundary", "Substrate", "PolyRes",
             "TRANS", "SMOS", "Sensor", "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}


class Failure(Exception):
    pass


def read_layer_names(path):
    if not os.path.isfile(path):
        raise Failure(f"missing layer properties {path}")
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match:
            names[int(match.group(1)), int(match.group(2))] = name.strip()
    if not names:
        raise Failure(f"no layer with a name and a GDS number in {path}")
    return names


# (layer, purpose, mask) of a GDS layer/datatype
def describe(key, names):
    if key not in names:
        # a layer outside the kit's table counts as a mask, so that it cannot pass a metal-only check
        return f"{key[0]}/{key[1]}", "unknown", True
    layer, _, purpose = names[key].partition(".")
    return layer, purpose, purpose in MASK_PURPOSES and layer not in NOT_MASKS


def load(path, top):
    if not os.path.isfile(path):
        raise Failure(f"missing GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if top:
        if not layout.has_cell(top):
            raise Failure(f"no cell {top} in {path}")
        return layout, layout.cell(top)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:5])}), name one with --top")
    return layout, tops[0]


def shape_key(shape):
    if shape.is_box():
        return shape.box
    if shape.is_text():
        return ("text", shape.text.string, shape.text.trans.disp)
    if shape.is_path():
        return shape.path
    if shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    return ("other", str(shape))


def key_box(key):
    if isinstance(key, kdb.Box):
        return key
    if isinstance(key, tuple) and key[0] == "text":
        return kdb.Box(key[2], key[2])
    if isinstance(key, tuple):
        raise Failure(f"unexpected shape {key[1]}")
    return key.bbox()


class Side:
    def __init__(self, layout, top):
        self.layout, self.top = layout, top
        self.subtrees = {}

    def index(self, key):
        return self.layout.find_layer(*key)

    # child cells with shapes on a layer anywhere below them
    def reaches(self, index):
        if index not in self.subtrees:
            self.subtrees[index] = {cell.name for cell in self.layout.each_cell()
                                    if index is not None and not cell.bbox(index).empty()}
        return self.subtrees[index]


# placements of one child name under a cell pair: (only in a, only in b, matched in a)
def pair_placements(a, b, cell_a, cell_b, cache):
    if cell_a.name in cache:
        return cache[cell_a.name]
    grouped = []
    for side, cell in ((a, cell_a), (b, cell_b)):
        rows = defaultdict(lambda: defaultdict(list))
        for inst in cell.each_inst():
            array = (inst.a, inst.b, inst.na, inst.nb) if inst.is_regular_array() else None
            child = side.layout.cell_name(inst.cell_index)
            rows[child][inst.cplx_trans, array].append(inst)
        grouped.append(rows)
    placements = {}
    for child in set(grouped[0]) | set(grouped[1]):
        only_a, only_b, matched = [], [], []
        rows_a, rows_b = grouped[0].get(child, {}), grouped[1].get(child, {})
        for key in set(rows_a) | set(rows_b):
            list_a, list_b = rows_a.get(key, []), rows_b.get(key, [])
            count = min(len(list_a), len(list_b))
            matched += list_a[:count]
            only_a += list_a[count:]
            only_b += list_b[count:]
        placements[child] = (only_a, only_b, matched)
    cache[cell_a.name] = placements
    return placements


def member_transforms(inst):
    if not inst.is_regular_array():
        return [inst.cplx_trans]
    return [kdb.ICplxTrans(inst.a * i + inst.b * j) * inst.cplx_trans for i in range(inst.na) for j in range(inst.nb)]


# boxes, in the coordinates of the cell pair, outside which the flattened layer is the same in both
# Shapes and placements found in both cancel out, so only the rest and what differs below matched
# placements can hold a difference.
def suspects(a, b, cell_a, cell_b, index_a, index_b, memo, cache):
    if cell_a.name in memo:
        return memo[cell_a.name]
    local_a = Counter(shape_key(s) for s in cell_a.shapes(index_a).each()) if index_a is not None else Counter()
    local_b = Counter(shape_key(s) for s in cell_b.shapes(index_b).each()) if index_b is not None else Counter()
    boxes = [key_box(k) for k in (local_a - local_b) + (local_b - local_a)]

    reach_a, reach_b = a.reaches(index_a), b.reaches(index_b)
    for child, (only_a, only_b, matched) in pair_placements(a, b, cell_a, cell_b, cache).items():
        if child in reach_a:
            boxes += [inst.bbox(index_a) for inst in only_a]
        if child in reach_b:
            boxes += [inst.bbox(index_b) for inst in only_b]
        if matched and (child in reach_a or child in reach_b):
            inner = suspects(a, b, a.layout.cell(child), b.layout.cell(child), index_a, index_b, memo, cache)
            for inst in matched if inner else []:
                for trans in member_transforms(inst):
                    boxes += [trans * box for box in inner]
    memo[cell_a.name] = boxes
    return boxes


def flat_texts(side, index, window):
    texts = Counter()
    if index is None:
        return texts
    shapes = kdb.RecursiveShapeIterator(side.layout, side.top, index, window, True)
    shapes.shape_flags = kdb.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        texts[text.string, text.trans.disp] += 1
    return texts


def xor_layer(a, b, key, threads, tile, flat, cache, first_difference=None):
    index_a, index_b = a.index(key), b.index(key)
    if flat or first_difference:
        window = kdb.Region(a.top.bbox() + b.top.bbox())
    else:
        boxes = suspects(a, b, a.top, b.top, index_a, index_b, {}, cache)
        if not boxes:
            return 0.0, 0, "same cell tree"
        window = kdb.Region()
        for box in boxes:
            window.insert(box.enlarged(1, 1))
        window.merge()

    # where the whole layer is laid out anew, the first tile that differs shows the change
    if first_difference:
        step = int(first_difference / a.layout.dbu)
        bounds = window.bbox()
        corners = [(x, y) for y in range(bounds.bottom, bounds.top, step) for x in range(bounds.left, bounds.right, step)]
        # up to 200 tiles spread over the die, then the full comparison
        for x, y in corners[::max(1, len(corners) // 200)]:
            piece = window & kdb.Region(kdb.Box(x, y, x + step, y + step))
            if piece.is_empty():
                continue
            parts = []
            for side, index in ((a, index_a), (b, index_b)):
                part = kdb.Region() if index is None else \
                    kdb.Region(kdb.RecursiveShapeIterator(side.layout, side.top, index, piece, True))
                parts.append(part & piece)
            difference = parts[0] ^ parts[1]
            if not difference.is_empty():
                return difference.area() * a.layout.dbu ** 2, difference.count(), \
                    f"first difference in the tile at ({x * a.layout.dbu:.0f}, {y * a.layout.dbu:.0f}) um"

    # polygons by tiles in threads, within the window only
    result = kdb.Region()
    processor = kdb.TilingProcessor()
    for name, side, index in (("a", a, index_a), ("b", b, index_b)):
        if index is None:
            processor.input(name, kdb.Region())
        else:
            processor.input(name, kdb.RecursiveShapeIterator(side.layout, side.top, index, window, True))
    processor.output("o", result)
    processor.dbu = a.layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(o, _tile ? (a.xor(b) & _tile) : a.xor(b), false)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    result.merge()
    area = result.area() * a.layout.dbu ** 2
    count = result.count()

    # labels have no area, so they are compared as text and position
    texts_a, texts_b = flat_texts(a, index_a, window), flat_texts(b, index_b, window)
    count += sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return area, count, f"XOR over {window.area() * a.layout.dbu ** 2:.1f} um2"


def rst_table(rows, title, area_heading="XOR area (um2)"):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(["Layer", "GDS", "Mask", area_heading, "Polygons"]))
    for row in rows:
        lines.append("   * - " + "\n     - ".join([row["name"], row["gds"], row["mask"], f"{row['area']:,.3f}",
                                                   f"{row['polygons']:,}"]))
    return "\n".join(lines) + "\n"


def run(args):
    names = read_layer_names(args.layer_properties)
    started = time.time()
    layout_a, top_a = load(args.first, args.top)
    layout_b, top_b = load(args.second, args.top or top_a.name)
    if top_a.name != top_b.name:
        raise Failure(f"top cells differ: {top_a.name} and {top_b.name}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        layout_b.transform(kdb.ICplxTrans(layout_b.dbu / layout_a.dbu))
        layout_b.dbu = layout_a.dbu
    print(f"read {args.first} and {args.second}, top {top_a.name}: {time.time() - started:.1f} s")
    a, b = Side(layout_a, top_a), Side(layout_b, top_b)

    expected = None
    if args.expect_only is not None:
        expected = {name for name in re.split(r"[\s,]+", args.expect_only) if name}
        known = {describe(key, names)[0] for key in names}
        if expected - known:
            raise Failure(f"no kit layer {', '.join(sorted(expected - known))} in --expect-only")

    keys = sorted({(i.layer, i.datatype) for side in (a, b) for i in side.layout.layer_infos()})
    rows, cache = [], {}
    print(f"{'layer':<20} {'gds':>7} {'mask':>5} {'differs':>8} {'area um2':>14} {'polygons':>9} {'time s':>7}  method")
    for key in keys:
        started_layer = time.time()
        layer, purpose, mask = describe(key, names)
        area, count, method = xor_layer(a, b, key, args.threads, args.tile, args.flat, cache, args.first_difference)
        row = {"name": f"{layer}.{purpose}" if purpose != "unknown" else layer, "layer": layer,
               "gds": f"{key[0]}/{key[1]}", "mask": "yes" if mask else "no", "area": area, "polygons": count}
        print(f"{row['name']:<20} {row['gds']:>7} {row['mask']:>5} {'yes' if count else 'no':>8} {area:>14.3f} "
              f"{count:>9} {time.time() - started_layer:>7.1f}  {method}")
        if count:
            rows.append(row)
    print(f"{len(keys)} layers compared in {time.time() - started:.1f} s with {args.threads} threads")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "gds", "mask", "xor_area_um2", "polygons"])
            for row in rows:
                writer.writerow([row["name"], row["gds"], row["mask"], f"{row['area']:.4f}", row["polygons"]])
    if args.rst:
        with open(args.rst, "w") as handle:
            title = args.title or f"Layers of {top_a.name} that differ"
            heading = "XOR area in the first differing tile (um2)" if args.first_difference else "XOR area (um2)"
            handle.write(rst_table(rows, title, heading) if rows else f"{title}: none.\n")

    changed = sorted({row["layer"] for row in rows if row["mask"] == "yes"})
    print(f"masks that change: {', '.join(changed) or 'none'}")
    if expected is not None:
        outside = [name for name in changed if name not in expected]
        if outside:
            print(f"FAIL masks outside {', '.join(sorted(expected))} change: {', '.join(outside)}")
            return 1
        print(f"PASS only masks among {', '.join(sorted(expected))} change")
    return 0


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files of one top cell.")
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS of the later release")
    parser.add_argument("--top", help="top cell, by default the only top cell of the first file")
    parser.add_argument("--layer-properties", default=os.path.join(platform, "sg13g2.lyp"),
                        help="KLayout layer properties that name the kit's layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--flat", action="store_true", help="XOR the whole die on every layer")
    parser.add_argument("--first-difference", type=float, metavar="UM",
                        help="stop a layer at the first tile of this size that differs; a layer that does not differ "
                             "is compared in full")
    parser.add_argument("--expect-only", metavar="LAYERS", help="fail if a mask outside these layers changes")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--title")
    args = parser.parse_args()
    if args.threads < 1 or args.tile <= 0:
        parser.error("--threads and --tile must be positive")
    for path in (args.csv, args.rst):
        if path and os.path.exists(path):
            os.remove(path)
    try:
        return run(args)
    except Failure as failure:
        print(f"FAIL GDS XOR: {failure}")
        return 1
    except Exception as error:
        print(f"FAIL GDS XOR: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
