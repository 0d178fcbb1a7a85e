#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

CASES = [(mode, corner) for mode in ("func", "scan_shift") for corner in ("slow", "fast")]
CHECKS = ("setup", "hold")

# classes of partition pins and block ports, first match wins; None leaves a pin out
GROUP_CLASSES = [
    ("sample and code-write inputs", ["smp_*", "cw_*"]),
    ("dump-read inputs", ["dr_valid", "dr_addr*"]),
    ("dump-read outputs", ["dr_data*"]),
    ("event outputs", ["ev_*"]),
    ("scan inputs", ["scan_in*"]),
    ("scan outputs", ["scan_out*"]),
]
BLOCK_CLASSES = [
    (None, ["core_clk", "samp_clk", "scan_clk", "rst_n", "samp_rst_n", "test_mode", "scan_en"]),
    ("sample bus", ["samp_*"]),
    ("forwarded clock s_axi_aclk", ["s_axi_aclk"]),
    ("AXI4-Lite", ["s_axi_*"]),
    ("acquisition link", ["acq_*"]),
    ("scan inputs", ["scan_in*"]),
    ("scan outputs", ["scan_out*"]),
]
# The view has no arc for the forwarded clock and relates the host's signals to core_clk, so the
# wrapper cannot time them against s_axi_aclk.
NOT_MODELLED = {"forwarded clock s_axi_aclk", "AXI4-Lite"}
# ports whose budgets count from a register inside the block, by mode
PORT_CLOCK = {"func": "core_clk", "scan_shift": "scan_clk"}


def classify(name, classes):
    for label, patterns in classes:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label, True
    return None, False


def read_session(path):
    """Slacks and reference arrivals of one session; None if it did not finish."""
    if not os.path.exists(path):
        return None
    session = {"group_pin": {}, "port": {}, "reference": {}, "without_delay": {}, "done": False}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "group_pin":
            session["group_pin"][fields[1]] = [None if value == "NA" else float(value) for value in fields[2:4]]
        elif kind == "port":
            session["port"][fields[1]] = [fields[2]] + [None if value == "NA" else float(value) for value in fields[3:5]]
        elif kind == "reference":
            session["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "without_delay":
            session["without_delay"][fields[1]] = None if fields[2] == "NA" else float(fields[2])
        elif kind == "done":
            session["done"] = True
    return session if session["done"] else None


# wrapper of the block view

def ports_of(netlist, module):
    """(direction, range, name) of each port of a module in a structural netlist."""
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"missing: module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        sys.exit(f"missing: no ports of {module} in {netlist}")
    return ports


def write_wrapper(netlist, path):
    ports = ports_of(netlist, "madoc_trk")
    lines = ["module madoc_trk_chip (%s);" % ", ".join(name for _, _, name in ports)]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in ports]
    lines.append("  madoc_trk u_block (%s);" % ", ".join(f".{name}({name})" for _, _, name in ports))
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def port_budgets(sdc, references, path):
    """The flat session's port constraints, with each reference pin turned into its arrival.

    An input's budget starts at the register's late arrival for setup and its early one for hold.
    An output's budget ends at the early arrival for setup and the late one for hold, so the wrapper's
    output delay is the budget less that arrival."""
    arrivals = {pin: (early, late) for pin, early, late in references.values()}
    kept = 0
    with open(path, "w") as output:
        for line in open(sdc):
            line = line.strip()
            command = line.split(" ", 1)[0]
            if command == "create_clock" and "[get_ports" in line:
                output.write(line + "\n")
            elif command == "set_clock_uncertainty":
                output.write(line + "\n")
            elif command in ("set_driving_cell", "set_load", "set_timing_derate"):
                output.write(line + "\n")
            elif command in ("set_input_delay", "set_output_delay"):
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
                if not clock or clock.group(1) not in references:
                    continue
                reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
                if reference:
                    if reference.group(1) not in arrivals:
                        sys.exit(f"missing: arrival of reference pin {reference.group(1)}")
                    early, late = arrivals[reference.group(1)]
                    side = "max" if " -max" in line else "min"
                    if command == "set_input_delay":
                        value = float(line.split()[1]) + (late if side == "max" else early)
                    else:
                        value = float(line.split()[1]) - (early if side == "max" else late)
                    line = line.replace(reference.group(0), "")
                    line = " ".join([command, f"{value:.6f}"] + line.split()[2:])
                output.write(line + "\n")
                kept += 1
        output.write("set_propagated_clock [all_clocks]\n")
    if not kept:
        sys.exit(f"missing: no port budget in {sdc}")


# tables

def fmt(value):
    return "n/a" if value is None else f"{value:+.3f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare(view, flat, classes, margin, adjust=None):
    """Per class and check: worst view slack, worst flat slack, the largest disagreement and its pin,
    and the largest optimism of the view where the flat slack is under the margin."""
    rows = {}
    for name, flat_slacks in flat.items():
        label, known = classify(name.split("/")[-1], classes)
        if not known:
            sys.exit(f"no class for {name}")
        if label is None:
            continue
        row = rows.setdefault(label, {check: {"view": [], "flat": [], "gap": (None, ""), "judged": (None, "")}
                                      for check in CHECKS})
        view_slacks = view.get(name, [None, None])
        for index, check in enumerate(CHECKS):
            view_slack, flat_slack = view_slacks[index], flat_slacks[index]
            row[check]["flat"].append(flat_slack)
            row[check]["view"].append(view_slack)
            if view_slack is None or flat_slack is None or label in NOT_MODELLED:
                continue
            gap = view_slack - flat_slack - (adjust(label, check) if adjust else 0.0)
            if row[check]["gap"][0] is None or abs(gap) > abs(row[check]["gap"][0]):
                row[check]["gap"] = (gap, name)
            if flat_slack < margin and (row[check]["judged"][0] is None or gap > row[check]["judged"][0]):
                row[check]["judged"] = (gap, name)
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def tables(arguments):
    out = arguments.out
    missing = []
    sessions = {}
    for side in ("flat", "group_view", "block_view"):
        for mode, corner in CASES:
            session = read_session(os.path.join(out, f"{side}_{mode}_{corner}.tsv"))
            if session is None:
                missing.append(f"{side} {mode} {corner}")
            sessions[side, mode, corner] = session
    for case in missing:
        print(f"missing: session {case} did not finish")

    failures = []
    fragments = []
    group_rows = []
    block_rows = []
    for mode, corner in CASES:
        flat = sessions["flat", mode, corner]
        group = sessions["group_view", mode, corner]
        block = sessions["block_view", mode, corner]
        if flat is None:
            continue
        clock = PORT_CLOCK[mode]

        # Pins fed from or feeding the block's ports count from a register nearest the mean
        # arrival, which the top with the partition's view finds among its own registers only.
        def adjust(label, check, group=group):
            if label not in ("scan inputs", "scan outputs") or clock not in group["reference"]:
                return 0.0
            _, view_early, view_late = group["reference"][clock]
            _, flat_early, flat_late = flat["reference"][clock]
            early, late = view_early - flat_early, view_late - flat_late
            launch = label == "scan inputs"
            return (-late if launch else early) if check == "setup" else (early if launch else -late)

        for level, view, field, classes, table, fix in (
                ("partition", group, "group_pin", GROUP_CLASSES, group_rows, adjust),
                ("block", block, "port", BLOCK_CLASSES, block_rows, None)):
            if view is None:
                continue
            flat_slacks = {name: values[-2:] for name, values in flat[field].items()}
            view_slacks = {name: values[-2:] for name, values in view[field].items()}
            if field == "group_pin" and set(flat_slacks) != set(view_slacks):
                failures.append(f"{mode} {corner}: the partition pins differ between flat and view")
            rows = compare(view_slacks, flat_slacks, classes, arguments.margin, fix)
            if not rows:
                failures.append(f"{level} {mode} {corner}: no pin was timed")
            for label, row in rows.items():
                cells = [label, mode, corner]
                for check in CHECKS:
                    view_worst, flat_worst = worst(row[check]["view"]), worst(row[check]["flat"])
                    gap, pin = row[check]["gap"]
                    if label in NOT_MODELLED:
                        cells += ["not modelled", fmt(flat_worst), ""]
                        continue
                    if flat_worst is None and view_worst is None:
                        cells += ["not timed", "not timed", ""]
                        continue
                    cells += [fmt(view_worst), fmt(flat_worst), "" if gap is None else f"{gap:+.3f} ({pin})"]
                    judged, judged_pin = row[check]["judged"]
                    if judged is not None and judged > arguments.tolerance:
                        failures.append(f"{level} {label} {mode} {corner} {check}: the view reads {judged:+.3f} ns better "
                                        f"than flat timing at {judged_pin}")
                    if (flat_worst is None) != (view_worst is None):
                        failures.append(f"{level} {label} {mode} {corner} {check}: timed on one side only")
                table.append(cells)

    header = ["Class", "Mode", "Corner", "Setup, view (ns)", "Setup, flat (ns)", "Largest setup difference (ns)",
              "Hold, view (ns)", "Hold, flat (ns)", "Largest hold difference (ns)"]
    order = lambda rows, classes: sorted(rows, key=lambda row: ([label for label, _ in classes].index(row[0]),
                                                                 row[1], row[2]))
    if group_rows:
        fragments.append(list_table("Partition pins, the top with the partition's view against flat timing",
                                    header, order(group_rows, GROUP_CLASSES)))
    if block_rows:
        fragments.append(list_table("Block ports, a wrapper of the block's view against flat timing",
                                    header, order(block_rows, BLOCK_CLASSES)))

    # the delay cells ahead of the partitions' scan inputs, worst over modes and corners
    scan_pins = {}
    for mode, corner in CASES:
        flat = sessions["flat", mode, corner]
        if flat is None:
            continue
        for pin, without in flat["without_delay"].items():
            entry = scan_pins.setdefault(pin, {"with": (None, ""), "without": (None, "")})
            for key, slack in (("with", flat["group_pin"][pin][1]), ("without", without)):
                if slack is not None and (entry[key][0] is None or slack < entry[key][0]):
                    entry[key] = (slack, f"{mode}, {corner}")
    scan_rows = []
    for pin, entry in sorted(scan_pins.items()):
        (with_cell, with_case), (without, without_case) = entry["with"], entry["without"]
        scan_rows.append([pin, f"{fmt(with_cell)} ({with_case})", f"{fmt(without)} ({without_case})",
                          "yes" if without is None or without < 0 else "no"])
    if scan_rows:
        fragments.append(list_table("Flat hold at the partitions' scan inputs, worst over both modes and corners",
                                    ["Pin", "With the delay cell (ns)", "With its delay taken out (ns)", "Cell needed"],
                                    scan_rows))

    text = "\n".join(fragments)
    with open(os.path.join(out, "views.rst"), "w") as output:
        output.write(text)
    print(text)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or missing:
        print(f"FAIL view timing: {len(failures)} disagreements, {len(missing)} sessions missing")
        return 1
    print(f"PASS view timing: no view reads more than {arguments.tolerance:.3f} ns better than flat timing "
          f"where the flat slack is under {arguments.margin:.3f} ns")
    return 0


def wrapper(arguments):
    out = arguments.out
    write_wrapper(arguments.netlist, os.path.join(out, "madoc_trk_chip.v"))
    for mode, corner in CASES:
        flat = read_session(os.path.join(out, f"flat_{mode}_{corner}.tsv"))
        if flat is None:
            sys.exit(f"missing: flat session {mode} {corner}")
        port_budgets(os.path.join(out, f"flat_{mode}_{corner}.sdc"), flat["reference"],
                     os.path.join(out, f"ports_{mode}_{corner}.tcl"))
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("wrapper", help="wrapper and port budgets for the block view's sessions")
command.add_argument("--out", required=True)
command.add_argument("--netlist", required=True)
command = commands.add_parser("tables", help="tables and verdict from every session")
command.add_argument("--out", required=True)
command.add_argument("--tolerance", type=float, required=True)
command.add_argument("--margin", type=float, default=0.5)
arguments = parser.parse_args()
sys.exit({"wrapper": wrapper, "tables": tables}[arguments.command](arguments))
