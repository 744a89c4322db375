#!/usr/bin/env python3
# Gray pointer report

import argparse
import json
import math
import re
import sys
import time
from pathlib import Path

import layout_check

LANES = 4
WIDTH = 5
CLOCKS = {"write": ("lane_clk{lane}", "core_clk"), "read": ("core_clk", "lane_clk{lane}")}
SHOWN = 12
SOURCE_NAME = re.compile(r"^u_lane_rx(\d)\.(write|read)_gray\w*\[(\d+)\]")
ARRIVALS = ["launch_early", "launch_late", "capture_early", "capture_late",
            "data_early_rise", "data_early_fall", "data_late_rise", "data_late_fall"]


def parse_options():
    parser = argparse.ArgumentParser(description="Delay and bit spread of the lane receivers' Gray pointers")
    layout_check.add_input_options(parser, "gray")
    parser.add_argument("--report", default="build/checks/gray_report.rst")
    parser.add_argument("--max-delay", type=float, default=600.0, help="limit for every bit, in ps")
    parser.add_argument("--max-spread", type=float, default=150.0, help="limit for a pointer's spread, in ps")
    parser.add_argument("--run", default="", help="the run that built the layout, named in the report")
    return parser.parse_args()


def read_arrivals(entry):
    """The entry's pin arrivals in ps, or None where one is missing or not finite."""
    try:
        arrivals = {key: float(entry[key]) for key in ARRIVALS}
    except (KeyError, TypeError, ValueError):
        return None
    if not all(math.isfinite(value) and abs(value) < 1e6 for value in arrivals.values()):
        return None
    return arrivals


def read_bits(path):
    """Each pointer bit's latest delay and its path, from one corner's reports."""
    bits = {}
    problems = []
    for entry in json.loads(Path(path).read_text()):
        source, stage, edge = entry["source"], entry["stage"], entry["edge"]
        match = SOURCE_NAME.match(source)
        if not match:
            problems.append(f"{source} feeds {stage} but is named like no pointer bit")
            continue
        lane, pointer, bit = int(match[1]), match[2], int(match[3])
        try:
            check = json.loads(entry["report"])["checks"][0]
            launch = check["source_clock_path"][-1]
            delay = (check["source_path"][-1]["arrival"] - launch["arrival"]) * 1e12
        except (ValueError, KeyError, IndexError):
            problems.append(f"no timed {edge} path from {source} to {stage}")
            continue
        if launch["instance"] != source:
            problems.append(f"the {edge} path to {stage} is launched by {launch['instance']}, not {source}")
            continue
        if entry.get("fanin") != 1:
            problems.append(f"{stage} has {entry.get('fanin')} startpoints, so its arrivals are not the pointer bit's")
            continue
        arrivals = read_arrivals(entry)
        if arrivals is None:
            problems.append(f"no clock or data arrival at both ends of {source} to {stage}")
            continue

        record = bits.setdefault((lane, pointer, bit), {
            "source": source, "stage": stage, "delay": delay, "bounded": True,
            "clocks": (check["source_clock"], check["target_clock"]),
            "early": min(arrivals["data_early_rise"], arrivals["data_early_fall"]) - arrivals["capture_early"],
            "late": max(arrivals["data_late_rise"], arrivals["data_late_fall"]) - arrivals["capture_late"]})
        if (record["source"], record["stage"]) != (source, stage):
            problems.append(f"u_lane_rx{lane} {pointer} bit {bit} is found twice, "
                            f"{record['source']} to {record['stage']} and {source} to {stage}")
        record["delay"] = max(record["delay"], delay)
        record["bounded"] = record["bounded"] and check["type"] == "path_delay"
    return bits, problems


def judge(bits, options):
    """Delay rows, arrival rows and the violations of one corner."""
    delay_rows = []
    arrival_rows = []
    violations = []
    for lane in range(LANES):
        for pointer, (launch, capture) in CLOCKS.items():
            name = f"u_lane_rx{lane} {pointer}"
            clocks = (launch.format(lane=lane), capture.format(lane=lane))
            records = []
            delays = []
            for bit in range(WIDTH):
                record = bits.get((lane, pointer, bit))
                records.append(record)
                if record is None:
                    violations.append(f"{name} bit {bit} not found")
                    delays.append("missing")
                    continue
                delays.append(f"{record['delay']:.1f}")
                if record["delay"] > options.max_delay:
                    violations.append(f"{name} bit {bit} takes {record['delay']:.1f} ps, "
                                      f"over {options.max_delay:g} ps")
                if record["clocks"] != clocks:
                    violations.append(f"{name} bit {bit} crosses from {record['clocks'][0]} to "
                                      f"{record['clocks'][1]}, not from {clocks[0]} to {clocks[1]}")
                if not record["bounded"]:
                    violations.append(f"{name} bit {bit} has no maximum delay in the constraints")
            found = [record for record in records if record is not None]

            # Spread each analysis over the bits that were found
            spreads = {}
            for analysis in ("early", "late"):
                offsets = [record[analysis] for record in found]
                spreads[analysis] = max(offsets) - min(offsets) if offsets else None
                if spreads[analysis] is not None and spreads[analysis] > options.max_spread:
                    violations.append(f"{name} {analysis} arrivals spread over {spreads[analysis]:.1f} ps, "
                                      f"over {options.max_spread:g} ps")
                arrival_rows.append([name, analysis,
                                     *["missing" if record is None else f"{record[analysis]:.1f}"
                                       for record in records],
                                     "missing" if spreads[analysis] is None else f"{spreads[analysis]:.1f}"])

            failed = any(line.startswith(name + " ") for line in violations)
            worst = max((record["delay"] for record in found), default=None)
            spread = None if None in spreads.values() else max(spreads.values())
            delay_rows.append([name, clocks[0], clocks[1], *delays,
                               "missing" if worst is None else f"{worst:.1f}",
                               "missing" if spread is None else f"{spread:.1f}", "fail" if failed else "pass"])
    return delay_rows, arrival_rows, violations


def write_report(path, options, tables, violations):
    bits = [f"Bit {bit}" for bit in range(WIDTH)]
    delay_header = ["Pointer", "Launch", "Capture", *bits, "Delay", "Spread", "Result"]
    arrival_header = ["Pointer", "Arrivals", *bits, "Spread"]
    title = "Gray pointer report (generated by scripts/gray_report.py)"
    source = f"This report is from {options.run}. " if options.run else ""
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        f"{source}The layout is {options.layout} of {layout_check.file_date(options.layout)}, with the netlist "
        f"{options.netlist} of {layout_check.file_date(options.netlist)}, the parasitics {options.spef} "
        f"and the constraints {options.sdc}, whose derates apply. Each corner is timed in a session of its own.",
        "",
        "A bit's delay is its latest arrival, rising or falling, at the D pin of the first synchronizer stage "
        "less the launch clock's late arrival at the source flop, so the clock latency is left out as in the "
        "constraints' maximum delay. The delay of a pointer is that of its slowest bit.",
        "",
        "A bit's arrival is counted at its own first stage against that stage's capture edge. It is the arrival "
        "at the D pin, launch latency included, less the capture clock's arrival at the stage's clock pin. The "
        "late arrival takes late latencies and the latest data, and the early arrival early latencies and the "
        "earliest data, both with the derates of the constraints. The spread of a pointer is the largest less "
        "the smallest arrival of its five bits, so it holds the skew between the five source flops and between "
        "the five first stages. The spread in the delay table is the larger of the early and the late one.",
        "",
        f"A bit may take at most {options.max_delay:g} ps, and the arrivals of a pointer's five bits may spread "
        f"over at most {options.max_spread:g} ps, early and late.",
        "",
    ]
    for label, delay_rows, arrival_rows in tables:
        heading = f"{label}, delays in ps"
        lines += [heading, "-" * len(heading), "", layout_check.simple_table(delay_header, delay_rows), ""]
        heading = f"{label}, arrivals against the capture edge in ps"
        lines += [heading, "-" * len(heading), "", layout_check.simple_table(arrival_header, arrival_rows), ""]
    lines += ["Result", "------", ""]
    if violations:
        lines += [f"{len(violations)} violations:", ""] + [f"- {line}" for line in violations]
    else:
        lines.append(f"Every bit of the {2 * LANES} pointers is within its limits at "
                     f"{' and '.join(label for label, _, _ in tables)}.")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    options = parse_options()
    start = time.time()
    Path(options.report).unlink(missing_ok=True)

    # Time both corners
    try:
        layout_check.require_inputs(options.layout, options.spef, options.sdc, options.netlist)
        layout_check.run_sessions("gray", "gray_pointers.tcl", ["slow", "fast"], options)
    except layout_check.CheckError as error:
        print(f"gray: ERROR {error}")
        return 2

    # Judge each corner's bits
    tables = []
    violations = []
    for corner, label in layout_check.LABELS.items():
        try:
            bits, problems = read_bits(Path(options.work) / f"gray_{corner}.json")
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"gray: ERROR cannot read the {label} paths: {error}")
            return 2
        delay_rows, arrival_rows, found = judge(bits, options)
        tables.append((label, delay_rows, arrival_rows))
        violations += [f"{label}: {line}" for line in problems + found]
        if bits:
            worst = max(bits.items(), key=lambda item: item[1]["delay"])
            (lane, pointer, bit), record = worst
            print(f"gray: {label} {len(bits)} bits, the slowest u_lane_rx{lane} {pointer} bit {bit} "
                  f"at {record['delay']:.1f} ps")
            spreads = [float(row[-2]) for row in delay_rows if row[-2] != "missing"]
            if spreads:
                print(f"gray: {label} widest spread of arrivals {max(spreads):.1f} ps")
        print(f"gray: {label} {len(problems) + len(found)} violations")

    write_report(options.report, options, tables, violations)
    for line in violations[:SHOWN]:
        print(f"gray: FAIL {line}")
    if len(violations) > SHOWN:
        print(f"gray: and {len(violations) - SHOWN} more violations in the report")
    print(f"gray: {'FAIL' if violations else 'PASS'}, report in {options.report}, "
          f"{time.time() - start:.0f} s")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
