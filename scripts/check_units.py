#!/usr/bin/env python3
"""Unit comparison runs and their verdict"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SUMMARY = re.compile(r"^units: (\S+)\.u_compare compared (\d+) cycles, (\d+) differences$")
UNITS = ["u_basis0", "u_basis1", "u_basis2", "u_basis3", "u_xmix", "u_inject0", "u_inject1", "u_inject2",
         "u_inject3", "u_lms0", "u_lms1"]


def judge(log, status):
    """Faults of a run that must pass, and the units with their figures."""
    faults = []
    units = {}
    bench = None
    for line in log.read_text(errors="replace").splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            units[match.group(1).split(".")[-1]] = (int(match.group(2)), int(match.group(3)))
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            bench = line.strip()
    if status != 0:
        faults.append(f"the simulator ended with status {status}")
    if bench != "BENCH PASS":
        faults.append(f"the bench ended with {bench or 'no verdict'}")
    for unit in UNITS:
        if unit not in units:
            faults.append(f"{unit} reported no comparison")
        elif units[unit][0] == 0:
            faults.append(f"{unit} compared no cycle")
        elif units[unit][1] != 0:
            faults.append(f"{unit} has {units[unit][1]} differences")
    extra = sorted(set(units) - set(UNITS))
    if extra:
        faults.append(f"unexpected units {' '.join(extra)}")
    return faults, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--tests", required=True, help="bench runs, separated by spaces")
    parser.add_argument("--expect", help="run that must fail: a pattern of the units that must differ")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulation command, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("units: no simulation command")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Run each test from the project's root, which holds its data
    failed = []
    began = time.monotonic()
    for test in args.tests.split():
        log = work / f"{test}.log"
        print(f"units: running {test}, log in {log}", flush=True)
        start = time.monotonic()
        with log.open("w") as stream:
            status = subprocess.run(command + [f"+test={test}"], stdout=stream, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        faults, units = judge(log, status)

        # A bad input must fail on a difference in the units that the pattern names
        if args.expect:
            differing = sorted(unit for unit, (_, count) in units.items() if count > 0)
            named = [unit for unit in differing if re.fullmatch(args.expect, unit)]
            if status == 0:
                print(f"units: FAIL {test} passed in {seconds:.1f} s")
                failed.append(test)
            elif not named:
                print(f"units: FAIL {test} stopped with no difference in {args.expect}"
                      f" (differing: {' '.join(differing) or 'none'})")
                failed.append(test)
            else:
                print(f"units: {test} failed as expected in {seconds:.1f} s, differences in {' '.join(named)}")
            continue

        if faults:
            for fault in faults:
                print(f"units: FAIL {test}: {fault}")
            failed.append(test)
        else:
            cycles = min(count for count, _ in units.values())
            print(f"units: {test} passed in {seconds:.1f} s, {len(units)} units equal release 1.2's on at least "
                  f"{cycles} cycles")

    total = time.monotonic() - began
    runs = len(args.tests.split())
    if failed:
        print(f"units: {len(failed)} of {runs} runs failed ({' '.join(failed)}) in {total:.1f} s")
        return 1
    print(f"units: {'the run' if runs == 1 else f'all {runs} runs'} ended as required in {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
