import argparse
import sys

# the changed nets' routes from the scratch routing of a metal-only change, spliced into the patched DEF


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the scratch routing")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("patched", help="DEF of the patched design, whose changed nets have no wires")
    parser.add_argument("out")
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    header = []
    entries = {}
    section = None
    current = None
    for line in open(args.routed):
        words = line.split()
        if section is None and words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
            header.append(line)
        elif words[:1] == ["VIAS"] and section is None:
            section = "VIAS"
            header.append(line)
        elif section == "VIAS":
            header.append(line)
            if words[:2] == ["END", "VIAS"]:
                section = None
        elif words[:1] == ["NETS"] and section is None:
            section = "NETS"
        elif section == "NETS":
            if words[:2] == ["END", "NETS"]:
                section = None
                continue
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    entries[current] = []
            if current:
                entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None

    missing = sorted(wanted - set(entries))
    if missing:
        print(f"FAIL {len(missing)} changed nets missing from {args.routed}: {' '.join(missing[:5])}")
        sys.exit(1)
    unrouted = sorted(name for name, text in entries.items()
                      if "ROUTED" not in "".join(text) and "".join(text).count("(") > 2)
    if unrouted:
        print(f"FAIL {len(unrouted)} changed nets with two pins or more have no route: {' '.join(unrouted[:5])}")
        sys.exit(1)
    # every other line of the patched design stays as it is
    spliced = set()
    with open(args.out, "w") as out:
        section = None
        skipping = False
        for line in open(args.patched):
            words = line.split()
            if words[:1] == ["NETS"] and section is None:
                section = "NETS"
            elif section == "NETS" and words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and words and words[0] == "-":
                name = words[1].replace("\\", "")
                if name in entries:
                    if "ROUTED" in line:
                        print(f"FAIL {name} still has wires in {args.patched}")
                        sys.exit(1)
                    out.writelines(entries[name])
                    spliced.add(name)
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                if "ROUTED" in line:
                    print(f"FAIL a changed net still has wires in {args.patched}")
                    sys.exit(1)
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if spliced != set(entries):
        print(f"FAIL {len(set(entries) - spliced)} changed nets are not in {args.patched}")
        sys.exit(1)
    print(f"{len(spliced)} routed nets spliced into {args.out}")

if __name__ == "__main__":
    main()
