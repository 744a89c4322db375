#!/usr/bin/env python3
# Worst timing endpoints

import argparse
import copy
import json
import math
import os
import re
import sys
import time
from pathlib import Path

import layout_check
from sdc_readback import worst_by_group

SIDES = {"slow": ("max", "setup"), "fast": ("min", "hold")}
MULTIPLIER = re.compile(r"(^|\.)(u_product|g_multiplier\[\d+\])\.")
SHOWN = 3


def parse_options():
    parser = argparse.ArgumentParser(description="Worst setup endpoints at SS and hold endpoints at FF")
    layout_check.add_input_options(parser, "paths")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc", help="scan shift constraints")
    parser.add_argument("--report", default="build/checks/worst_paths.rst")
    parser.add_argument("--count", type=int, default=10, help="endpoints listed in functional mode")
    parser.add_argument("--shift-count", type=int, default=5, help="endpoints listed in shift mode")
    parser.add_argument("--run", default="", help="the run that built the layout, named in the report")
    parser.add_argument("--signoff", help="sign-off's timing folder, with MODE/CORNER/CHECK.rpt, whose worst slack "
                                          "each table must equal")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest difference from sign-off's worst slack, in ps; its reports give 0.1 ps")
    parser.add_argument("--reuse", action="store_true",
                        help="read the sessions' paths already in --work instead of timing again")
    return parser.parse_args()


def classify(path):
    """What bounds the path, by its ends and clocks."""
    if "port" in (path["start_kind"], path["end_kind"]):
        return "port"
    if path["type"] == "path_delay" or path["launch"] != path["capture"]:
        return "crossing"
    if "macro" in (path["start_kind"], path["end_kind"]):
        return "macro"
    if path["endpoint"].endswith("/SI"):
        return "other"
    if MULTIPLIER.search(path["startpoint"]) or MULTIPLIER.search(path["endpoint"]):
        return "multiplier"
    return "other"


def read_path(entry):
    """One path from its session entry, in ps and um."""
    check = json.loads(entry["report"])["checks"][0]
    points = check["source_path"]
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    cells = {point["instance"] for point in points[1:-1] if point["instance"]} - {points[0]["instance"]}
    distance = (abs(points[-1]["x"] - points[0]["x"]) + abs(points[-1]["y"] - points[0]["y"])) * 1e6
    path = {
        "slack": float(entry["slack"]),
        "role": entry["role"],
        "start_kind": entry["start_kind"],
        "end_kind": entry["end_kind"],
        "type": check["type"],
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "launch": check.get("source_clock", "-"),
        "capture": check.get("target_clock", "-"),
        "launch_latency": launch[-1]["arrival"] * 1e12 if launch else None,
        "capture_latency": capture[-1]["arrival"] * 1e12 if capture else None,
        "credit": abs(check.get("crpr", 0.0)) * 1e12,
        "cells": len(cells),
        "distance": distance,
        "reported_slack": check["slack"] * 1e12,
    }
    if not math.isfinite(path["slack"]):
        raise ValueError(f"slack {entry['slack']} of {path['endpoint']}")
    path["class"] = classify(path)
    return path


def read_paths(file):
    """The worst slack and every path of one session, worst first and one for each endpoint."""
    data = json.loads(Path(file).read_text())
    worst = float(data["worst"])
    paths = {}
    problems = []
    for entry in data["paths"]:
        try:
            path = read_path(entry)
        except (ValueError, KeyError, IndexError, TypeError) as error:
            problems.append(f"a path in {file} is not understood: {error}")
            continue
        # The full report rounds its slack to four digits
        if abs(path["reported_slack"] - path["slack"]) > max(0.1, 1e-3 * abs(path["slack"])):
            problems.append(f"the path to {path['endpoint']} reports {path['reported_slack']:.1f} ps, "
                            f"where the search found {path['slack']:.1f} ps")
        known = paths.get(path["endpoint"])
        if known is None or path["slack"] < known["slack"]:
            paths[path["endpoint"]] = path
    ordered = sorted(paths.values(), key=lambda path: path["slack"])
    if ordered and abs(ordered[0]["slack"] - worst) > 0.01:
        problems.append(f"the worst path found has {ordered[0]['slack']:.3f} ps, the worst slack is {worst:.3f} ps")
    return worst, ordered, problems


def latency(value):
    return "-" if value is None else f"{value:.1f}"


def table(paths):
    header = ["Endpoint", "Startpoint", "Clocks", "Slack", "Launch", "Capture", "Credit", "Cells", "Distance",
              "Class"]
    rows = []
    for path in paths:
        clocks = path["launch"] if path["launch"] == path["capture"] else f"{path['launch']} to {path['capture']}"
        rows.append([path["endpoint"], path["startpoint"], clocks, f"{path['slack']:.1f}",
                     latency(path["launch_latency"]), latency(path["capture_latency"]), f"{path['credit']:.1f}",
                     path["cells"], f"{path['distance']:.0f}", path["class"]])
    return layout_check.simple_table(header, rows)


def signoff_worst(options, mode, label, check):
    """Sign-off's worst slack of one mode, corner and check, in ps, from its report."""
    report = Path(options.signoff) / mode / label / f"{check}.rpt"
    worst, _ = worst_by_group(report, 1000.0)
    return min(worst.values()), report


def compare(worst, theirs, options):
    """A sentence on how the table's worst slack stands to sign-off's, and whether it is within tolerance."""
    apart = abs(worst - theirs)
    agreed = apart <= options.tolerance
    verdict = f"within {options.tolerance:g} ps of it" if agreed else f"{apart:.1f} ps apart"
    return f"Sign-off's report gives {theirs:.1f} ps, {verdict}.", agreed


def write_report(path, options, sections):
    source = f"from {options.run}, " if options.run else ""
    lines = [
        f".. Generated by scripts/worst_paths.py {source}for inclusion in a run record.",
        "",
        f"The worst endpoints below are {source}timed on the layout {options.layout} of "
        f"{layout_check.file_date(options.layout)} with the parasitics {options.spef}. Each mode and corner is "
        f"timed in a session of its own, functional mode with {options.sdc} and shift mode with "
        f"{options.shift_sdc}. Setup is timed at SS and hold at FF, and each endpoint is listed once with its "
        "worst path.",
        "",
        "The sessions time as sign-off does. The clock gates are read from copies of the kit's Liberty without "
        "the enable condition on CLK to GCLK, so that the registers behind them stay timed in shift mode. The "
        "parasitics are read before the constraints, so that each port budget counts from the register that "
        "sign-off picks as nearest the mean clock arrival, and again after them for the output loads.",
        "",
    ]
    if options.signoff:
        lines += [f"Each table's worst slack is compared with that of sign-off's report on the same layout, read from "
                  f"{options.signoff}, which gives slacks to 0.1 ps.", ""]
    lines += [
        "Slacks, latencies and the common-path credit are in ps. Launch and Capture are the clock arrivals at the "
        "two registers as the check takes them, and Credit is the common-path pessimism that the check gives "
        "back. Cells counts the cells between the two ends, and Distance is the Manhattan distance in um from "
        "the startpoint to the endpoint. The class is the first that fits of port (a port at either end), "
        "crossing (the clocks differ, or a maximum delay bounds the path), macro (a macro pin at either end), "
        "multiplier (a multiplier register at either end, unless the path ends on a scan input) and other.",
        "",
    ]
    for title, worst, paths, remark in sections:
        lines += [f"{title}, worst slack {worst:.1f} ps. {remark}".rstrip(), "", table(paths), ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    options = parse_options()
    start = time.time()
    Path(options.report).unlink(missing_ok=True)
    modes = [("func", options.sdc, options.count), ("shift", options.shift_sdc, options.shift_count)]

    # Time each mode at both corners, one session a corner, with the clock gates as sign-off reads them
    try:
        layout_check.require_inputs(options.layout, options.spef, options.sdc, options.netlist)
        layout_check.require_inputs(options.layout, options.spef, options.shift_sdc, options.netlist)
        os.environ["CHECK_ICG_LIBERTY"] = str((Path(options.work) / "liberty").resolve())
        for mode, sdc, count in modes:
            mode_options = copy.copy(options)
            mode_options.sdc = sdc
            mode_options.work = str(Path(options.work) / mode)
            if options.reuse:
                print(f"paths: reading the {mode} mode's paths from {mode_options.work}", flush=True)
                continue
            os.environ["CHECK_PATHS"] = str(count)
            print(f"paths: timing {mode} mode with {sdc}", flush=True)
            layout_check.run_sessions("paths", "worst_paths.tcl", list(SIDES), mode_options)
    except layout_check.CheckError as error:
        print(f"paths: ERROR {error}")
        return 2

    # Keep the worst endpoints of each session, and compare its worst slack with sign-off's
    sections = []
    problems = []
    differences = []
    for mode, _, count in modes:
        for corner, (_, check) in SIDES.items():
            label = layout_check.LABELS[corner]
            file = Path(options.work) / mode / f"paths_{corner}.json"
            try:
                worst, paths, found = read_paths(file)
            except (OSError, ValueError, KeyError, TypeError) as error:
                print(f"paths: ERROR cannot read {file}: {error}")
                return 2
            problems += found
            if not paths:
                problems.append(f"{mode} mode at {label} has no {check} path")
                continue
            remark = ""
            if options.signoff:
                try:
                    theirs, report = signoff_worst(options, mode, label, check)
                except (OSError, ValueError) as error:
                    print(f"paths: ERROR cannot read sign-off's {check} report of {mode} mode at {label}: {error}")
                    return 2
                remark, agreed = compare(worst, theirs, options)
                print(f"paths: {mode} {label} worst {check} slack {worst:.3f} ps here, {theirs:.1f} ps in {report}, "
                      f"{'agrees' if agreed else 'DIFFERS'}", flush=True)
                if not agreed:
                    differences.append(f"{mode} mode's worst {check} slack at {label} is {worst:.1f} ps here and "
                                       f"{theirs:.1f} ps at sign-off, over {options.tolerance} ps apart")
            sections.append((f"The {count} worst {check} endpoints in {mode} mode at {label}", worst, paths[:count],
                             remark))
            for path in paths[:SHOWN]:
                print(f"paths: {mode} {label} {check} {path['slack']:.1f} ps at {path['endpoint']} "
                      f"from {path['startpoint']}, {path['class']}")

    if problems:
        for line in problems:
            print(f"paths: ERROR {line}")
        return 2
    write_report(options.report, options, sections)
    print(f"paths: report in {options.report}, {time.time() - start:.0f} s")
    for line in differences:
        print(f"paths: FAIL {line}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
