import argparse
import os
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def nm(value, scale):
    return round(float(value) * scale)


def read_grid(tech_lef):
    match = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", open(tech_lef).read(), re.M)
    if not match:
        sys.exit(f"no MANUFACTURINGGRID in {tech_lef}")
    return nm(match.group(1), 1000)


def read_layer_map(path):
    pins, labels = {}, {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or line.lstrip().startswith("#"):
            continue
        name, purposes, layer, datatype = fields[:4]
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (int(layer), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pins[name] = (int(layer), int(datatype))
    return pins, labels


# pins of one macro: name -> (direction, [(layer, box in nm)])
def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"no MACRO {top} in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [w for w in words[1:] if w != "MASK"]
                shapes.append((layer, box(*(nm(v, 1000) for v in values[-4:]))))
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"LEF pin {name}: {words[0]} is not read by this check")
        pins[name] = (direction.group(1) if direction else "INPUT", shapes)
    return pins


# pins of a DEF: name -> (direction, [(layer, box in nm)])
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1)) / 1000
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"no PINS in {path}")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                sys.exit(f"DEF pin {name} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            if re.search(r"\+\s*POLYGON", port):
                sys.exit(f"DEF pin {name}: POLYGON is not read by this check")
            for layer, coords in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                x0, y0, x1, y1 = (int(v) for v in re.findall(r"-?\d+", coords))
                a = turn(x0, y0)
                b = turn(x1, y1)
                shapes.append((layer, box(*(round(v / scale) for v in (a[0] + x, a[1] + y, b[0] + x, b[1] + y)))))
        pins[name] = (direction.group(1) if direction else "INPUT", shapes)
    return pins


# pin shapes and labels of the top cell of a GDS
def read_gds(path, top, layer_map):
    pin_layers, label_layers = layer_map
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"no cell {top} in {path}")
    scale = layout.dbu * 1000
    shapes, labels = [], []
    for name, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in cell.shapes(index).each():
                if not shape.is_text():
                    if not shape.is_box():
                        sys.exit(f"GDS pin shape on {name} is not a rectangle: {shape}")
                    b = shape.box
                    shapes.append((name, box(*(round(v * scale) for v in (b.left, b.bottom, b.right, b.top)))))
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels.append((text.string, name, round(text.x * scale), round(text.y * scale)))
    return shapes, labels


def near(a, b, tolerance):
    return all(abs(p - q) < tolerance for p, q in zip(a, b))


def show(shape):
    layer, b = shape
    return f"{layer} ({' '.join(f'{v / 1000:g}' for v in b)})"


def unmatched(first, second, tolerance):
    left = list(second)
    missing = []
    for shape in first:
        for i, other in enumerate(left):
            if other[0] == shape[0] and near(shape[1], other[1], tolerance):
                del left[i]
                break
        else:
            missing.append(shape)
    return missing, left


def pin_texts(path):
    texts = {}
    name = None
    for line in open(path):
        words = line.split()
        if name is None and len(words) == 2 and words[0] == "PIN":
            name = words[1]
            texts[name] = []
        elif name is not None:
            if words == ["END", name]:
                name = None
            else:
                texts[name].append(" ".join(words))
    return texts


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a level's LEF, DEF and GDS.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--released", help="LEF of the released level, whose pins must have the same direction, use and shapes; antenna values that differ are listed")
    args = parser.parse_args()
    missing = [path for path in (args.lef, args.def_file, args.gds, args.tech_lef, args.layer_map)
               if not os.path.isfile(path)]
    if missing:
        print(f"FAIL pins {args.top}: missing " + " ".join(missing))
        return 1

    grid = read_grid(args.tech_lef)
    lef = read_lef(args.lef, args.top)
    defined = read_def(args.def_file)
    gds_shapes, labels = read_gds(args.gds, args.top, read_layer_map(args.layer_map))
    faults = []

    # every coordinate on the manufacturing grid
    for source, pins in (("LEF", lef), ("DEF", defined)):
        for name, (_, shapes) in pins.items():
            for shape in shapes:
                if any(v % grid for v in shape[1]):
                    faults.append(f"{source} pin {name} off the {grid / 1000:g} um grid: {show(shape)}")
            if not shapes:
                faults.append(f"{source} pin {name} has no shape")

    # LEF against DEF, pin by pin
    for name in sorted(set(lef) | set(defined)):
        if name not in defined:
            faults.append(f"pin {name} is in the LEF only")
            continue
        if name not in lef:
            faults.append(f"pin {name} is in the DEF only")
            continue
        if lef[name][0] != defined[name][0]:
            faults.append(f"pin {name} is {lef[name][0]} in the LEF and {defined[name][0]} in the DEF")
        only_lef, only_def = unmatched(lef[name][1], defined[name][1], grid)
        for shape in only_lef:
            faults.append(f"pin {name}: LEF shape {show(shape)} not in the DEF")
        for shape in only_def:
            faults.append(f"pin {name}: DEF shape {show(shape)} not in the LEF")

    # DEF against GDS: the same shapes, and each label on a shape of its own pin
    def_shapes = [shape for _, shapes in defined.values() for shape in shapes]
    only_def, only_gds = unmatched(def_shapes, gds_shapes, grid)
    for shape in only_def:
        faults.append(f"DEF pin shape {show(shape)} not in the GDS")
    for shape in only_gds:
        faults.append(f"GDS pin shape {show(shape)} not in the DEF")
    labelled = set()
    for text, layer, x, y in labels:
        owner = defined.get(text)
        if owner is None:
            faults.append(f"GDS label {text} on {layer} names no DEF pin")
            continue
        if not any(s[0] == layer and s[1][0] <= x <= s[1][2] and s[1][1] <= y <= s[1][3] for s in owner[1]):
            faults.append(f"GDS label {text} at ({x / 1000:g} {y / 1000:g}) on {layer} lies on no shape of that pin")
            continue
        labelled.add(text)
    for name in sorted(set(defined) - labelled):
        faults.append(f"pin {name} has no label in the GDS")

    # every pin of the LEF as in the released LEF
    if args.released:
        if not os.path.isfile(args.released):
            faults.append(f"missing released LEF {args.released}")
        else:
            ours = pin_texts(args.lef)
            released = pin_texts(args.released)
            for name in sorted(set(ours) | set(released)):
                if name not in ours:
                    faults.append(f"pin {name} is in the released LEF only")
                elif name not in released:
                    faults.append(f"pin {name} is not in the released LEF")
                elif [t for t in ours[name] if not t.startswith("ANTENNA")] != \
                        [t for t in released[name] if not t.startswith("ANTENNA")]:
                    faults.append(f"pin {name} differs from the released LEF")
                elif ours[name] != released[name]:
                    # the pin stands as released; only the antenna values of the wiring behind it moved
                    changed = [f"{a} -> {b}" for a, b in zip(released[name], ours[name]) if a != b]
                    print(f"{args.top}: pin {name} keeps its shapes, antenna values differ: {'; '.join(changed)}")
            print(f"{args.top}: {len(ours)} LEF pins against {len(released)} of {args.released}")

    print(f"{args.top}: {len(defined)} DEF pins, {len(lef)} LEF pins, "
          f"{len(def_shapes)} DEF shapes, {len(gds_shapes)} GDS pin shapes, {len(labels)} GDS labels")
    for fault in faults:
        print("  " + fault)
    print(f"{'FAIL' if faults else 'PASS'} pins {args.top}: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
