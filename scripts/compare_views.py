#!/usr/bin/env python3
# differences between two timing views of one block, table by table, each new table read at the old one's indices
# python3 scripts/compare_views.py OLD.lib NEW.lib [--limit NS]
import argparse
import re
import sys


def numbers(text):
    return [float(v) for v in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def tables(path):
    """Every value table of a Liberty file, with its indices, and every pin capacitance."""
    found = {}
    templates = {}
    stack = []
    attributes = []
    indices = []
    text = open(path).read()
    pattern = r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(values|index_1|index_2)\s*\(((?:\s*"[^"]*"\s*,?\s*\\?\s*)+)\)\s*;'
    for token in re.finditer(pattern, text):
        group, argument, key, value, table_key, table_text = token.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            attributes.append({})
            indices.append({})
        elif key:
            if attributes:
                attributes[-1][key] = value.strip().strip('"')
            if key == "capacitance" and stack and stack[-1][0] == "pin":
                found[("capacitance", stack[-1][1])] = ([0.0], [0.0], [float(value)])
        elif table_key in ("index_1", "index_2"):
            indices[-1][table_key] = numbers(table_text)
        elif table_key == "values":
            group, template = stack[-1]
            own = dict(templates.get(template, {}))
            own.update(indices[-1])
            pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), "")
            timing = attributes[-2] if len(attributes) > 1 else {}
            where = (group, pin, timing.get("related_pin", ""), timing.get("timing_type", ""),
                     timing.get("timing_sense", ""), timing.get("when", ""))
            while where in found:
                where = where + ("again",)
            found[where] = (own.get("index_1", [0.0]), own.get("index_2", [0.0]), numbers(table_text))
        elif stack:
            group, name = stack.pop()
            attributes.pop()
            own = indices.pop()
            if group == "lu_table_template":
                templates[name] = own
    return found


def lookup(table, x, y):
    """Bilinear interpolation of a table, clamped at its edges."""
    first, second, values = table
    columns = len(second)

    def bracket(axis, v):
        if len(axis) == 1:
            return 0, 0, 0.0
        for i in range(len(axis) - 1):
            if v <= axis[i + 1] or i == len(axis) - 2:
                span = axis[i + 1] - axis[i]
                return i, i + 1, min(max((v - axis[i]) / span, 0.0), 1.0) if span else 0.0
    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    at = lambda i, j: values[i * columns + j] if len(values) > 1 else values[0]
    return (at(i0, j0) * (1 - fx) * (1 - fy) + at(i1, j0) * fx * (1 - fy)
            + at(i0, j1) * (1 - fx) * fy + at(i1, j1) * fx * fy)


def difference(old, new):
    first, second, values = old
    if len(values) != max(len(first), 1) * max(len(second), 1) and len(values) != len(first) * len(second):
        return None
    return max(abs(values[i * len(second) + j] - lookup(new, x, y)) if len(values) > 1 else abs(values[0] - lookup(new, x, y))
               for i, x in enumerate(first) for j, y in enumerate(second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--limit", type=float, help="largest difference allowed in any table, in the file's units")
    args = parser.parse_args()

    old, new = tables(args.old), tables(args.new)
    if not old or not new:
        sys.exit(f"compare_views: no tables read from {args.old if not old else args.new}")
    missing = sorted(set(old) ^ set(new))
    for where in missing[:10]:
        print(f"only in {'the old' if where in old else 'the new'} view: {' '.join(filter(None, where))}")

    worst = {}
    for where in sorted(set(old) & set(new)):
        change = difference(old[where], new[where])
        if change is None:
            missing.append(where)
            print(f"table size differs: {' '.join(filter(None, where))}")
            continue
        kind = "capacitance" if where[0] == "capacitance" else \
            "constraint" if where[0].startswith(("rise_constraint", "fall_constraint")) else \
            "transition" if "transition" in where[0] else "delay"
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, where)

    print(f"{len(set(old) & set(new))} tables compared")
    for kind in ("delay", "transition", "constraint", "capacitance"):
        if kind in worst:
            change, where = worst[kind]
            print(f"{kind:12s} largest difference {change:.4f} at {' '.join(filter(None, where[1:4]))}")
    largest = max((change for change, _ in worst.values()), default=0.0)
    if missing:
        print(f"FAIL {len(missing)} tables differ in shape or presence")
        sys.exit(1)
    if args.limit is not None and largest > args.limit:
        print(f"FAIL largest difference {largest:.4f} above {args.limit}")
        sys.exit(1)
    print("PASS same tables" + (f", every difference within {args.limit}" if args.limit is not None else ""))


if __name__ == "__main__":
    main()
