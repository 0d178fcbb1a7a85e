#!/usr/bin/env python3
import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as file:
        return {row["sink"]: row for row in csv.DictReader(file, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--rst", help="write the table as RST too")
    args = parser.parse_args()

    slow, fast = read(args.slow), read(args.fast)
    if list(slow) != list(fast) or not slow:
        sys.exit(f"the corners list different sinks: {sorted(set(slow) ^ set(fast))[:4]}")

    # the plan holds at the slow corner, so only its planned arrival is shown
    headers = ["sink", "planned offset", "slow planned", "slow arrival", "slow offset", "fast arrival", "fast offset"]
    rows = [[sink, slow[sink]["planned_offset"], slow[sink]["planned_arrival"], slow[sink]["arrival"],
             slow[sink]["offset"], fast[sink]["arrival"], fast[sink]["offset"]] for sink in slow]
    widths = [max(len(row[column]) for row in rows + [headers]) for column in range(len(headers))]
    for row in [headers] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))

    if args.rst:
        lines = [".. list-table:: Clock arrivals in ns, slow and fast corners", "   :header-rows: 1", ""]
        lines.append("   * - " + "\n     - ".join(["Sink", "Planned offset", "Planned arrival, slow",
                                                  "Arrival, slow", "Offset, slow", "Arrival, fast",
                                                  "Offset, fast"]))
        for row in rows:
            lines.append("   * - " + "\n     - ".join([f"``{row[0]}``" if "/" in row[0] else row[0]] + row[1:]))
        with open(args.rst, "w") as file:
            file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
