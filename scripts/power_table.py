#!/usr/bin/env python3
# Power by unit and class

import argparse
import collections
import gzip
import json
import math
import re
import sys
import time
import tomllib
from pathlib import Path

# Units of the top level, in the order of the table; the macros get a row each after the LMS engines
UNITS = [
    ("Basis builders", r"u_basis[0-3]"),
    ("Crossband mixer and NCOs", r"u_xmix"),
    ("Injectors", r"u_inject[0-3]"),
    ("LMS engines, without their macros", r"u_lms[01]"),
    ("Deskew and lane receivers", r"u_deskew|u_lane_rx[0-3]"),
    ("Register bridge and file", r"u_bridge|u_regs"),
    ("Output FIFOs", r"u_out[0-3]"),
    ("Slot sequencer", r"u_slot"),
    ("Capture wrappers, without their macros", r"u_capture[01]"),
    ("Delay lines, without their macros", r"u_delay[0-3]"),
    ("Reset synchronizers", r"u_core_reset|u_cfg_reset|g_lane_reset\[[0-3]\]"),
]
CLOCK_ROOTS = "Clock tree shared by units, from the clock ports"
TOP_LEVEL = "Top level: port buffers, scan enable and glue"
PHYSICAL = "Fill, decap and tap cells"
SHARED = "Logic shared by units"

# Classes, in the order of the table
CLASSES = ["clock gate", "clock buffer", "register", "combinational", "physical", "macro"]
CLASS_TITLES = {
    "clock gate": "Clock tree: clock gates",
    "clock buffer": "Clock tree: buffers and inverters",
    "register": "Registers",
    "combinational": "Combinational logic",
    "physical": "Fill, decap and tap cells",
    "macro": "Macros, as their Liberty charges",
}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Register load rates, in loads per cycle of the register's own clock, from the lowest rate of each band
BANDS = [
    ("Every cycle or most cycles", 0.5),
    ("About once per sample or residual word", 0.03),
    ("Less often: buffer entries, swaps and configuration writes", 0.0),
    ("No load seen in the workload", 0.0),
]
GROUPS_SHOWN = 2
BUSIEST = 20
ROUNDING_MW = 0.0005


class InputError(Exception):
    pass


def parse_options():
    parser = argparse.ArgumentParser(
        description="Power of the routed layout by unit and class, from sign-off's power check")
    parser.add_argument("power", help="the power check's folder, with instances.tsv, clocks.log and power.tcl")
    parser.add_argument("--activity", help="the workload's activity that the power check read "
                                           "(default: activity/activity.tcl beside the power folder)")
    parser.add_argument("--netlist", help="the layout's netlist that sign-off wrote "
                                          "(default: layout/final.v beside the power folder)")
    parser.add_argument("--report-json", help="sign-off's report.json (default: the one beside the power folder)")
    parser.add_argument("--config", default="signoff/keflavik_dpd.toml", help="sign-off configuration, for [power]")
    parser.add_argument("--output", default="runs/power_table.rst")
    return parser.parse_args()


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as file:
            return file.read()
    return path.read_text()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# Sign-off's configuration

def read_config(path):
    """The [power] table of a configuration and the files that it includes, which are named from the project's root."""
    root = Path(path).parent.parent
    power, queue, seen = {}, [Path(path)], set()
    while queue:
        file = queue.pop(0)
        if file in seen:
            continue
        seen.add(file)
        try:
            settings = tomllib.loads(open_text(file))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{file}: {error}") from None
        includes = settings.get("include", [])
        queue += [root / name for name in ([includes] if isinstance(includes, str) else includes)]
        for key, value in settings.get("power", {}).items():
            if key in power and key != "macro_mw":
                raise InputError(f"{file}: [power] {key} is given twice")
            if key == "macro_mw":
                power.setdefault("macro_mw", {}).update(value)
            else:
                power[key] = value
    return power


# Sign-off's power check

def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    lines = open_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: the first line is not the header of the power check's table")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f"{where}: expected 6 fields, found '{line[:80]}'")
        values = [number(field, where) for field in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise InputError(f"{where}: the total is not internal plus switching plus leakage")
        if fields[0] in rows:
            raise InputError(f"{where}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_groups(path):
    """Sign-off's groups (sequential, clock) of instances, and its clocks as {source: (period ns, registers)}."""
    groups, clocks, finished = {}, {}, False
    for line_number, line in enumerate(open_text(path).splitlines(), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks[match[1]] = (number(match[2], path) * 1e9, int(match[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(INFO|WARNING) ", line) and line.strip():
            raise InputError(f"{path} line {line_number}: '{line[:80]}' is not understood")
    if not finished:
        raise InputError(f"{path} does not end as a finished run")
    if not clocks:
        raise InputError(f"{path} names no clock")
    return groups, clocks


def read_libraries(path):
    """The Liberty files that the power check read, from its script."""
    text = open_text(path)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{path} sets no ::so::libs")
    libraries = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', match[1])]
    if not libraries:
        raise InputError(f"{path} lists no Liberty file")
    return libraries


def read_report(path):
    """The power check's figures and notes from report.json."""
    try:
        report = json.loads(open_text(path))
        check = report["checks"]["power"]
        figures = {key: figure["value"] for key, figure in check["figures"].items()}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path} holds no figures of the power check ({error})") from None
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)) or not math.isfinite(figures[key]):
            raise InputError(f"{path}: the power check has no figure {key}")
    return check, figures


def read_activity(path):
    """{instance.pin: (toggles per second, share of time high)} from the activity script."""
    activity = {}
    lines = open_text(path).splitlines()
    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            # The annotation loop follows the values.
            if line.startswith("foreach ") and "set_power_pin_activity" in line and line_number > 1:
                rest = "\n".join(lines[line_number - 1:])
                if rest.count("{") != rest.count("}"):
                    raise InputError(f"{path} line {line_number}: the annotation loop is cut short")
                break
            raise InputError(f"{path} line {line_number}: '{line[:80]}' is not understood")
        where = f"{path} line {line_number}"
        pin = re.sub(r"\\(.)", r"\1", match[1])
        activity[pin] = (number(match[2], where), number(match[3], where))
    else:
        raise InputError(f"{path} ends without the loop that annotates the pins")
    if not activity:
        raise InputError(f"{path} gives no activity")
    return activity


# Liberty

class Cell:
    def __init__(self, name, library, flavour):
        self.name, self.library, self.flavour = name, library, flavour
        self.kind = "logic"
        self.pins = {}  # pin: direction
        self.clock_pin = self.enable_pin = self.out_pin = None
        self.function = {}  # output pin: function


def liberty_types(text):
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?([\w.]+)\"?\s*;", match[2]))
        try:
            types[match[1]] = (int(fields["bit_from"]), int(fields["bit_to"]))
        except (KeyError, ValueError):
            raise InputError(f"bus type {match[1]} has no bit_from and bit_to") from None
    return types


def read_liberty(path, cells, macro):
    text = open_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library:
        raise InputError(f"{path} is not a Liberty file")
    flavour = "macro" if macro else next(iter(re.findall(r"_(LVT|RVT|SLVT|SRAM)_", library[1])), None)
    if not flavour:
        raise InputError(f"{path}: the library {library[1]} names no threshold voltage")
    types = liberty_types(text)
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, re.M))
    for index, start in enumerate(starts):
        body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        cell = Cell(start[1], library[1], flavour)
        headers = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M))
        for pin_index, header in enumerate(headers):
            segment = body[header.end():headers[pin_index + 1].start() if pin_index + 1 < len(headers) else len(body)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", segment)
            if not direction:
                raise InputError(f"{path}: pin {header[2]} of {cell.name} has no direction")
            if direction[1] == "internal":
                continue
            names = [header[2]]
            if header[1] == "bus":
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?", segment)
                if not bus_type or bus_type[1] not in types:
                    raise InputError(f"{path}: bus {header[2]} of {cell.name} has no known bus_type")
                first, last = types[bus_type[1]]
                names = [f"{header[2]}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
            for name in names:
                cell.pins[name] = direction[1]
            if re.search(r"\bclock_gate_clock_pin\s*:\s*true", segment):
                cell.clock_pin = header[2]
            if re.search(r"\bclock_gate_enable_pin\s*:\s*true", segment):
                cell.enable_pin = header[2]
            if re.search(r"\bclock_gate_out_pin\s*:\s*true", segment):
                cell.out_pin = header[2]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
            if function and direction[1] == "output":
                cell.function[header[2]] = re.sub(r"[\s()]", "", function[1])
        inputs = [pin for pin, way in cell.pins.items() if way == "input"]
        outputs = [pin for pin, way in cell.pins.items() if way == "output"]
        flop = re.search(r"^\s*ff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*\"?\(?\s*(\w+)", body, re.M)
        latch = re.search(r"^\s*latch\s*\([^)]*\)\s*\{[^}]*enable\s*:\s*\"?\(?\s*(\w+)", body, re.M)
        if macro:
            cell.kind = "macro"
        elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
            cell.kind = "clock gate"
            if not (cell.clock_pin and cell.enable_pin and cell.out_pin):
                raise InputError(f"{path}: the clock gate {cell.name} lacks a clock, enable or output pin")
        elif flop or latch:
            cell.kind = "register"
            cell.clock_pin = (flop or latch)[1]
            if cell.clock_pin not in cell.pins:
                raise InputError(f"{path}: {cell.name} is clocked by {cell.clock_pin}, which is none of its pins")
        elif not cell.pins:
            cell.kind = "physical"
        elif len(inputs) == 1 and len(outputs) == 1 and cell.function.get(outputs[0]) in (inputs[0], "!" + inputs[0]):
            cell.kind = "buffer"
        cells[cell.name] = cell


# Netlist

def read_netlist(path, cells):
    """({instance: (cell, {pin: net})}, {port: direction}) of a flat structural netlist."""
    text = open_text(path)
    instances, ports = {}, {}
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise InputError(f"{path} does not end with endmodule")
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if statement:
                raise InputError(f"{path}: a second module is not expected")
        if statement.startswith("module "):
            continue
        if match := re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement):
            name = match[4].lstrip("\\")
            if match[2] is None:
                ports[name] = match[1]
            else:
                first, last = int(match[2]), int(match[3])
                for bit in range(min(first, last), max(first, last) + 1):
                    ports[f"{name}[{bit}]"] = match[1]
            continue
        if re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise InputError(f"{path}: '{' '.join(statement.split())[:100]}' is not understood")
        cell, name = match[1], match[2].lstrip("\\")
        if cell not in cells:
            raise InputError(f"{path}: {name} is a {cell}, which no Liberty file that the power check read holds")
        instances[name] = (cell, connections(match[3], cells[cell], name, path))
    if not instances:
        raise InputError(f"{path} holds no instance")
    return instances, ports


def connections(body, cell, name, path):
    pins, at = {}, 0
    pattern = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
    while at < len(body):
        match = pattern.match(body, at)
        if not match:
            raise InputError(f"{path}: the pins of {name} are not understood near '{body[at:at + 60].strip()}'")
        at = match.end()
        pin, value = match[1], match[2]
        if not value:
            continue
        if value.startswith("{"):
            nets = [net.strip().lstrip("\\").strip() for net in value[1:-1].split(",")]
            # The first net of a concatenation goes to the highest bit
            bits = sorted((key for key in cell.pins if key.startswith(pin + "[")),
                          key=lambda key: -int(key[len(pin) + 1:-1]))
            if len(bits) != len(nets):
                raise InputError(f"{path}: {name} connects {len(nets)} nets to the {len(bits)} bits of {pin}")
            pins |= dict(zip(bits, nets))
        else:
            if pin not in cell.pins:
                raise InputError(f"{path}: {name} connects {pin}, which its cell {cell.name} lacks")
            pins[pin] = value.lstrip("\\").strip()
    return {pin: net for pin, net in pins.items() if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)}


# Clock trees

class Trees:
    def __init__(self):
        self.cells = {}  # clock gate or buffer: class
        self.net = {}  # clock net: (root port, nearest clock gate or None)
        self.registers = {}  # register: (root port, nearest clock gate or None)
        self.gates = {}  # clock gate: (root port, the gate before it or None)
        self.data_pins = []  # other pins that a clock reaches


def trace_clocks(instances, cells, sinks, roots):
    """Follow each clock from its port through buffers, inverters and clock gates to the clock pins."""
    trees, queue = Trees(), []
    for root in roots:
        trees.net[root] = (root, None)
        queue.append(root)
    while queue:
        net = queue.pop()
        root, gate = trees.net[net]
        for name, pin in sinks.get(net, []):
            cell_name, pins = instances[name]
            cell = cells[cell_name]
            following = None
            if cell.kind == "buffer":
                trees.cells[name] = "clock buffer"
                following = (pins.get(next(p for p, way in cell.pins.items() if way == "output")), gate)
            elif cell.kind == "clock gate" and pin == cell.clock_pin:
                trees.cells[name] = "clock gate"
                trees.gates[name] = (root, gate)
                following = (pins.get(cell.out_pin), name)
            elif cell.kind == "register" and pin == cell.clock_pin:
                trees.registers[name] = (root, gate)
            elif cell.kind != "macro":
                trees.data_pins.append(f"{name}/{pin}")
            if following and following[0]:
                if following[0] in trees.net:
                    if trees.net[following[0]][0] != root:
                        raise InputError(f"the clock net {following[0]} is reached from both {root} and "
                                         f"{trees.net[following[0]][0]}")
                    continue
                trees.net[following[0]] = (root, following[1])
                queue.append(following[0])
    return trees


# Units

def top_instance(name):
    match = re.match(r"([A-Za-z_]\w*(?:\[\d+\])?)\.", name)
    return match[1] if match else None


def unit_of_top(top):
    for title, pattern in UNITS:
        if re.fullmatch(pattern, top):
            return title
    return None


def propagate(order, links, own):
    """Bit sets of the labels that each unknown cell reaches, through other unknown cells, along links."""
    reached = {}
    for name in order:
        bits = 0
        for other in links[name]:
            bits |= reached.get(other, 0) if other in links else own(other)
        reached[name] = bits
    return reached


def topological(names, successors):
    """names with every cell after all its successors; cells on a loop come last, in any order."""
    waiting = {name: 0 for name in names}
    for name in names:
        for other in successors[name]:
            if other in waiting:
                waiting[name] += 1
    ready = [name for name, count in waiting.items() if count == 0]
    predecessors = collections.defaultdict(list)
    for name in names:
        for other in successors[name]:
            if other in waiting:
                predecessors[other].append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for other in predecessors[name]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    looped = [name for name, count in waiting.items() if count > 0]
    return order + looped, looped


def attribute_units(instances, cells, ports, drivers, sinks, classes, trees):
    """{instance: unit row} and the count of cells placed by each rule."""
    units, unknown, rules = {}, [], collections.Counter()
    for name, (cell_name, _) in instances.items():
        top = top_instance(name)
        if classes[name] == "macro":
            units[name] = f"Macro {code(name)} ({cell_name})"
            rules["named"] += 1
        elif top is None:
            unknown.append(name)
        elif unit_of_top(top) is None:
            raise InputError(f"{name} lies in {top}, which is in no unit of the table")
        else:
            units[name] = unit_of_top(top)
            rules["named"] += 1

    labels = {}

    def label(text):
        return 1 << labels.setdefault(text, len(labels))

    def endpoint(key):
        # An output port, or a cell with a name: its top-level instance
        if key.startswith("port:"):
            return label("port")
        return label(top_instance(key))

    forward = {name: [] for name in unknown}
    backward = {name: [] for name in unknown}
    for name in unknown:
        cell = cells[instances[name][0]]
        for pin, net in instances[name][1].items():
            if cell.pins[pin] == "output":
                forward[name] += [other for other, _ in sinks.get(net, [])]
                forward[name] += [f"port:{net}"] if ports.get(net) == "output" else []
            else:
                backward[name] += [other for other, _ in drivers.get(net, [])]
                backward[name] += [f"port:{net}"] if ports.get(net) in ("input", "inout") else []
    order, looped = topological(unknown, forward)
    reached = propagate(order, forward, endpoint)
    order, _ = topological(unknown, backward)
    sources = propagate(order, backward, endpoint)
    if looped:
        raise InputError(f"{len(looped)} cells that no unit names lie on combinational loops, such as {looped[0]}")

    names = {bit: text for text, bit in labels.items()}

    def single(bits):
        if bits and bits & (bits - 1) == 0:
            return names[bits.bit_length() - 1]
        return None

    for name in unknown:
        ahead, behind = single(reached[name]), single(sources[name])
        if ahead and ahead != "port":
            units[name], rule = unit_of_top(ahead), "outputs"
        elif behind and behind != "port":
            units[name], rule = unit_of_top(behind), "inputs"
        elif classes[name] in ("clock buffer", "clock gate"):
            units[name], rule = CLOCK_ROOTS, "clock"
        elif reached[name] in (0, label("port")) or sources[name] in (0, label("port")):
            units[name], rule = TOP_LEVEL, "top"
        else:
            units[name], rule = SHARED, "shared"
        rules[rule] += 1
    return units, rules


# Registers and clock gates

def synthesized_kind(name):
    """Whether synthesis gave the register an enable: True, False, or None where its name does not say."""
    match = re.search(r"\$_([A-Z]+)_[A-Z0-9]+_$", name)
    if not match:
        return None
    return match[1].endswith("E")


def word_of(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+$", "", name))


def pin_rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise InputError(f"the workload gives no activity for {name}/{pin}")
    return activity[key]


def load_rates(instances, cells, activity, trees, frequencies):
    """{register: (loads per cycle of its clock, how it was measured)}."""
    clocked, changes = {}, collections.defaultdict(float)
    for name, (root, gate) in trees.registers.items():
        cell = cells[instances[name][0]]
        share = pin_rate(activity, name, cell.clock_pin)[0] / 2 / frequencies[root]
        outputs = [pin for pin, way in cell.pins.items() if way == "output" and pin in instances[name][1]]
        if not outputs:
            raise InputError(f"the register {name} drives nothing, so its loads cannot be seen")
        change = max(pin_rate(activity, name, pin)[0] for pin in outputs) / frequencies[root]
        clocked[name] = (share, gate)
        key = (word_of(name), root)
        changes[key] = max(changes[key], change)
    rates = {}
    for name, (share, gate) in clocked.items():
        enable = synthesized_kind(name)
        if gate:
            rates[name] = (share, "gated")
        elif enable is False:
            rates[name] = (share, "no enable")
        else:
            rates[name] = (min(share, changes[(word_of(name), trees.registers[name][0])]), "changes")
    return rates


def root_frequencies(roots, activity):
    """Each clock port's frequency in the workload."""
    found = {}
    for root in roots:
        if root not in activity or activity[root][0] <= 0:
            raise InputError(f"the workload gives no activity on the clock port {root}")
        found[root] = activity[root][0] / 2
    return found


# Report

def table(headers, rows, right=()):
    """An RST simple table; columns whose index is in right are aligned right."""
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if column in right else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def code(text):
    return f"``{text}``"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def rate_text(rate):
    if rate is None:
        return "clock stopped"
    return f"{100 * rate:.1f} %" if rate >= 0.001 else f"{100 * rate:.3f} %"


def members(tops):
    """Top-level instances as a short list, with numbered copies run together."""
    groups = collections.OrderedDict()
    def natural(text):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]

    for top in sorted(tops, key=natural):
        match = re.fullmatch(r"(.*?)(\d+)(\]?)", top)
        key = (match[1], match[3]) if match else (top, None)
        groups.setdefault(key, []).append(int(match[2]) if match else None)
    parts = []
    for (stem, end), numbers in groups.items():
        if end is None:
            parts.append(stem)
        elif len(numbers) == 2:
            parts.append(f"{stem}{numbers[0]}{end} and {stem}{numbers[1]}{end}")
        elif len(numbers) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
            parts.append(f"{stem}{numbers[0]}{end} to {stem}{numbers[-1]}{end}")
        else:
            parts.extend(f"{stem}{number}{end}" for number in numbers)
    return ", ".join(parts)


def section(title):
    return f"{title}\n{'-' * len(title)}\n"


def write_report(path, heading, sections):
    text = heading + "\n" + "\n".join(sections)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def typical_views(macro_libraries, libraries, rows, classes, instances, total, check, fixed, corner):
    """Sentences on the macros' Liberty views and the figures that rest on them."""
    def conditions(path):
        text = open_text(path)
        found = {}
        for key in ("nom_voltage", "nom_temperature"):
            match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)", text, re.M)
            if not match and key == "nom_voltage":
                match = re.search(r"^\s*voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", text, re.M)
            if not match:
                raise InputError(f"{path} gives no {key}")
            found[key] = float(match[1])
        named = re.search(r"^\s*default_operating_conditions\s*:\s*\"?([\w.]+)", text, re.M)
        found["name"] = named[1] if named else None
        return found

    cell_libraries = [path for path in libraries if path not in macro_libraries]
    cell_view = conditions(cell_libraries[0])
    views = {}
    for path in macro_libraries:
        library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)", open_text(path), re.M)[1]
        views[library] = conditions(path)
    macro_names = [name for name in rows if classes[name] == "macro"]
    if not macro_names:
        return "The layout holds no macro, so no figure rests on a macro's view."
    parts = [sum(rows[name][index] for name in macro_names) for index in (1, 2, 3)]
    masters = collections.Counter(instances[name][0] for name in macro_names)
    nominal = (cell_view["nom_voltage"], cell_view["nom_temperature"])
    typical = [library for library, view in views.items() if (view["nom_voltage"], view["nom_temperature"]) != nominal]
    alike = collections.defaultdict(list)
    for library, view in sorted(views.items()):
        alike[(view["name"] or "its nominal conditions", view["nom_voltage"], view["nom_temperature"])].append(library)
    described = " ".join(f"The views of {listed(libraries_alike)} are characterised "
                         f"at {name} ({voltage:g} V, {temperature:g} C)."
                         for (name, voltage, temperature), libraries_alike in alike.items())
    text = (f"The layout holds {len(macro_names)} macros ("
            + listed([f"{count} {master}" for master, count in sorted(masters.items())]) + "), which the power check "
            f"reads with their Liberty views. {described} The cells are read at {corner}, "
            f"{cell_view['nom_voltage']:g} V and {cell_view['nom_temperature']:g} C. ")
    if typical:
        text += (f"No {corner} view of {listed(sorted(typical), 'or')} is read, so every figure in the macro rows "
                 "rests on the typical views: "
                 f"{mw(parts[0])} mW of internal power at the macros' pins, {mw(parts[2])} mW of leakage and "
                 f"{mw(parts[1])} mW of switching power on the nets that the macros drive, "
                 f"{mw(sum(parts))} mW or {share(sum(parts), total)} % of the total. "
                 "The capacitance of the macros' input pins also comes from these views, and counts in the switching "
                 "power of the cells that drive them. "
                 "The leakage figures by threshold voltage leave the macros in a row of their own for this reason.")
    else:
        text += "Their views are at the cells' conditions."
    fixed_total = sum(fixed.values())
    if fixed_total:
        text += (f" The fixed figures of power.macro_mw ({mw(fixed_total)} mW) are the configuration's own and rest on "
                 "no view.")
    notes = [note for note in check.get("notes", []) if "macro" in note or "Liberty" in note]
    if notes:
        text += " Sign-off's own note reads: " + " ".join(f"{note[0].upper()}{note[1:]}." for note in notes)
    return text


def listed(words, joint="and"):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} {joint} {words[-1]}"


def heading_text(folder, config, total, figures, workload, mode, corner, rows):
    title = f"Power at {corner} by unit and class (generated by scripts/power_table.py)"
    return (f".. Generated by scripts/power_table.py from {folder}. Do not edit.\n\n"
            f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
            f"The figures come from sign-off's power check in {folder}, under the configuration "
            f"{Path(config).stem}. "
            f"The routed layout draws {total * 1e3:.3f} mW at {corner} in mode {mode} on the workload {workload}, "
            f"which runs for {figures['workload_ns']:,.0f} ns on the final netlist. This is sign-off's power_mw "
            f"({figures['power_mw']:.3f} mW). The power check reads the layout's extracted parasitics and takes the "
            "activity of every pin from that run, so glitches are not counted. The tables by unit and by class each "
            f"add up to this total within rounding, over the {len(rows):,} instances of the layout.\n")


def main():
    options = parse_options()
    start = time.time()
    folder = Path(options.power)
    run = folder.parent
    activity_path = Path(options.activity or run / "activity" / "activity.tcl")
    netlist_path = Path(options.netlist or run / "layout" / "final.v")
    report_path = Path(options.report_json or run / "report.json")
    Path(options.output).unlink(missing_ok=True)
    try:
        return build(options, folder, activity_path, netlist_path, report_path, start)
    except InputError as error:
        print(f"power: FAIL {error}")
        return 1


def build(options, folder, activity_path, netlist_path, report_path, start):
    # Read sign-off's configuration and its power check
    print(f"power: reading {options.config} and the power check in {folder}")
    config = read_config(options.config)
    check, figures = read_report(report_path)
    total_item = next((item for item in check.get("items", []) if item.get("name") == "total"), None)
    described = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", (total_item or {}).get("text", ""))
    if not described:
        raise InputError(f"{report_path}: the power check does not name its run, mode and corner")
    workload, mode, corner = described.groups()
    if config.get("corner") and config["corner"] != corner:
        raise InputError(f"the power check ran at {corner}, and [power] asks for {config['corner']}")
    if check.get("status") != "pass":
        raise InputError(f"{report_path}: the power check did not pass ({check.get('status')})")
    rows = read_instances(folder / "instances.tsv")
    groups, clocks = read_groups(folder / "clocks.log")
    if lost := sorted(groups.keys() - rows.keys()):
        raise InputError(f"clocks.log groups {lost[0]}, which instances.tsv does not list")

    # Read the cells' Liberty at the power check's corner
    cells, libraries = {}, read_libraries(folder / "power.tcl")
    macro_libraries = []
    for library in libraries:
        macro = re.fullmatch(r"macro\d+\.lib", Path(library).name) is not None
        if not macro and not re.search(rf"asap7sc7p5t_\w+_{corner}_", Path(library).name):
            raise InputError(f"{library} is neither a {corner} library of the kit nor a macro's view")
        read_liberty(library, cells, macro)
        if macro:
            macro_libraries.append(library)
    print(f"power: {len(cells)} cells and macros in {len(libraries)} Liberty files")

    # Read the layout's netlist and the workload's activity
    instances, ports = read_netlist(netlist_path, cells)
    activity = read_activity(activity_path)
    print(f"power: {len(instances)} instances in {netlist_path}, activity of {len(activity)} pins in {activity_path}")
    # Class the fill, decap and tap cells, which the netlist leaves out because they have no signal pin
    physical = {}
    for name in sorted(rows.keys() - instances.keys()):
        cell = cells.get(rows[name][0])
        if cell and cell.pins:
            raise InputError(f"{name} of instances.tsv is a {cell.name}, which has signal pins, "
                             f"and is not in {netlist_path}")
        if not cell and rows[name][4] != 0:
            raise InputError(f"{name} of instances.tsv is a {rows[name][0]}, which no Liberty file holds, "
                             "and draws power")
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", rows[name][0])
        if not cell and not suffix:
            raise InputError(f"{name} of instances.tsv is a {rows[name][0]}, which is neither in the netlist "
                             "nor a cell of the kit")
        physical[name] = cell.flavour if cell else FLAVOURS[suffix[1]]
    if missing := sorted(instances.keys() - rows.keys()):
        raise InputError(f"{len(missing)} instances of {netlist_path} are not in instances.tsv, such as {missing[0]}")
    for name, (cell, *_) in rows.items():
        if name in instances and instances[name][0] != cell:
            raise InputError(f"instances.tsv gives {name} the cell {cell}, and the netlist {instances[name][0]}")
    drivers, sinks = collections.defaultdict(list), collections.defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        for pin, net in pins.items():
            (sinks if cells[cell_name].pins[pin] == "input" else drivers)[net].append((name, pin))

    # Class each instance
    roots = sorted(clocks)
    if lost := [root for root in roots if ports.get(root) != "input"]:
        raise InputError(f"the clock {lost[0]} starts at no input port of the netlist")
    trees = trace_clocks(instances, cells, sinks, roots)
    classes = {}
    for name, (cell_name, _) in instances.items():
        kind = cells[cell_name].kind
        if kind in ("macro", "physical", "register", "clock gate"):
            classes[name] = kind
        else:
            classes[name] = trees.cells.get(name, "combinational")
    classes |= dict.fromkeys(physical, "physical")
    if lost := sorted(name for name, kind in classes.items() if kind == "register" and name not in trees.registers):
        raise InputError(f"{len(lost)} registers are clocked by no clock port, such as {lost[0]}")
    for name in instances:
        cell = cells[instances[name][0]]
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell.name)
        if cell.kind != "macro" and (not suffix or FLAVOURS[suffix[1]] != cell.flavour):
            raise InputError(f"{name} is a {cell.name} from {cell.library}, whose threshold voltage does not "
                             "match its name")
    print(f"power: {len(trees.registers)} registers and {len(trees.gates)} clock gates on {len(roots)} clocks")

    # Check the rows against sign-off's figures
    fixed = {}
    for master, milliwatts in config.get("macro_mw", {}).items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise InputError(f"[power] macro_mw gives {master} {milliwatts!r}, which is not a power above zero")
        copies = [name for name in instances if instances[name][0] == master and classes[name] == "macro"]
        if not copies:
            raise InputError(f"[power] macro_mw names {master}, which is no macro of the layout")
        fixed |= dict.fromkeys(copies, milliwatts / 1e3)
    total = sum(row[4] for row in rows.values()) + sum(fixed.values())
    signoff = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0, "pad": 0.0}
    for name, row in rows.items():
        group = "macro" if classes[name] == "macro" else groups.get(name, "combinational")
        signoff[group] += row[4] + fixed.get(name, 0.0)
    checks = [("power_mw", total)] + [(f"{group}_power_mw", watts) for group, watts in signoff.items()]
    checks += [(f"{part}_power_mw", sum(row[index] for row in rows.values()))
               for index, part in ((1, "internal"), (2, "switching"), (3, "leakage"))]
    for key, watts in checks:
        if key in figures and abs(watts * 1e3 - figures[key]) > ROUNDING_MW + 1e-6 * abs(figures[key]):
            raise InputError(f"the instances add up to {watts * 1e3:.4f} mW for {key}, and sign-off's report gives "
                             f"{figures[key]:.4f} mW")
    print(f"power: the {len(rows)} instances add up to {total * 1e3:.3f} mW, "
          f"sign-off's power_mw is {figures['power_mw']:.3f} mW")

    # Place each instance in a unit
    units, rules = attribute_units(instances, cells, ports, drivers, sinks, classes, trees)
    units |= dict.fromkeys(physical, PHYSICAL)
    print(f"power: {rules['named']} instances named by their unit, {rules['outputs']} placed by the unit that they "
          f"drive, {rules['inputs']} by the unit that drives them, {rules['clock']} on the shared clock tree, "
          f"{rules['top']} at the top level, {rules['shared']} shared")

    # Measure the registers and clock gates
    frequencies = root_frequencies(roots, activity)
    rates = load_rates(instances, cells, activity, trees, frequencies)
    gate_rates, gate_registers, gate_power = {}, collections.Counter(), collections.defaultdict(float)
    for name in trees.gates:
        cell = cells[instances[name][0]]
        clock = pin_rate(activity, name, cell.clock_pin)[0]
        if cell.out_pin not in instances[name][1]:
            raise InputError(f"the clock gate {name} drives nothing")
        gated = pin_rate(activity, name, cell.out_pin)[0]
        gate_rates[name] = gated / clock if clock > 0 else None
        gate_power[name] += rows[name][4]
    for name, (_, gate) in trees.registers.items():
        if gate:
            gate_registers[gate] += 1
    for name, kind in trees.cells.items():
        if kind == "clock buffer":
            owner = trees.net.get(instances[name][1].get(next(iter(
                pin for pin, way in cells[instances[name][0]].pins.items() if way == "input")), ""), (None, None))[1]
            if owner:
                gate_power[owner] += rows[name][4]

    # Tabulate by unit
    sections = []
    unit_order = [title for title, _ in UNITS[:4]]
    macros = sorted({unit for unit in units.values() if unit.startswith("Macro ")})
    unit_order += [UNITS[4][0], UNITS[5][0]] + macros + [title for title, _ in UNITS[6:]]
    unit_order += [CLOCK_ROOTS, TOP_LEVEL, SHARED, PHYSICAL]
    sums = {unit: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for unit in unit_order}
    tops = collections.defaultdict(set)
    for name, unit in units.items():
        entry = sums[unit]
        entry[0] += 1
        for index in range(1, 4):
            entry[index] += rows[name][index]
        entry[4] += fixed.get(name, 0.0)
        entry[5] += rows[name][4] + fixed.get(name, 0.0)
        if unit_of_top(top_instance(name) or "") == unit:
            tops[unit].add(top_instance(name))
    table_rows = []
    for unit in unit_order:
        entry = sums[unit]
        if unit in (SHARED,) and entry[0] == 0:
            continue
        title = unit if not tops[unit] else f"{unit} ({members(tops[unit])})"
        table_rows.append([title, f"{entry[0]:,}", *(mw(value) for value in entry[1:]), share(entry[5], total)])
    unit_total = sum(entry[5] for entry in sums.values())
    columns = [mw(sum(entry[index] for entry in sums.values())) for index in range(1, 5)]
    table_rows.append(["Total", f"{len(rows):,}", *columns, mw(unit_total), "100.0"])
    if abs(unit_total - total) * 1e3 > ROUNDING_MW:
        raise InputError(f"the units add up to {unit_total * 1e3:.4f} mW, not {total * 1e3:.4f} mW")
    placed = rules["outputs"] + rules["inputs"]
    sections.append(section("By unit") + "\n" + (
        "A cell belongs to the unit whose instance its name lies in. Synthesis and the layout flow leave "
        f"{placed + rules['clock'] + rules['top'] + rules['shared']:,} cells without such a name. "
        f"Of these, {rules['outputs']:,} count with the one unit that their outputs reach and {rules['inputs']:,} "
        "with the one unit that drives them, so the clock buffers behind a unit's clock gates count with that unit. "
        f"The {rules['clock']:,} clock buffers that feed several units have a row of their own, as do the "
        f"{rules['top']:,} cells that only ports drive or reach"
        + (f" and the {rules['shared']:,} that several units both drive and reach" if rules["shared"] else "") + ". "
        "Each macro has a row of its own, and its fixed figure from power.macro_mw is in the Fixed column.\n\n")
        + table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Fixed (mW)", "Total (mW)",
                 "Share (%)"], table_rows, right=range(1, 8)) + "\n")

    # Tabulate by class
    class_sums = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    for name, kind in classes.items():
        entry = class_sums[kind]
        entry[0] += 1
        for index in range(1, 5):
            entry[index] += rows[name][index]
    table_rows = [[CLASS_TITLES[kind], f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                   share(entry[4], total)] for kind, entry in class_sums.items()]
    fixed_total = sum(fixed.values())
    table_rows.append(["Macros, fixed figure (power.macro_mw)", f"{len(fixed):,}", "", "", "", mw(fixed_total),
                       share(fixed_total, total)])
    class_total = sum(entry[4] for entry in class_sums.values()) + fixed_total
    table_rows.append(["Total", f"{len(rows):,}", mw(sum(row[1] for row in rows.values())),
                       mw(sum(row[2] for row in rows.values())), mw(sum(row[3] for row in rows.values())),
                       mw(class_total), "100.0"])
    if abs(class_total - total) * 1e3 > ROUNDING_MW:
        raise InputError(f"the classes add up to {class_total * 1e3:.4f} mW, not {total * 1e3:.4f} mW")
    unloaded = [name for name, kind in trees.cells.items() if groups.get(name) != "clock"]
    overlooked = [name for name, group in groups.items() if group == "clock" and name not in trees.cells]
    if overlooked:
        raise InputError(f"sign-off counts {overlooked[0]} in the clock tree, which no clock port reaches here")
    if unloaded:
        compared = (f"Sign-off's clock figure ({figures['clock_power_mw']:.3f} mW) leaves out {len(unloaded):,} of "
                    f"these cells ({mw(sum(rows[name][4] for name in unloaded))} mW), which drive no clocked pin and "
                    f"count in its combinational figure ({figures['combinational_power_mw']:.3f} mW). ")
    else:
        compared = (f"This is the clock tree of sign-off's clock figure ({figures['clock_power_mw']:.3f} mW), and its "
                    f"combinational figure ({figures['combinational_power_mw']:.3f} mW) holds the combinational logic "
                    "and the fill, decap and tap cells. ")
    if fixed:
        each = [f"{value:g} mW to each {master}" for master, value in sorted(config["macro_mw"].items())]
        fixed_text = ("The configuration's power.macro_mw adds a fixed figure to each macro apart from what its "
                      f"Liberty view charges: {', '.join(each[:-1])} and {each[-1]}." if len(each) > 1 else
                      f"The configuration's power.macro_mw adds {each[0]}, apart from what its Liberty view charges.")
    else:
        fixed_text = ("The configuration gives no power.macro_mw, so no fixed figure is added to any macro: "
                      "each macro draws only what its Liberty view charges.")
    sections.append(section("By class") + "\n" + (
        "A net's switching power is charged to the cell that drives it, so the clock tree's rows hold the power of "
        "the clock nets and of the registers' clock pins as loads, and a register's internal power includes that of "
        "its clock pin. The clock tree is every buffer, inverter and clock gate that a clock port reaches. "
        + (f"A clock also reaches {len(trees.data_pins):,} data pins, such as {code(trees.data_pins[0])}, whose cells "
           "count as combinational logic. " if trees.data_pins else "")
        + f"{compared}Sign-off's sequential figure is {figures['sequential_power_mw']:.3f} mW and its macro figure "
        f"{figures['macro_power_mw']:.3f} mW, the fixed figures included. {fixed_text}\n\n")
        + table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                table_rows, right=range(1, 7)) + "\n")

    # Sum the leakage by threshold voltage
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name in rows:
        flavour = physical[name] if name in physical else cells[instances[name][0]].flavour
        key = "Macros (typical view)" if flavour == "macro" else PHYSICAL if name in physical else flavour
        leakage[key][0] += 1
        leakage[key][1] += rows[name][3]
    all_leakage = sum(entry[1] for entry in leakage.values())
    order = ["LVT", "RVT", "SLVT", "SRAM", "Macros (typical view)", PHYSICAL]
    table_rows = [[key, f"{leakage[key][0]:,}", mw(leakage[key][1]), share(leakage[key][1], all_leakage)]
                  for key in order if key in leakage]
    table_rows.append(["Total", f"{len(rows):,}", mw(all_leakage), "100.0"])
    sections.append(section("Leakage by threshold voltage") + "\n" + (
        "The threshold voltage is that of the library that each cell comes from, which its name ends in "
        "(_L, _R or _SL). The fill, decap and tap cells are in no Liberty file that the power check reads, and draw "
        "nothing.\n\n")
        + table(["Threshold voltage", "Cells", "Leakage (mW)", "Share (%)"], table_rows, right=range(1, 4)) + "\n")

    # Band the registers by load rate
    binned = {title: [0, 0, 0, 0, 0.0, 0.0, collections.Counter()] for title, _ in BANDS}
    for name, (rate, source) in rates.items():
        title = BANDS[-1][0] if rate <= 0 else next(title for title, low in BANDS if rate >= low)
        entry = binned[title]
        entry[0] += 1
        entry[{"gated": 1, "no enable": 2, "changes": 3}[source]] += 1
        entry[4] += rows[name][1]
        entry[5] += rows[name][4]
        entry[6][re.sub(r"\[\d+\]", "[*]", re.sub(r"(u_\w+?)\d+\.", r"\1*.", word_of(name), count=1))] += 1
    table_rows = []
    for title, entry in binned.items():
        largest = ", ".join(f"{code(group)} ({count:,})" for group, count in entry[6].most_common(GROUPS_SHOWN))
        table_rows.append([title, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[2]:,}", f"{entry[3]:,}", mw(entry[4]),
                           mw(entry[5]), largest or "-"])
    table_rows.append(["Total", f"{len(rates):,}", *(f"{sum(entry[index] for entry in binned.values()):,}"
                                                      for index in range(1, 4)),
                       *(mw(sum(entry[index] for entry in binned.values())) for index in (4, 5)), ""])
    slot_gate = "u_slot.u_x_gate.u_icg"
    slot = ""
    if gate_rates.get(slot_gate):
        slot = (f"Over the workload, slots start at {gate_rates[slot_gate]:.3f} per core cycle (the enable rate of "
                f"{code(slot_gate)}), and each slot takes one sample of every carrier. ")
    clocks_text = listed([f"{root} at {1e-6 * frequencies[root]:.2f} MHz" for root in roots])
    sections.append(section("Registers by load rate") + "\n" + (
        "A register's load rate is the share of its clock's cycles in which it takes a new value, over the whole "
        f"workload, with {clocks_text}. Sign-off keeps the activity of every pin, and the rate is measured from it "
        "in one of three ways. A register that a clock gate drives loads when its clock pin pulses, so its rate is "
        "its clock pin's pulses over its clock's. A register on an ungated clock to which synthesis gave no enable "
        "(its name ends in ``$_DFF_`` or ``$_SDFF_``, without an E) loads every cycle. For the others, the rate is "
        "the largest number of changes of any bit of the register word at its outputs, per cycle. This is a lower "
        f"bound, because a load that repeats the old value is not seen. {slot}"
        f"The bands are at {BANDS[0][1]:g} and {BANDS[1][1]:g} loads per cycle. "
        "The largest groups of each band are named, with an asterisk for the numbers of units, entries and bits.\n\n")
        + table(["Load rate", "Registers", "Behind a clock gate", "Ungated, no enable", "Ungated, from output changes",
                 "Internal (mW)", "Total (mW)", "Largest groups"], table_rows, right=range(1, 7)) + "\n")

    # List the busiest clock gates
    busiest = sorted(trees.gates, key=lambda name: (-(gate_rates[name] if gate_rates[name] is not None else -1), name))
    table_rows = [[code(name), trees.gates[name][0], f"{gate_registers[name]:,}", rate_text(gate_rates[name]),
                   f"{1e6 * gate_power[name]:.1f}"] for name in busiest[:BUSIEST]]
    rest = busiest[BUSIEST:]
    known = [gate_rates[name] for name in rest if gate_rates[name] is not None]
    closed = sum(1 for rate in known if rate == 0)
    gated_registers = sum(gate_registers.values())
    rest_text = ""
    if rest:
        rest_text = (f" The other {len(rest)} gates drive {sum(gate_registers[name] for name in rest):,} registers"
                     + (f" and pass from {rate_text(min(known))} to {rate_text(max(known))} of their clock's pulses"
                        if known else "") + "."
                     + (f" {closed} of them never open in the workload." if closed else "")
                     + (f" The clocks of {len(rest) - len(known)} stand still." if len(known) < len(rest) else ""))
    sections.append(section("Clock gates") + "\n" + (
        f"The layout holds {len(trees.gates)} clock gates, which drive {gated_registers:,} of the {len(rates):,} "
        "registers. "
        "A gate's enable rate is the share of its clock's pulses that it passes, from the activity of its clock "
        "input and gated output. The power is that of the gate and of the clock buffers behind it. The busiest "
        f"{min(BUSIEST, len(busiest))} gates are listed.{rest_text}\n\n")
        + table(["Clock gate", "Clock", "Registers", "Enable rate", "Power (uW)"], table_rows, right=(2, 3, 4)) + "\n")

    # Name the figures that rest on the macros' typical views
    views = typical_views(macro_libraries, libraries, rows, classes, instances, total, check, fixed, corner)
    sections.append(section("Macros' typical views") + "\n" + views + "\n")

    heading = heading_text(folder, options.config, total, figures, workload, mode, corner, rows)
    write_report(options.output, heading, sections)
    print(f"power: PASS, table in {options.output}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
