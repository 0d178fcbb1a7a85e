#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The kit's extraction rules are nominal only. Maximum and minimum RC are its capacitance
# times 1.12 and 0.88, with resistance unchanged.
SCALES = {"slow": 1.12, "fast": 0.88}


def scale(text, factor):
    lines = []
    in_cap = False
    for line in text.splitlines():
        if line.startswith("*D_NET"):
            keyword, net, total = line.split()
            line = f"{keyword} {net} {float(total) * factor:.6g}"
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("typical", help="LEVEL_typ.spef")
    args = parser.parse_args()

    source = Path(args.typical)
    if not source.name.endswith("_typ.spef"):
        sys.exit(f"{source}: name must end in _typ.spef")
    text = source.read_text()
    units = [line.split()[1:] for line in text.splitlines()[:40] if line.startswith("*C_UNIT")]
    if units != [["1", "PF"]]:
        sys.exit(f"{source}: capacitance unit {units}, 1 PF expected")
    if "*D_NET" not in text:
        sys.exit(f"{source}: no net")

    for corner, factor in SCALES.items():
        target = source.with_name(source.name.replace("_typ.spef", f"_{corner}.spef"))
        target.write_text(scale(text, factor))
        print(f"{target}: capacitance times {factor}")


if __name__ == "__main__":
    main()
