#!/usr/bin/env python3
# Failing endpoints by class and unit

import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

import layout_check

SIDES = {"slow": "setup", "fast": "hold"}
MULTIPLIER = re.compile(r"(^|\.)(u_product|u_rotation|u_power_square|u_scale_mul|u_ii|u_qq|u_iq|g_multiplier\[\d+\])\.")
RESET = re.compile(r"(^|/)(core_rst_n|cfg_rst_n|lane_rst_n\d)$|reset_sync|u_reset")
CLASSES = ["multiplier", "port", "macro", "crossing", "reset", "other"]


def parse_options():
    parser = argparse.ArgumentParser(description="Count a routed layout's failing endpoints by class and unit")
    layout_check.add_input_options(parser, "failing")
    parser.add_argument("--mode", default="func", help="mode name for the report")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--title", default="", help="what was timed, for the report's first line")
    parser.add_argument("--icg-liberty", default="",
                        help="folder for copies of the clock gates' Liberty without the enable condition, as sign-off "
                             "reads them, for scan shift")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' files from an earlier run")
    return parser.parse_args()


def classify(row):
    """The first class that fits: reset, crossing, port, macro, multiplier, other."""
    if RESET.search(row["start"]):
        return "reset"
    if row["role"].startswith("max_delay") or row["launch"] != row["capture"]:
        return "crossing"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port"
    if "macro" in (row["start_kind"], row["end_kind"]):
        return "macro"
    if MULTIPLIER.search(row["start"]) or MULTIPLIER.search(row["end"]):
        return "multiplier"
    return "other"


def unit(row):
    """The top-level instance of the endpoint, or the port."""
    if row["end_kind"] == "port":
        return "port " + re.sub(r"\d+_", "K_", row["end"].split("[")[0])
    return row["end"].split(".")[0].split("/")[0].lstrip("\\")


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        row["class"] = classify(row)
        row["unit"] = unit(row)
    return rows


def table(header, rows):
    return layout_check.simple_table(header, rows)


def main():
    options = parse_options()
    if not options.reuse:
        try:
            layout_check.require_inputs(options.layout, options.spef, options.sdc, options.netlist)
            if options.icg_liberty:
                os.environ["CHECK_ICG_LIBERTY"] = str(Path(options.icg_liberty).resolve())
            print(f"failing: timing {options.mode} mode with {options.sdc}", flush=True)
            layout_check.run_sessions("failing", "failing_endpoints.tcl", list(SIDES), options)
        except layout_check.CheckError as error:
            print(f"failing: ERROR {error}")
            return 2

    lines = [options.title or f"Failing endpoints in {options.mode} mode", ""]
    for corner, check in SIDES.items():
        path = Path(options.work) / f"failing_{corner}.tsv"
        try:
            rows = read_rows(path)
            worst = float((Path(options.work) / f"worst_{corner}.txt").read_text())
        except (OSError, ValueError, KeyError) as error:
            print(f"failing: ERROR cannot read {path}: {error}")
            return 2
        label = layout_check.LABELS[corner]
        total = sum(row["slack"] for row in rows)
        print(f"failing: {options.mode} {check} at {label}: {len(rows)} endpoints, worst {worst:.1f} ps, "
              f"total {total:.1f} ps", flush=True)
        lines += [f"{check.capitalize()} at {label}: {len(rows)} failing endpoints, worst slack {worst:.1f} ps, "
                  f"total negative slack {total:.1f} ps.", ""]
        named = Path(options.work) / f"named_{corner}.tsv"
        try:
            groups = [line.split("\t") for line in named.read_text().splitlines()]
        except OSError as error:
            print(f"failing: ERROR cannot read {named}: {error}")
            return 2
        if len(groups) != 2 or any(len(group) != 4 for group in groups):
            print(f"failing: ERROR {named} does not hold the two named path groups")
            return 2
        lines += [table(["Path group", "Worst (ps)", "Worst path"],
                        [[name, f"{float(slack):.1f}", f"{start} to {end}"] for name, slack, start, end in groups]), ""]
        for name, slack, start, end in groups:
            print(f"failing: {options.mode} {check} at {label}: {name} {float(slack):.1f} ps, {start} to {end}")
        if not rows:
            continue
        by_class = collections.defaultdict(list)
        by_unit = collections.defaultdict(list)
        for row in rows:
            by_class[row["class"]].append(row)
            by_unit[(row["unit"], row["class"])].append(row)
        lines += [table(["Class", "Endpoints", "Worst (ps)", "Total (ps)"],
                        [[name, len(by_class[name]), f"{min(r['slack'] for r in by_class[name]):.1f}",
                          f"{sum(r['slack'] for r in by_class[name]):.1f}"] for name in CLASSES if by_class[name]]), ""]
        units = sorted(by_unit, key=lambda key: min(r["slack"] for r in by_unit[key]))
        lines += [table(["Unit", "Class", "Endpoints", "Worst (ps)", "Worst path"],
                        [[name, kind, len(by_unit[(name, kind)]),
                          f"{min(r['slack'] for r in by_unit[(name, kind)]):.1f}",
                          "{start} to {end}".format(**min(by_unit[(name, kind)], key=lambda r: r['slack']))]
                         for name, kind in units]), ""]
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines))
    print(f"failing: wrote {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
