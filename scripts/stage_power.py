#!/usr/bin/env python3
# Stage power by class and unit

import argparse
import collections
import itertools
import json
import re
import sys
import time
from pathlib import Path

import power_table
from power_table import InputError
from stage_activity import log, parse_windows, read_design, read_text

# Classes of the logic, in the order of the tables; the macros are shown apart
LOGIC_CLASSES = ["clock gate", "clock buffer", "register", "combinational"]
CLASS_TITLES = {
    "clock gate": "Clock tree: clock gates",
    "clock buffer": "Clock tree: buffers and inverters",
    "register": "Registers",
    "combinational": "Combinational logic",
}
MACRO_ROW = "Macros, as their Liberty charges"
FIXED_ROW = "Macros, fixed figure (power.macro_mw)"
WINDOW_TEXT = {
    "start": "time zero, where the bench asserts every reset and starts the clocks",
    "reset": "the release of core_rst_n",
    "traffic": "the first s_axis_c*_tvalid that the bench asserts",
    "end": "the bench's $finish",
}

# The switching energy of a window must match that of the two windows that split it within this share.
# Internal power and leakage need not add up, because they weigh the states of a cell's pins together.
SPLIT_TOLERANCE = 1e-4
# The instances must add up to the summary of the power report within this share.
SUM_TOLERANCE = 1e-4


def plain(name):
    """A name as the netlist writes it, without the escapes of the power session's reports."""
    return re.sub(r"\\(.)", r"\1", name)


def parse_instances(path, window):
    """{instance: (internal, switching, leakage, total)} in watts from report_power -instances."""
    rows = {}
    header = [r"Internal\s+Switching\s+Leakage\s+Total", r"Power\s+Power\s+Power\s+Power \(Watts\)", r"-+"]
    lines = read_text(path).splitlines()
    at = 0
    for pattern in header:
        while at < len(lines) and not lines[at].strip():
            at += 1
        if at >= len(lines) or not re.fullmatch(pattern, lines[at].strip()):
            raise InputError(f"{path} line {at + 1}: the header of the instance report is not understood")
        at += 1
    row = re.compile(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*")
    for number, line in enumerate(lines[at:], at + 1):
        if not line.strip():
            continue
        match = row.fullmatch(line)
        where = f"{path} line {number}"
        if not match:
            raise InputError(f"{where}: cannot parse '{line[:80]}'")
        values = [power_table.number(field, where) for field in match.groups()[:4]]
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-5 * abs(values[3]):
            raise InputError(f"{where}: the total is not internal plus switching plus leakage")
        name = plain(match[5])
        if name in rows:
            raise InputError(f"{where}: {name} is listed twice")
        rows[name] = values
    if not rows:
        raise InputError(f"{path} lists no instance for the window {window}")
    return rows


def parse_summary(path):
    """The Total row of report_power, as (internal, switching, leakage, total) in watts."""
    groups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"-+", text) or text.startswith(("Group", "Power (Watts)")):
            continue
        if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
            continue
        if match := re.fullmatch(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%", text):
            groups[match[1]] = [power_table.number(field, f"{path} line {number}") for field in match.groups()[1:]]
        elif re.fullmatch(r"(\S+%\s*)+", text):
            continue
        else:
            raise InputError(f"{path} line {number}: cannot parse '{line[:80]}'")
    if "Total" not in groups:
        raise InputError(f"{path} has no Total row")
    return groups


def parse_annotation(path):
    """The counts of annotated pins by source, and the pins left without activity."""
    counts, pins, listing = {}, [], False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if listing and " " not in text:
            pins.append(plain(text))
        elif match := re.fullmatch(r"(\w+)\s+(\d+)", text):
            counts[match[1]] = int(match[2])
        elif text == "Unannotated pins:":
            listing = True
        else:
            raise InputError(f"{path} line {number}: cannot parse '{line[:80]}'")
    if "unannotated" not in counts:
        raise InputError(f"{path} gives no count of unannotated pins")
    if counts["unannotated"] != len(pins):
        raise InputError(f"{path} counts {counts['unannotated']} unannotated pins and lists {len(pins)}")
    return counts, pins


def parse_session(path):
    """The clocks that the power session found, as {name: (source port, period in ps)}, and its end."""
    clocks, finished = {}, False
    for line in read_text(path).splitlines():
        if match := re.fullmatch(r"power: clock (\w+) (\S+) ([\d.]+)", line.strip()):
            clocks[match[1]] = (match[2], float(match[3]))
        elif line.strip() == "power: session done":
            finished = True
    if not finished:
        raise InputError(f"{path} does not end as a finished session")
    if not clocks:
        raise InputError(f"{path} names no clock")
    return clocks


def report(options):
    started = time.monotonic()
    power_dir = Path(options.power)
    windows = json.loads(read_text(options.windows))
    wanted = [name for name, _, _ in parse_windows(options.window)]
    for name in wanted:
        if name not in windows:
            raise InputError(f"missing window: {options.windows} has no window {name}")
    clocks = parse_session(power_dir / "session.log")

    # Read the design and class each instance
    cells, instances, ports, physical = read_design(options.netlist, options.libs, power_dir)
    roots = sorted({source for source, _ in clocks.values()})
    if lost := [root for root in roots if ports.get(root) != "input"]:
        raise InputError(f"the clock {lost[0]} starts at no input port of the netlist")
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        for pin, net in pins.items():
            (sinks if cells[cell_name].pins[pin] == "input" else drivers)[net].append((name, pin))
    trees = power_table.trace_clocks(instances, cells, sinks, roots)
    classes = {}
    for name, (cell_name, _) in instances.items():
        kind = cells[cell_name].kind
        classes[name] = kind if kind in ("macro", "register", "clock gate") else trees.cells.get(name, "combinational")
    if lost := sorted(name for name, kind in classes.items() if kind == "register" and name not in trees.registers):
        raise InputError(f"{len(lost)} registers are clocked by no clock port, such as {lost[0]}")
    units, rules = power_table.attribute_units(instances, cells, ports, drivers, sinks, classes, trees)
    log(f"{len(trees.registers)} registers and {len(trees.gates)} clock gates on {', '.join(roots)}; "
        f"{rules['named']} cells named by their unit, {rules['outputs'] + rules['inputs']} placed by their "
        f"neighbours, {rules['clock']} on the shared clock tree")

    # Pins that carry a clock must have an activity, as must every other connected pin
    clock_pins = {f"{name}/{pin}" for net in trees.net for name, pin in sinks.get(net, [])}
    connected = {f"{name}/{pin}" for name, (_, pins) in instances.items() for pin in pins}
    config = power_table.read_config(options.config)
    fixed = {}
    for master, milliwatts in config.get("macro_mw", {}).items():
        fixed |= {name: milliwatts / 1e3 for name, (cell_name, _) in instances.items() if cell_name == master}

    results = {}
    for name in wanted:
        counts, unannotated = parse_annotation(power_dir / f"{name}.annotation.rpt")
        missing = [pin for pin in unannotated if pin in connected]
        if clocked := [pin for pin in missing if pin in clock_pins]:
            raise InputError(f"window {name}: {len(clocked)} clock pins have no activity, such as {clocked[0]}")
        if missing:
            raise InputError(f"window {name}: {len(missing)} connected pins have no activity, such as {missing[0]}")
        if counts.get("saif", 0) != windows[name]["pins"]:
            raise InputError(f"window {name}: the session annotated {counts.get('saif', 0)} pins of the "
                             f"{windows[name]['pins']} in the activity file")
        rows = parse_instances(power_dir / f"{name}.instances.rpt", name)
        summary = parse_summary(power_dir / f"{name}.power.rpt")
        if lost := sorted(set(instances) - set(rows)):
            raise InputError(f"window {name}: the instance report misses {len(lost)} cells, such as {lost[0]}")
        if extra := sorted(set(rows) - set(instances) - set(physical)):
            raise InputError(f"window {name}: the instance report lists {extra[0]}, which the netlist lacks")
        total = sum(row[3] for row in rows.values())
        if abs(total - summary["Total"][3]) > SUM_TOLERANCE * summary["Total"][3]:
            raise InputError(f"window {name}: the instances add up to {total * 1e3:.4f} mW, and the report's total "
                             f"is {summary['Total'][3] * 1e3:.4f} mW")

        # Sum by class and unit
        by_class = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in LOGIC_CLASSES + ["macro"]}
        by_unit = collections.defaultdict(lambda: [0, 0.0])
        for instance, row in rows.items():
            if instance in physical:
                if row[3] != 0:
                    raise InputError(f"window {name}: the fill, decap or tap cell {instance} draws power")
                continue
            entry = by_class[classes[instance]]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += row[index]
            if classes[instance] != "macro":
                by_unit[units[instance]][0] += 1
                by_unit[units[instance]][1] += row[3]
        results[name] = {"classes": by_class, "units": dict(by_unit), "summary": summary["Total"],
                         "annotated": counts.get("saif", 0)}
        logic = sum(by_class[kind][4] for kind in LOGIC_CLASSES)
        log(f"window {name}: logic {logic * 1e3:.3f} mW, macros {by_class['macro'][4] * 1e3:.3f} mW "
            f"and {sum(fixed.values()) * 1e3:.3f} mW fixed, {counts.get('saif', 0)} pins annotated")

    # Check that a window split in two holds the switching energy of its parts
    energies = {}
    for name in wanted:
        length = (windows[name]["to_ps"] - windows[name]["from_ps"]) * 1e-12
        energies[name] = sum(results[name]["classes"][kind][2] for kind in LOGIC_CLASSES) * length
    splits = []
    for whole, first, second in itertools.permutations(wanted, 3):
        bounds = windows[whole]["from"], windows[first]["to"], windows[whole]["to"]
        if (windows[first]["from"], windows[second]["from"], windows[second]["to"]) != bounds:
            continue
        parts = energies[first] + energies[second]
        if abs(parts - energies[whole]) > SPLIT_TOLERANCE * energies[whole]:
            raise InputError(f"the windows {first} and {second} hold {parts * 1e9:.4f} nJ of logic switching "
                             f"energy, and {whole} {energies[whole] * 1e9:.4f} nJ")
        splits.append((whole, first, second, parts / energies[whole] - 1))
    write_outputs(options, windows, wanted, results, fixed, clocks, rules, physical, splits)
    log(f"PASS, report in {options.output}, {time.monotonic() - started:.0f} s")


def write_outputs(options, windows, wanted, results, fixed, clocks, rules, physical, splits):
    mw = power_table.mw
    fixed_total = sum(fixed.values())

    # Describe the windows
    window_rows = []
    for name in wanted:
        window = windows[name]
        window_rows.append([name, f"{window['from_ps'] / 1000:,.3f}", f"{window['to_ps'] / 1000:,.3f}",
                            f"{(window['to_ps'] - window['from_ps']) / 1000:,.3f}",
                            f"{window['clock_hz'].get('core_clk', 0) / 1e6:.2f}"])
    times = {}
    for name in wanted:
        times[windows[name]["from"]] = windows[name]["from_ps"]
        times[windows[name]["to"]] = windows[name]["to_ps"]
    bounds = sorted(times, key=times.get)
    marks_text = " ".join(f"The mark {mark} is {WINDOW_TEXT[mark]}." if mark in WINDOW_TEXT else
                          f"The mark {mark} is {int(mark):,} ns into the run." for mark in bounds)

    sections = [power_table.section("Windows") + "\n" + (
        "Each window is bounded by two marks of the workload run. The harness of the bench watches its signals and "
        f"writes every net's toggles and time high at each mark. {marks_text} The activity of a window is the "
        "difference of the counts at its two marks, so a toggle at a mark counts in the window that ends there. "
        "The core clock's frequency over each window is measured from the toggles of the core_clk port.\n\n")
        + power_table.table(["Window", "From (ns)", "To (ns)", "Length (ns)", "core_clk (MHz)"], window_rows,
                            right=range(1, 5)) + "\n"]

    # Tabulate each window by class
    for name in wanted:
        by_class = results[name]["classes"]
        rows = []
        logic = [0, 0.0, 0.0, 0.0, 0.0]
        for kind in LOGIC_CLASSES:
            entry = by_class[kind]
            logic = [a + b for a, b in zip(logic, entry)]
            rows.append([CLASS_TITLES[kind], f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]),
                         mw(entry[4]), power_table.share(entry[4], logic_total(by_class))])
        rows.append(["Logic", f"{logic[0]:,}", mw(logic[1]), mw(logic[2]), mw(logic[3]), mw(logic[4]), "100.0"])
        macro = by_class["macro"]
        rows.append([MACRO_ROW, f"{macro[0]:,}", mw(macro[1]), mw(macro[2]), mw(macro[3]), mw(macro[4]), ""])
        rows.append([FIXED_ROW, f"{len(fixed):,}", "", "", "", mw(fixed_total), ""])
        rows.append(["Block", f"{logic[0] + macro[0]:,}", mw(logic[1] + macro[1]), mw(logic[2] + macro[2]),
                     mw(logic[3] + macro[3]), mw(logic[4] + macro[4] + fixed_total), ""])
        window = windows[name]
        sections.append(power_table.section(f"By class, window {name}") + "\n" + (
            f"The window runs from {window['from']} to {window['to']} "
            f"({(window['to_ps'] - window['from_ps']) / 1000:,.3f} ns). The share is that of the logic.\n\n")
            + power_table.table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                                 "Share (%)"], rows, right=range(1, 7)) + "\n")

    # Tabulate the logic by unit
    order = [title for title, _ in power_table.UNITS] + [power_table.CLOCK_ROOTS, power_table.TOP_LEVEL,
                                                         power_table.SHARED]
    rows = []
    for unit in order:
        cells = results[wanted[0]]["units"].get(unit, [0, 0.0])[0]
        if not cells:
            continue
        rows.append([unit, f"{cells:,}"] + [mw(results[name]["units"].get(unit, [0, 0.0])[1]) for name in wanted])
    rows.append(["Logic", f"{sum(entry[0] for entry in results[wanted[0]]['units'].values()):,}"]
                + [mw(sum(entry[1] for entry in results[name]["units"].values())) for name in wanted])
    placed = rules["outputs"] + rules["inputs"]
    sections.append(power_table.section("Logic by unit") + "\n" + (
        "A cell belongs to the unit whose instance its name lies in. A cell without such a name counts with the one "
        f"unit that its outputs reach, or else the one unit that drives it ({placed:,} cells). The clock buffers "
        "that feed several units, the cells that only ports drive or reach, and the cells that several units share "
        "have rows of their own. The macros are left out. Each column is one window's total in mW.\n\n")
        + power_table.table(["Unit", "Cells"] + [f"{name} (mW)" for name in wanted], rows,
                            right=range(1, 2 + len(wanted))) + "\n")

    # Name the checks that the figures passed
    split_text = " ".join(f"The logic's switching energy in {first} and {second} adds up to that of {whole} to a "
                          f"share of {abs(error):.1e}." for whole, first, second, error in splits)
    clock_text = power_table.listed([f"{name} from {source}" for name, (source, _) in sorted(clocks.items())])
    sections.append(power_table.section("Checks") + "\n" + (
        f"The bench passed its workload run on the stage's netlist. Every connected pin of the netlist has an "
        f"activity in every window, and the clocks are {clock_text}. In each window the instances add up to the "
        f"power report's total. {split_text}\n"))

    # Write the report and its figures
    title = f"Power of the {options.stage} stage at SS by class and unit"
    heading = (f".. Generated by scripts/stage_power.py from {options.power}. Do not edit.\n\n"
               f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n"
               + (f"This report is from the layout of {options.run}.\n\n" if options.run else "")
               + f"The figures are those of the layout in {options.def_file} at SS (0.63 V, 100 C), with "
               f"{options.parasitics}, in mode func with propagated clocks and core_clk at the period of the "
               f"configuration {Path(options.config).stem}. The activity comes from the bench's "
               f"test={windows[wanted[0]]['test']} run on the stage's own netlist, without cell delays, "
               "so glitches are not counted. The logic is every cell but the macros, whose power is shown apart: "
               "first as their Liberty views charge it, then the fixed figure that sign-off's power.macro_mw adds "
               f"({mw(fixed_total)} mW). The {len(physical):,} fill, decap and tap cells draw nothing.\n")
    power_table.write_report(options.output, heading, sections)
    figures = {"stage": options.stage, "config": Path(options.config).stem, "def": options.def_file,
               "parasitics": options.parasitics, "macro_fixed_mw": fixed_total * 1e3, "windows": {}}
    for name in wanted:
        by_class = results[name]["classes"]
        figures["windows"][name] = {
            "from": windows[name]["from"], "to": windows[name]["to"],
            "from_ns": windows[name]["from_ps"] / 1000, "to_ns": windows[name]["to_ps"] / 1000,
            "logic_mw": logic_total(by_class) * 1e3,
            "classes": {kind: {"cells": entry[0], "internal_mw": entry[1] * 1e3, "switching_mw": entry[2] * 1e3,
                               "leakage_mw": entry[3] * 1e3, "total_mw": entry[4] * 1e3}
                        for kind, entry in by_class.items()},
            "units": {unit: {"cells": entry[0], "total_mw": entry[1] * 1e3}
                      for unit, entry in results[name]["units"].items()},
        }
    Path(options.json).write_text(json.dumps(figures, indent=1) + "\n")


def logic_total(by_class):
    return sum(by_class[kind][4] for kind in LOGIC_CLASSES)


def parse_options():
    parser = argparse.ArgumentParser(description="Power of a layout stage at SS by class and unit, from the power "
                                                 "session's reports of each window")
    parser.add_argument("--power", required=True, help="the power session's folder")
    parser.add_argument("--windows", required=True, help="windows.json of the activity step")
    parser.add_argument("--window", nargs="+", required=True, help="NAME=FROM:TO, as the activity step took them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--config", default="signoff/keflavik_dpd.toml", help="sign-off configuration, for [power]")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--parasitics", required=True, help="how the wires were modelled, for the report")
    parser.add_argument("--run", default="", help="the run that built the layout, named in the report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", required=True)
    return parser.parse_args()


def main():
    options = parse_options()
    try:
        report(options)
    except InputError as error:
        print(f"power: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
