#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHARED_LAYOUT = "layout-added, shared"
SHARED_SYNTH = "synthesized logic, shared"
PHYSICAL = re.compile(r"sg13g2_(decap|fill)_\d+$|sg13g2_antennanp$|sg13g2_tie(hi|lo)$")
FILLER = re.compile(r"sg13g2_(decap|fill)_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
NEWLINE = "\n"


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# liberty

def read_liberty(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
    if not starts:
        fail(f"{path} holds no cell")
    cells = {}
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        pins = {}
        current = None
        events = re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{"
                             r"|\b(direction|function|clock|clock_gate_enable_pin|clock_gate_out_pin)\s*:\s*\"?([^\";\n]*?)\"?\s*;", body)
        for event in events:
            if event.group(1):
                current = pins.setdefault(re.sub(r"\[.*", "", event.group(1)), {})
            elif current is not None:
                current.setdefault(event.group(2), event.group(3).strip())
        cells[name] = {
            "pins": pins,
            "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
            "gate": "clock_gating_integrated_cell" in body,
        }
    return cells


def cell_kind(cell):
    """buffer, inverter, mux, gate, register or logic, from the liberty functions"""
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "register"
    inputs = [pin for pin, facts in cell["pins"].items() if facts.get("direction") == "input"]
    outputs = [facts for facts in cell["pins"].values() if facts.get("direction") == "output"]
    if len(outputs) == 1 and len(inputs) == 1:
        function = outputs[0].get("function", "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
    if len(outputs) == 1 and sorted(inputs) == ["A0", "A1", "S"]:
        return "mux"
    return "logic"


# netlists

def unescape(name):
    return name[1:] if name.startswith("\\") else name


NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(,|$)")
DECLARATION = re.compile(r"(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


def read_nets(text, where):
    """the bits of one connection, most significant first; None for a constant"""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"{where}: unparsed concatenation '{text[:80]}'")
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    nets = []
    for part in parts:
        if not NET.fullmatch(part):
            fail(f"{where}: unparsed net '{part[:80]}'")
        nets.append(None if "'" in part and not part.startswith("\\") else re.sub(r"\s+", "", unescape(part)))
    return nets


def read_netlist(path):
    text = need(path).read_text(errors="replace")
    # comments and attributes go, their line ends stay for the line numbers
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one module, found {len(modules)}")
    body, ended, tail = text.partition("endmodule")
    if tail.strip() or not ended:
        fail(f"{path}: the module does not end in endmodule alone")
    ports = {}
    instances = {}
    line = 1
    for index, statement in enumerate(body.split(";")):
        lead = len(statement) - len(statement.lstrip())
        where = f"{path}:{line + statement.count(NEWLINE, 0, lead)}"
        line += statement.count("\n")
        statement = statement.strip()
        if not statement:
            continue
        if index == 0 or statement.startswith("module"):
            if not statement.startswith("module"):
                fail(f"{where}: unparsed '{statement[:80]}'")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (unescape(part.strip()) for part in names.split(",")):
                if not re.fullmatch(r"\S+", name):
                    fail(f"{where}: unparsed declaration '{statement[:80]}'")
                if kind in ("input", "output", "inout"):
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            fail(f"{where}: unparsed '{statement[:80]}'")
        cell, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        position = 0
        while position < len(connections.rstrip()):
            match = CONNECTION.match(connections, position)
            if not match:
                fail(f"{where}: unparsed connection '{connections[position:position + 80].strip()}'")
            nets = read_nets(match.group(2), f"{where}, {name}.{match.group(1)}")
            if len(nets) == 1:
                pins[match.group(1)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{match.group(1)}[{bit}]"] = net
            position = match.end()
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return modules[0], ports, instances


# sign-off run

def read_report(run, names):
    path = need(Path(run) / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figures ({error})")
    if not isinstance(figures, dict):
        fail(f"{path}: the figures are not a table")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} is missing")
    return report


def read_power(run):
    folder = Path(run) / "power"
    log = need(folder / "power.log").read_text(errors="replace")
    if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
        fail(f"{folder / 'power.log'} does not show a finished power run")
    path = need(folder / "instances.tsv")
    lines = path.read_text(errors="replace").split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        fail(f"{path}: line 1 is not the header '{header}'")
    if lines[-1] != "":
        fail(f"{path}: the last line has no line end, so the file looks truncated")
    rows = {}
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{index}: {len(fields)} fields where 6 are expected")
        name = fields[0].replace("\\", "")
        values = [number(field, f"{path}:{index}") for field in fields[2:]]
        if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-18:
            fail(f"{path}:{index}: total {values[3]} is not internal + switching + leakage")
        if name in rows:
            fail(f"{path}:{index}: instance {name} appears twice")
        rows[name] = (fields[1], values[3])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}')
ACTIVITY_FOOTER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(run):
    path = need(Path(run) / "activity" / "activity.tcl")
    lines = path.read_text(errors="replace").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    footer = len(lines)
    if [line.strip() for line in lines[-len(ACTIVITY_FOOTER):]] == ACTIVITY_FOOTER:
        footer -= len(ACTIVITY_FOOTER)
    else:
        fail(f"{path}: the closing loop that applies the activity is missing or altered")
    activity = {}
    for index, line in enumerate(lines[:footer], 1):
        match = ACTIVITY.fullmatch(line)
        if not match:
            fail(f"{path}:{index}: unparsed line '{line[:100]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        rate, duty = number(match.group(2), f"{path}:{index}"), number(match.group(3), f"{path}:{index}")
        if rate < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{index}: activity {rate} {duty} is out of range")
        activity[name] = (rate, duty)
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def partition_power(report, run, cells):
    """mW of each hardened block, from the level run that the top's levels check names"""
    blocks = {}
    items = report.get("checks", {}).get("levels", {}).get("items", [])
    for item in items:
        match = re.fullmatch(r"(\S+) says (PASS|OPEN|FAIL)", str(item.get("text", "")))
        if item.get("name") not in cells:
            continue
        if not match:
            fail(f"{run}/report.json: the levels check names no finished run of {item.get('name')}")
        path = Path(match.group(1))
        path = path if path.is_absolute() else ROOT / path
        level = read_report(path.parent, ["power_mw"])
        if level.get("top") != item["name"]:
            fail(f"{path} is a run of {level.get('top')}, not of {item['name']}")
        blocks[item["name"]] = (level["figures"]["power_mw"], path.parent, match.group(2))
    if missing := sorted(set(cells) - set(blocks)):
        fail(f"{run}/report.json: the levels check names no run for {', '.join(missing)}")
    return blocks


# connectivity of the routed netlist

class Design:
    def __init__(self, instances, ports, library, activity, partitions):
        self.instances = instances
        self.activity = activity
        self.kind = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            if cell in partitions:
                self.kind[name] = "partition"
            elif MACRO.match(cell):
                self.kind[name] = "macro"
            elif PHYSICAL.match(cell):
                self.kind[name] = "physical"
            else:
                self.kind[name] = cell_kind(library[cell])
            facts = library[cell]["pins"]
            for pin, net in pins.items():
                base = re.sub(r"\[.*", "", pin)
                if base not in facts or "direction" not in facts[base]:
                    fail(f"{cell} has no pin {base} in the liberty files, but {name} connects it")
                if net is None:
                    continue
                if facts[base]["direction"] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.clock_pins = {cell: {pin for pin, facts in library[cell]["pins"].items() if facts.get("clock") == "true"}
                           for cell in {cell for cell, _ in instances.values()}}

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in self.activity:
            fail(f"the activity file has no entry for {key}")
        return self.activity[key]

    def input_through_buffers(self, net):
        """the first driver behind buffers and delay cells"""
        while True:
            instance, pin = self.driver.get(net, (None, None))
            if instance is None or self.kind[instance] != "buffer":
                return instance, pin, net
            net = self.instances[instance][1]["A"]


def trace_clocks(design):
    """clock root and nearest clock gate of every clock sink pin, and the cells of the clock network"""
    cells = set()
    sources = {}

    def source(net):
        seen = []
        while net not in sources:
            seen.append(net)
            if len(seen) > len(design.instances):
                fail(f"the clock path through {net} does not end")
            instance, pin = design.driver.get(net, (None, None))
            if instance is None:
                found = (pin, None)
                break
            pins = design.instances[instance][1]
            kind = design.kind[instance]
            if kind in ("buffer", "inverter"):
                cells.add(instance)
                net = pins["A"]
            elif kind == "mux":
                cells.add(instance)
                net = pins["A1" if design.pin_activity(instance, "S")[1] >= 0.5 else "A0"]
            elif kind == "gate":
                found = (source(pins["CLK"])[0], instance)
                break
            else:
                found = (f"{instance}.{pin}", None)
                break
        else:
            found = sources[net]
        for each in seen:
            sources[each] = found
        return found

    sinks = {}
    for name, (cell, pins) in design.instances.items():
        if design.kind[name] not in ("register", "gate", "macro", "partition"):
            continue
        for pin in design.clock_pins[cell]:
            net = pins.get(pin)
            if net is not None and (design.kind[name] != "gate" or pin == "CLK"):
                sinks[name, pin] = source(net)

    # the paths above follow the selected input of a clock mux; the tree also holds the other input's
    # buffers and whatever buffers a clock net drives on its way to an output port
    start = {net for net, (root, _) in sources.items() if root is not None and not is_tie(design, root)}
    stack = list(start)
    reached = set(start)
    while stack:
        net = stack.pop()
        for instance, pin in design.loads.get(net, []):
            kind = design.kind[instance]
            pins = design.instances[instance][1]
            if kind in ("buffer", "inverter") or (kind == "mux" and pin in ("A0", "A1")):
                cells.add(instance)
                output = output_net(design, instance)
            elif kind == "gate" and pin == "CLK":
                output = pins.get("GCLK")
            else:
                continue
            if output and output not in reached:
                reached.add(output)
                stack.append(output)
        instance, _ = design.driver.get(net, (None, None))
        if instance and design.kind[instance] in ("buffer", "inverter", "mux"):
            cells.add(instance)
            for pin in ("A", "A0", "A1"):
                other = design.instances[instance][1].get(pin)
                if other and other not in reached:
                    reached.add(other)
                    stack.append(other)
    return sinks, cells


def is_tie(design, root):
    instance = root.rpartition(".")[0]
    return bool(instance) and instance in design.instances and design.instances[instance][0].startswith("sg13g2_tie")


# register enables

# D-side cells that hold a register: the polarity of Q that they take back, and for each pin that can
# carry it, the paired pin and the value of that pin under which the register holds
HOLD = {
    "sg13g2_mux2": (0, {"A0": ("S", 0), "A1": ("S", 1)}),
    "sg13g2_a21o": (0, {"A1": ("A2", 1), "A2": ("A1", 1)}),
    "sg13g2_a21oi": (1, {"A1": ("A2", 1), "A2": ("A1", 1)}),
    "sg13g2_a22oi": (1, {"A1": ("A2", 1), "A2": ("A1", 1), "B1": ("B2", 1), "B2": ("B1", 1)}),
    "sg13g2_o21ai": (1, {"A1": ("A2", 0), "A2": ("A1", 0)}),
}
COMBINATIONAL = {"logic", "buffer", "inverter", "mux"}


def output_net(design, instance):
    pins = design.instances[instance][1]
    return next((net for pin, net in pins.items() if net and design.driver.get(net) == (instance, pin)), None)


def polarities(design, net):
    """nets that carry net (0) or its inverse (1) through buffers and inverters"""
    found = {net: 0}
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, _ in design.loads.get(current, []):
            kind = design.kind[instance]
            if kind in ("buffer", "inverter"):
                output = output_net(design, instance)
                if output and output not in found:
                    found[output] = found[current] ^ (kind == "inverter")
                    stack.append(output)
    return found


def feeds_back(design, d_net, q_net):
    seen = set()
    stack = [d_net]
    while stack:
        net = stack.pop()
        if net == q_net:
            return True
        instance, _ = design.driver.get(net, (None, None))
        if instance is None or instance in seen or design.kind[instance] not in COMBINATIONAL:
            continue
        seen.add(instance)
        stack.extend(other for pin, other in design.instances[instance][1].items()
                     if other and design.driver.get(other) != (instance, pin))
    return False


def compile_function(text, inputs):
    """a liberty function as a Python function of truth tables (ints, with M all ones)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def factor():
        token = take()
        if token == "!":
            result = f"(M^{factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def xor():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result}^{factor()})"
        return result

    def product():
        result = xor()
        while peek() in ("*", "&"):
            take()
            result = f"({result}&{xor()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{product()})"
        return result

    result = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda M, v: {result}")


def cell_functions(library):
    functions = {}
    for name, cell in library.items():
        outputs = [facts for facts in cell["pins"].values() if facts.get("direction") == "output" and "function" in facts]
        if len(outputs) != 1 or cell["sequential"] or cell["gate"]:
            continue
        inputs = [pin for pin, facts in cell["pins"].items() if facts.get("direction") == "input"]
        try:
            functions[name] = (compile_function(outputs[0]["function"], inputs), inputs)
        except ValueError:
            fail(f"the liberty function of {name} does not parse: {outputs[0]['function']}")
    return functions


def canonical(design, net, carried):
    """the net behind buffers and inverters, and whether it arrives inverted; 'q' for the register itself"""
    inverted = 0
    while net is not None:
        if net in carried:
            return "q", carried[net] ^ inverted
        instance, _ = design.driver.get(net, (None, None))
        if instance is None or design.kind[instance] not in ("buffer", "inverter"):
            break
        inverted ^= design.kind[instance] == "inverter"
        net = design.instances[instance][1]["A"]
    return net, inverted


def hold_condition(design, functions, d_net, carried, depth_limit=4, leaf_limit=14):
    """(net, value) under which D equals Q whatever else the cone does, and at the other value of which D does not
    depend on Q; None where no single net of the cone does both"""
    root = canonical(design, d_net, carried)
    for depth in range(1, depth_limit + 1):
        children = {}
        distance = {root[0]: 0}
        queue = [root[0]]
        for net in queue:
            if net == "q" or net is None:
                continue
            instance, _ = design.driver.get(net, (None, None))
            if distance[net] >= depth or instance is None or design.kind[instance] not in ("logic", "mux"):
                continue
            cell, pins = design.instances[instance]
            if cell not in functions:
                continue
            function, inputs = functions[cell]
            children[net] = (function, [canonical(design, pins.get(pin), carried) for pin in inputs])
            for child, _ in children[net][1]:
                if child not in distance:
                    distance[child] = distance[net] + 1
                    queue.append(child)
        if "q" not in distance:
            continue
        leaves = [net for net in distance if net not in children and net != "q"]
        if len(leaves) > leaf_limit:
            return None
        variables = ["q"] + leaves
        size = 1 << len(variables)
        mask = (1 << size) - 1
        tables = {}
        for index, net in enumerate(variables):
            span = 1 << index
            tables[net] = int(("1" * span + "0" * span) * (size // (2 * span)), 2)

        def value(net, forced, memo):
            if net == forced[0]:
                return forced[1]
            if net in memo:
                return memo[net]
            if net in children:
                function, inputs = children[net]
                result = function(mask, [value(child, forced, memo) ^ (mask if inverted else 0) for child, inverted in inputs])
            else:
                result = tables[net]
            memo[net] = result
            return result

        want = tables["q"] ^ (mask if root[1] else 0)
        low = mask ^ tables["q"]
        found = []
        for net in distance:
            if net == "q" or net is None:
                continue
            for level in (0, 1):
                if value(root[0], (net, mask if level else 0), {}) != want:
                    continue
                # at the other level D must not depend on Q, or the net is not the whole enable
                other = value(root[0], (net, 0 if level else mask), {})
                if (other >> 1) & low == other & low:
                    found.append((net, level))
        # where one such net drives another, the one nearest D is the whole enable
        nearest = [(net, level) for net, level in found if distance[net] == min(distance[one] for one, _ in found)]
        if len(nearest) == 1:
            return nearest[0]
        if found:
            return None
    return None


def net_duty(design, net):
    instance, pin = design.driver.get(net, (None, None))
    if pin is None:
        return None
    return design.pin_activity(instance, pin)[1]


def enable_of(design, functions, register, gate):
    """('gated'|'held', high share of the enable), ('none', None) without feedback, or ('not traced', None)"""
    if gate:
        return "gated", design.pin_activity(gate, "GATE")[1]
    pins = design.instances[register][1]
    q_net, d_net = pins.get("Q"), pins.get("D")
    if q_net is None or d_net is None:
        return "none", None
    carried = polarities(design, q_net)
    instance, _, _ = design.input_through_buffers(d_net)
    if instance is not None:
        family = re.sub(r"_\d+$", "", design.instances[instance][0])
        if family in HOLD:
            polarity, pairs = HOLD[family]
            cell_pins = design.instances[instance][1]
            for pin, (pair, hold) in pairs.items():
                if carried.get(cell_pins.get(pin)) == polarity:
                    duty = design.pin_activity(instance, pair)[1]
                    return "held", 1 - duty if hold else duty
    if not feeds_back(design, d_net, q_net):
        return "none", None
    found = hold_condition(design, functions, d_net, carried)
    if found:
        duty = net_duty(design, found[0])
        if duty is not None:
            return "held", 1 - duty if found[1] else duty
    return "not traced", None


# power by class

CLASSES = ["clock tree", "clock gates", "registers", "combinational logic", "port buffers", "SRAMs",
           "hardened partitions", "physical cells"]
CLASS_LABELS = {
    "clock tree": "Clock tree buffers and inverters",
    "clock gates": "Clock gates",
    "registers": "Registers",
    "combinational logic": "Combinational logic",
    "port buffers": "Port buffers",
    "SRAMs": "SRAMs",
    "hardened partitions": "Hardened partitions",
    "physical cells": "Physical cells (decap, fill, antenna, tie)",
}
PORT_BUFFER = re.compile(r"(input|output)\d+$")
CLOCK_NAME = re.compile(r"clkbuf_|clkload|clkinv")


def power_class(design, name, clock_cells):
    kind = design.kind[name]
    if kind == "physical":
        return "physical cells"
    if kind == "macro":
        return "SRAMs"
    if kind == "partition":
        return "hardened partitions"
    if kind == "gate":
        return "clock gates"
    if kind == "register":
        return "registers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if CLOCK_NAME.match(name) or name in clock_cells:
        return "clock tree"
    return "combinational logic"


# power by unit

def spare(name):
    return name.startswith("spare_")


def name_unit(name):
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) if "." in name else None


def unit_labels(names):
    """g_engine[*] becomes g_engine[*].u_engine where every cell under it lies in that one instance"""
    seconds = defaultdict(set)
    for name in names:
        unit = name_unit(name)
        if unit and "[*]" in unit:
            parts = name.split(".")
            seconds[unit].add(parts[1] if len(parts) > 2 else None)
    return {unit: f"{unit}.{next(iter(found))}" if len(found) == 1 and (next(iter(found)) or "").startswith("u_") else unit
            for unit, found in seconds.items()}


def assign_units(design, level, synthesized):
    top = f"{level} top module"
    labels = unit_labels(design.instances)
    units = {}
    sinks = {}
    for name in design.instances:
        kind = design.kind[name]
        unit = name_unit(name)
        if spare(name):
            units[name] = "spare cells"
        elif kind == "physical":
            units[name] = "physical cells"
        elif kind == "partition":
            units[name] = "hardened partitions"
        elif unit:
            units[name] = labels.get(unit, unit)
        elif kind in ("register", "gate", "macro"):
            units[name] = top
        if kind in ("register", "gate", "macro") and name in units and not spare(name):
            sinks[name] = units[name]

    # the rest take the unit of the registers, gates and SRAMs that they drive, where there is one
    index = {unit: bit for bit, unit in enumerate(sorted(set(sinks.values())))}
    reach = {}

    def reached(start):
        stack = [start]
        state = {start: False}
        while stack:
            net = stack[-1]
            if not state[net]:
                state[net] = True
                for instance, _ in design.loads.get(net, []):
                    if design.kind[instance] in COMBINATIONAL and instance not in sinks:
                        output = output_net(design, instance)
                        if output and output not in reach and output not in state:
                            state[output] = False
                            stack.append(output)
                continue
            stack.pop()
            mask = 0
            for instance, _ in design.loads.get(net, []):
                if instance in sinks:
                    mask |= 1 << index[sinks[instance]]
                elif design.kind[instance] in COMBINATIONAL:
                    mask |= reach.get(output_net(design, instance), 0)
            reach[net] = mask
        return reach[start]

    names = {bit: unit for unit, bit in index.items()}
    for name in design.instances:
        if name in units:
            continue
        output = output_net(design, name)
        mask = reached(output) if output else 0
        if mask and mask & (mask - 1) == 0:
            units[name] = names[mask.bit_length() - 1]
        else:
            units[name] = SHARED_SYNTH if name in synthesized else SHARED_LAYOUT
    return units


# registers by bank

def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


# placed cells above synthesis

ADDED_KINDS = [
    ("spares", lambda name, cell: name.startswith("spare_")),
    ("antenna diodes", lambda name, cell: cell == "sg13g2_antennanp" or re.match(r"ANTENNA_\d+$", name)),
    ("clock tree", lambda name, cell: CLOCK_NAME.match(name)),
    ("port buffers", lambda name, cell: PORT_BUFFER.match(name)),
    ("timing repair", lambda name, cell: re.match(r"(rebuffer|split|clone)\d+$", name)),
    ("design repair", lambda name, cell: re.match(r"(fanout|max_cap|max_length|wire|load_slew)\d+$", name)),
    ("hold cells", lambda name, cell: cell.startswith("sg13g2_dlygate") or re.match(r"hold\d+$", name)),
    ("ties", lambda name, cell: cell.startswith("sg13g2_tie")),
]


def added_kind(name, cell, synthesized):
    for kind, test in ADDED_KINDS:
        if test(name, cell):
            return kind
    if re.fullmatch(r"_\d+_", name):
        return "synthesis names on other functions" if name in synthesized else "synthesis names not in this synthesis"
    prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return f"other, {prefix.group(0) if prefix else name}*"


def function_family(cell):
    """the cell without its drive strength, a scan flip-flop as its plain flip-flop"""
    return re.sub(r"^sg13g2_sdf", "sg13g2_df", re.sub(r"_\d+$", "", cell))


# output

def list_table(caption, headers, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in row))
    return "\n".join(lines) + "\n"


def fraction(value):
    return f"{value:.3f}" if value >= 0.01 or value == 0 else f"{value:.2g}"


def milliwatts(watts):
    value = watts * 1e3
    return f"{value:.3f}" if abs(value) >= 5e-4 or value == 0 else f"{value:.1g}"


def share(part, whole):
    return f"{100 * part / whole:.1f}"


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def literal(name):
    return f"``{name}``"


def shown(path):
    """a path as the project names it, also where build is a link to another disk"""
    path = Path(os.path.abspath(path))
    for base in (ROOT, (ROOT / "build").resolve().parent):
        try:
            return str(path.relative_to(base))
        except ValueError:
            pass
    return str(path)


class Level:
    def __init__(self, args):
        self.args = args
        self.run = Path(args.run)
        self.report = read_report(self.run, ["power_mw", "placed_cells", "synth_cells"])
        self.figures = self.report["figures"]
        if self.report.get("top") != args.level:
            fail(f"{self.run}/report.json is a run of {self.report.get('top')}, not of {args.level}")
        items = self.report.get("checks", {}).get("power", {}).get("items", [])
        total = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
        self.conditions = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
        self.notes = [str(note).rstrip(".") for note in self.report.get("checks", {}).get("power", {}).get("notes", [])]
        if not self.conditions:
            fail(f"{self.run}/report.json: the power check does not name its workload, mode and corner")

        kit = os.environ.get("PDK_ROOT")
        if not kit:
            fail("PDK_ROOT is not set")
        corner = self.conditions.group(3)
        library = read_liberty(Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib" / f"sg13g2_stdcell_{corner}.lib")
        for path in sorted((self.run / "power").glob("macro*.lib")):
            library.update(read_liberty(path))
        self.functions = cell_functions(library)

        power = read_power(self.run)
        activity = read_activity(self.run)
        synth_module, _, self.synthesized = read_netlist(args.synth)
        routed_module, ports, self.routed = read_netlist(args.routed)
        for path, module in ((args.synth, synth_module), (args.routed, routed_module)):
            if module != args.level:
                fail(f"{path} holds module {module}, not {args.level}")

        # the routed netlist must be the layout that the power run read
        if self.routed.keys() != power.keys():
            extra = sorted(self.routed.keys() - power.keys())[:3]
            lost = sorted(power.keys() - self.routed.keys())[:3]
            fail(f"{args.routed} and {self.run}/power/instances.tsv list different instances "
                 f"(only in the netlist: {extra}, only in the power table: {lost})")
        if differ := [name for name, (cell, _) in self.routed.items() if power[name][0] != cell]:
            fail(f"{args.routed} and the power table give different cells for {differ[:3]}")
        cells = {cell for cell, _ in self.routed.values()} | {cell for cell, _ in self.synthesized.values()}
        if unknown := sorted(cell for cell in cells if cell not in library):
            fail(f"no liberty for {', '.join(unknown[:5])}")
        self.partitions = {cell for cell in cells if not cell.startswith("sg13g2_") and not MACRO.match(cell)}
        self.blocks = partition_power(self.report, self.run, self.partitions) if self.partitions else {}

        self.design = Design(self.routed, ports, library, activity, self.partitions)
        self.watts = {name: value for name, (_, value) in power.items()}
        for name, (cell, _) in self.routed.items():
            if cell in self.blocks:
                self.watts[name] += self.blocks[cell][0] / 1e3
        self.total = sum(self.watts.values())
        self.sinks, self.clock_cells = trace_clocks(self.design)

    def introduction(self):
        title = self.args.title
        return [title, "~" * len(title), "",
                f"Made by ``scripts/power_tables.py`` from the sign-off run ``{shown(self.run)}`` "
                f"({self.report.get('name')}, {self.report.get('verdict')}) with the synthesized netlist "
                f"``{shown(self.args.synth)}`` and the routed netlist ``{shown(self.args.routed)}``. Power is the average "
                f"over the {self.conditions.group(1)} bench in mode {self.conditions.group(2)} at corner "
                f"{self.conditions.group(3)}." + (f" The run's report adds that {', and that '.join(self.notes)}." if self.notes else ""),
                ""]

    def classes(self):
        design = self.design
        by_class = defaultdict(lambda: [0, 0.0])
        for name in self.routed:
            entry = by_class[power_class(design, name, self.clock_cells)]
            entry[0] += 1
            entry[1] += self.watts[name]
        reported = self.figures["power_mw"] / 1e3
        if abs(self.total - reported) > 1e-3 * reported:
            fail(f"the classes add up to {self.total * 1e3:.4f} mW, and report.json gives power_mw {reported * 1e3:.4f} mW")
        rows = [[CLASS_LABELS[kind], f"{by_class[kind][0]:,}", milliwatts(by_class[kind][1]),
                 share(by_class[kind][1], self.total)]
                for kind in CLASSES if kind != "hardened partitions" or self.partitions]
        rows.append(["Total", f"{len(self.routed):,}", milliwatts(self.total), "100.0"])

        notes = [f"The classes add up to {self.total * 1e3:.3f} mW against {reported * 1e3:.3f} mW in the run's report."]
        if isinstance(self.figures.get("clock_power_mw"), (int, float)):
            clock = by_class["clock tree"][1] + by_class["clock gates"][1]
            notes.append(f"The clock tree and the clock gates take {clock * 1e3:.3f} mW together, and the report's "
                         f"clock_power_mw is {self.figures['clock_power_mw']:.3f} mW.")
        muxes = Counter(self.routed[name][0] for name in self.clock_cells
                        if design.kind[name] == "mux" and power_class(design, name, self.clock_cells) == "clock tree")
        if muxes:
            notes.append(f"The clock tree includes {plural(sum(muxes.values()), 'clock multiplexer')} "
                         f"({', '.join(literal(cell) for cell in sorted(muxes))}).")
        for cell, (milli, path, verdict) in sorted(self.blocks.items()):
            count = sum(1 for kind, _ in self.routed.values() if kind == cell)
            ended = "" if verdict == "PASS" else f", which ends SIGNOFF {verdict}"
            notes.append(f"Each of the {count} {literal(cell)} instances counts with the {milli:.3f} mW of its own run "
                         f"(``{shown(path)}``{ended}).")
        spares = [name for name in self.routed if spare(name)]
        notes.append(f"The {plural(len(spares), 'spare cell')} ({milliwatts(sum(self.watts[name] for name in spares))} mW) "
                     "are counted with the classes of their cells.")
        return [list_table("Power by class", ["Class", "Cells", "Power (mW)", "Share (%)"], rows, [50, 14, 18, 18]),
                " ".join(notes), ""]

    def units(self):
        units = assign_units(self.design, self.args.level, self.synthesized.keys())
        by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for name in self.routed:
            entry = by_unit[units[name]]
            entry[0] += 1
            if self.design.kind[name] == "register":
                entry[1] += 1
                entry[2] += self.watts[name]
            else:
                entry[3] += self.watts[name]
        special = [SHARED_SYNTH, SHARED_LAYOUT, "spare cells", "physical cells", "hardened partitions"]
        ranked = sorted((unit for unit in by_unit if unit not in special), key=lambda unit: -sum(by_unit[unit][2:]))

        def row(label, entry):
            return [label, f"{entry[0]:,}", f"{entry[1]:,}", milliwatts(entry[2]), milliwatts(entry[3]),
                    milliwatts(entry[2] + entry[3])]

        shown_units = self.args.units
        rows = [row(literal(unit) if unit.startswith(("u_", "g_")) else unit, by_unit[unit]) for unit in ranked[:shown_units]]
        if len(ranked) > shown_units:
            rest = [sum(by_unit[unit][column] for unit in ranked[shown_units:]) for column in range(4)]
            rows.append(row(f"{len(ranked) - shown_units} other units", rest))
        rows += [row(unit[0].upper() + unit[1:], by_unit[unit]) for unit in special if unit in by_unit]
        sums = [sum(entry[column] for entry in by_unit.values()) for column in range(4)]
        if sums[0] != len(self.routed) or abs(sums[2] + sums[3] - self.total) > 1e-9 * self.total:
            fail("the units do not add up to the classes")
        rows.append(row("Total", sums))
        return [list_table("Power by unit, mW", ["Unit", "Cells", "Registers", "Register power", "Other power", "Total"],
                           rows, [34, 12, 12, 14, 14, 14]),
                "Cells without a hierarchical name (the synthesized logic and the cells that layout added) belong to the "
                "unit of the registers, clock gates and SRAMs that they drive, where that is a single unit. Shared cells "
                "drive several units or none.", ""]

    def bank(self, members):
        design = self.design
        entry = {"bits": len(members), "power": sum(self.watts[name] for name in members), "gated": 0, "clock": 0.0,
                 "data": 0.0, "values": [], "kinds": Counter(), "roots": set(), "gates": set()}
        for name in members:
            cell = self.routed[name][0]
            clock_pin = next(iter(design.clock_pins[cell]), None)
            root, gate = self.sinks.get((name, clock_pin), (None, None))
            period = self.figures.get(f"period_{root}_ns")
            if not isinstance(period, (int, float)) or period <= 0:
                fail(f"the clock of {name} comes from {root}, which has no period in report.json")
            frequency = 1e9 / period
            entry["roots"].add(root)
            entry["clock"] += design.pin_activity(name, clock_pin)[0] / (2 * frequency) / len(members)
            entry["data"] += design.pin_activity(name, "Q")[0] / frequency / len(members)
            if gate:
                entry["gated"] += 1
                entry["gates"].add((gate, frequency))
            kind, value = enable_of(design, self.functions, name, gate)
            entry["kinds"][kind] += 1
            if value is not None:
                entry["values"].append(value)
        return entry

    def banks(self):
        registers = [name for name in self.routed if self.design.kind[name] == "register" and not spare(name)]
        members = defaultdict(list)
        for name in registers:
            members[bank_of(name)].append(name)
        banks = {bank: self.bank(names) for bank, names in members.items()}
        ranked = sorted(banks, key=lambda bank: -banks[bank]["power"])
        listed = ranked[:self.args.banks]
        roots = sorted(set().union(*(entry["roots"] for entry in banks.values())))

        def enable(entry):
            if entry["values"]:
                text = fraction(sum(entry["values"]) / len(entry["values"]))
                if len(entry["values"]) < entry["bits"]:
                    text += f" ({len(entry['values'])} of {entry['bits']} bits)"
                return text
            return "not traced" if entry["kinds"]["not traced"] else "each cycle"

        several = len(roots) > 1

        def row(label, root, bits, power, gated, rest):
            return [label] + [root] * several + [f"{bits:,}", milliwatts(power), f"{power * 1e6 / bits:.2f}", gated] + rest

        headers = (["Bank"] + ["Clock"] * several + ["Bits", "Power (mW)", "uW per bit", "Gated (%)", "Clock per cycle",
                                                     "Q toggles per cycle", "Enable high"])
        rows = [row(literal(bank), ", ".join(sorted(banks[bank]["roots"])), banks[bank]["bits"], banks[bank]["power"],
                    f"{100 * banks[bank]['gated'] / banks[bank]['bits']:.0f}",
                    [fraction(banks[bank]["clock"]), fraction(banks[bank]["data"]), enable(banks[bank])])
                for bank in listed]
        rest = ranked[len(listed):]
        if rest:
            rows.append(row(f"{len(rest)} other banks", "", sum(banks[bank]["bits"] for bank in rest),
                            sum(banks[bank]["power"] for bank in rest), "", ["", "", ""]))
        gated = sum(entry["gated"] for entry in banks.values())
        rows.append(row("Total", "", len(registers), sum(self.watts[name] for name in registers),
                        f"{100 * gated / len(registers):.0f}", ["", "", ""]))

        untraced = sum(entry["kinds"]["not traced"] for entry in banks.values())
        blank = [bank for bank in listed if enable(banks[bank]) == "not traced"]
        partial = [bank for bank in listed if enable(banks[bank]).endswith("bits)")]
        dividers = sorted({gate for bank in listed for gate, frequency in banks[bank]["gates"]
                           if self.design.pin_activity(gate, "GATE")[0] / frequency >= 0.5})
        text = ("A bank gathers the flip-flops of one RTL register, named without the synthesis suffix and the bit "
                "indexes. A bit is gated where its clock pin traces back through the clock tree to a clock gate. Clock and "
                f"Q activity are per cycle of the bank's clock ({', '.join(roots)}), so a free clock reads 1.000, as does "
                "a Q that changes in every cycle. The enable of a gated bit is the duty of its gate's GATE pin. The enable "
                "of a free-clock bit is traced from the cell that drives D to the net that, paired with the register's own "
                "Q, makes the register hold, and its high share is the share of cycles in which that net lets a new value "
                "in. \"Each cycle\" marks a bank with no path from Q back to D.")
        if dividers:
            text += (f" The clock {'gate' if len(dividers) == 1 else 'gates'} "
                     f"{', '.join(literal(gate) for gate in dividers)} {'opens' if len(dividers) == 1 else 'open'} "
                     "about every other cycle as a clock divider, so the banks behind it read about 0.5 for their clock "
                     "and for their enable.")
        return [list_table(f"Register banks, the {len(listed)} of highest power", headers, rows), text, "",
                f"No enable was traced for {untraced:,} of the {len(registers):,} register bits, in which Q does reach D "
                f"but through logic that no single net controls. Among the banks listed, {plural(len(blank), 'bank')} "
                f"{'has' if len(blank) == 1 else 'have'} no traced bit and {plural(len(partial), 'bank')} "
                f"{'is' if len(partial) == 1 else 'are'} traced in part.", ""]

    def placed(self):
        synthesized, routed = self.synthesized, self.routed
        synth_names = {name for name, (cell, _) in synthesized.items() if not FILLER.match(cell)}
        placed_names = {name for name, (cell, _) in routed.items() if not FILLER.match(cell)}
        kept = {name for name in synth_names & placed_names
                if function_family(synthesized[name][0]) == function_family(routed[name][0])}
        added = Counter(added_kind(name, routed[name][0], synth_names) for name in placed_names - kept)
        removed = synth_names - kept
        resized = sum(1 for name in kept if synthesized[name][0] != routed[name][0])
        difference = len(placed_names) - len(synth_names)
        if sum(added.values()) - len(removed) != difference:
            fail(f"the kinds of added cells ({sum(added.values())}) less the removed ones ({len(removed)}) "
                 f"do not make the difference of {difference}")

        def macros(names, netlist):
            return sum(1 for name in names if MACRO.match(netlist[name][0]) or netlist[name][0] in self.partitions)

        if len(placed_names) - macros(placed_names, routed) != self.figures["placed_cells"]:
            fail(f"{self.args.routed} has {len(placed_names) - macros(placed_names, routed)} placed cells besides "
                 f"macros, and report.json gives placed_cells {self.figures['placed_cells']}")
        order = [kind for kind, _ in ADDED_KINDS]
        rows = [["Synthesized", f"{len(synth_names):,}"], ["Placed", f"{len(placed_names):,}"],
                ["Difference", f"{difference:+,}"]]
        for kind in sorted(added, key=lambda kind: (order.index(kind) if kind in order else len(order), -added[kind], kind)):
            rows.append([(kind[0].upper() + kind[1:]).replace("*", "\\*"), f"+{added[kind]:,}"])
        rows.append(["Removed by layout", f"{-len(removed):,}"])

        fill = Counter(cell for cell, _ in routed.values() if FILLER.match(cell))
        text = (f"The counts include macros ({macros(placed_names, routed)} placed) and leave out the "
                f"{sum(fill.values()):,} decap and fill cells "
                f"({', '.join(f'{count:,} {literal(cell)}' for cell, count in sorted(fill.items()))}). "
                "A synthesized cell is kept where the routed netlist has a cell of the same name and function. "
                f"Layout resized or replaced with a scan flip-flop {resized:,} of those, which are not counted here. "
                f"Macros aside, the run's report gives {self.figures['placed_cells']:,} placed cells, and "
                f"{self.figures['synth_cells']:,} synthesized cells against "
                f"{len(synth_names) - macros(synth_names, synthesized):,} in this synthesized netlist.")
        if reused := added["synthesis names on other functions"]:
            text += (f" {reused:,} routed cells carry a name of this synthesized netlist on a cell of another function, "
                     "so the routed netlist does not descend from this synthesis cell by cell, and the cells added and "
                     "removed under synthesis names say little.")
        self.difference = difference
        return [list_table("Placed cells above synthesis", ["Cells", "Count"], rows, [60, 40]), text, ""]


def main():
    parser = argparse.ArgumentParser(description="power and placed-cell tables of a routed level, in RST")
    parser.add_argument("--level", required=True, help="top module of the level, e.g. trk_group")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list")
    parser.add_argument("--units", type=int, default=12, help="units to list before the rest is gathered")
    args = parser.parse_args()

    level = Level(args)
    lines = level.introduction() + level.classes() + level.units() + level.banks() + level.placed()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(level.routed):,} instances, {level.total * 1e3:.3f} mW, "
          f"{level.difference:+,} cells over synthesis")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"power_tables: {error}")
