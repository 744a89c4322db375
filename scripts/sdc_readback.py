#!/usr/bin/env python3
# Resolved constraints against sign-off's figures

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import icg_liberty

ROOT = Path(__file__).resolve().parent.parent
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
MESSAGE = re.compile(r"^\[?(Warning|Error|WARNING|ERROR)\b")


def parse_options():
    parser = argparse.ArgumentParser(description="Time the final netlist with a resolved SDC in a plain session, "
                                                 "and compare with sign-off's figures")
    parser.add_argument("--sdc", required=True, help="resolved constraints of one mode")
    parser.add_argument("--mode", required=True, help="sign-off's name of that mode")
    parser.add_argument("--check", required=True, choices=("setup", "hold"))
    parser.add_argument("--corner", required=True, help="sign-off's name of the corner, such as SS")
    parser.add_argument("--libs", required=True, nargs="+", help="the corner's Liberty files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of this corner")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, with MODE/CORNER/CHECK.rpt")
    parser.add_argument("--top", default="keflavik_dpd")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference allowed, in ps")
    parser.add_argument("--work", required=True, help="folder for the session's log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--icg-liberty", metavar="DIR",
                        help="read the Liberty files that hold clock gates from copies in DIR, "
                             "without the enable condition on their CLK->GCLK arcs")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    return parser.parse_args()


def worst_by_group(path, scale):
    """The worst slack of each path group in a report_checks report, and the sum of its negative slacks, in ps."""
    worst = {}
    negative = 0.0
    group = None
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            group = match[1].strip()
            continue
        match = SLACK.match(line)
        if match:
            if group is None:
                raise ValueError(f"{path}: a slack stands before any path group")
            slack = float(match[1]) * scale
            worst[group] = min(slack, worst.get(group, slack))
            negative += min(0.0, slack)
            group = None
    if not worst:
        raise ValueError(f"{path} holds no slack")
    return worst, negative


def endpoint_total(path, delay):
    """The sum of negative slacks of every endpoint in sign-off's table of one mode and corner, in ps."""
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line.startswith("slack\t")]
    slacks = [float(row[4]) * 1000.0 for row in rows if len(row) >= 5 and row[1] == delay]
    if not slacks:
        raise ValueError(f"{path} lists no {delay} slack of an endpoint")
    return sum(min(0.0, slack) for slack in slacks)


def run_session(options, libs, work):
    log_path = work / "sta.log"
    report = work / f"{options.check}.rpt"
    env = dict(os.environ, READBACK_LIBS=" ".join(str(Path(lib).resolve()) for lib in libs),
               READBACK_NETLIST=str(Path(options.netlist).resolve()), READBACK_TOP=options.top,
               READBACK_SPEF=str(Path(options.spef).resolve()), READBACK_SDC=str(Path(options.sdc).resolve()),
               READBACK_CHECK=options.check, READBACK_REPORT=str(report))
    command = [options.sta, "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
               str(ROOT / "scripts" / "sdc_readback.tcl")]
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    print(f"readback: session ended with status {status} in {time.time() - start:.0f} s, log in {log_path}", flush=True)
    return status, log_path.read_text().splitlines(), report


def main():
    options = parse_options()
    label = f"{options.mode} {options.check} at {options.corner}"
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    faults = []

    # Find sign-off's report first, since without it nothing can be compared
    reference = Path(options.signoff) / options.mode / options.corner / f"{options.check}.rpt"
    if not reference.is_file():
        print(f"readback: FAIL {label}: sign-off's report {reference} is missing")
        return 1
    for path in [options.sdc, options.netlist, options.spef, *options.libs]:
        if not Path(path).is_file():
            print(f"readback: FAIL {label}: {path} is missing")
            return 1

    # Copy the clock gates' libraries, so that scan_en at 1 leaves their clocks running
    libs = options.libs
    if options.icg_liberty:
        print(f"readback: the clock gates are read from copies of the kit's Liberty without the condition "
              f"{icg_liberty.CONDITION} on their CLK->GCLK arcs, because with it OpenSTA passes no rising edge "
              "through a gate whose ENA or SE is held at 1", flush=True)
        try:
            libs = icg_liberty.copy_libs(libs, options.icg_liberty, report=lambda text: print(f"readback: {text}"))
        except (OSError, ValueError) as error:
            print(f"readback: FAIL {label}: the clock gates' Liberty could not be copied: {error}")
            return 1
        if libs == options.libs:
            print(f"readback: FAIL {label}: no Liberty file holds a clock gate to copy")
            return 1

    print(f"readback: timing {Path(options.netlist).name} with {Path(options.sdc).name}, {label}", flush=True)
    status, lines, report = run_session(options, libs, work)
    if status != 0 or "READBACK-DONE" not in lines:
        faults.append(f"the session ended with status {status} before its end")

    # Judge the messages: the kit's Liberty is read as it is, everything after it must read cleanly
    if "READBACK-LIBERTY done" in lines:
        split = lines.index("READBACK-LIBERTY done")
        liberty = [line for line in lines[:split] if MESSAGE.match(line)]
        if liberty:
            codes = sorted({line.split(":")[0] for line in liberty})
            print(f"readback: {len(liberty)} warnings on the kit's Liberty files ({', '.join(codes)}), not judged")
        for line in lines[split:]:
            if MESSAGE.match(line):
                faults.append(f"message from the netlist, parasitics or constraints: {line.strip()}")
    else:
        faults.append("the session stopped while reading the Liberty files")

    figures = dict(line.split()[:2] for line in lines if line.startswith(("READBACK-WNS", "READBACK-TNS")))
    if report.is_file() and figures:
        # Sign-off's report shows five endpoints a group, so its TNS is exact only where fewer fail. The
        # table beside it lists every endpoint's slack, and gives the TNS where more fail.
        here, _ = worst_by_group(report, 1.0)
        there, tns_there = worst_by_group(reference, 1000.0)
        table = reference.parent / "sta.tsv"
        if table.is_file():
            try:
                tns_there = endpoint_total(table, "max" if options.check == "setup" else "min")
                print(f"readback: sign-off's TNS from every endpoint in {table}")
            except (OSError, ValueError) as error:
                faults.append(f"sign-off's table of endpoints could not be read: {error}")
        wns_there = min(there.values())
        rows = [("WNS", float(figures["READBACK-WNS"]), wns_there),
                ("TNS", float(figures["READBACK-TNS"]), tns_there)]
        rows += [(f"group {group}", here.get(group), there.get(group)) for group in sorted(set(here) | set(there))]
        for name, mine, theirs in rows:
            if mine is None or theirs is None:
                faults.append(f"{name} is timed {'only at sign-off' if mine is None else 'only here'}")
                continue
            apart = abs(mine - theirs)
            verdict = "ok" if apart <= options.tolerance else "DIFFERS"
            print(f"readback: {label} {name}: {mine:.2f} ps here, {theirs:.2f} ps at sign-off, "
                  f"{apart:.2f} ps apart, {verdict}")
            if apart > options.tolerance:
                faults.append(f"{name} differs by {apart:.2f} ps, over {options.tolerance} ps")
    else:
        faults.append("the session wrote no figures")

    for fault in faults:
        print(f"readback: {label}: {fault}")
    print(f"readback: {'FAIL' if faults else 'PASS'} {label}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
