#!/usr/bin/env python3
"""ECO bench on an RTL without the change's rule, where it must fail"""

import argparse
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run the change's bench on an RTL without the change's rule "
                                                 "and require that only the change's run fails, on a residual "
                                                 "FIFO overflow")
    parser.add_argument("--config", required=True, help="the change's sign-off configuration")
    parser.add_argument("--build", required=True, help="build folder of the copy, which the configuration's "
                                                       "$build variable is pointed at")
    parser.add_argument("--eco", required=True, help="name of the change, the folder of its patches")
    parser.add_argument("--run", required=True, help="name of the change's run in the bench report")
    parser.add_argument("--expect", required=True, help="message that the change's run must print")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--rtl", default="the released RTL", help="what the patches make of the RTL, for the "
                                                                  "messages")
    parser.add_argument("patches", nargs="+", help="the bench patch, and the RTL patches that give the bad RTL")
    arguments = parser.parse_args()

    # The released sources with the given patches, where the configuration expects the change's copy
    build = Path(arguments.build)
    source = build / arguments.eco / "src"
    subprocess.run([sys.executable, "scripts/eco_source.py", "--out", str(source), *arguments.patches], check=True)

    # Run the design and bench checks on that copy
    out = build / "signoff"
    command = [arguments.signoff, "run", arguments.config, "-D", f"build={build}", "--only", "design,bench",
               "-j", arguments.jobs, "--out", str(out)]
    print("eco-bench-bad: " + " ".join(command))
    result = subprocess.run(command)
    print(f"eco-bench-bad: the run ended with status {result.returncode}")

    # Judge the report: every run passes but the change's, which must fail on an overflow
    report_file = out / "report.json"
    if not report_file.exists():
        sys.exit(f"eco-bench-bad: no report at {report_file}")
    bench = json.loads(report_file.read_text())["checks"].get("bench")
    if bench is None:
        sys.exit("eco-bench-bad: the report has no bench check")
    runs = {item["name"]: item["status"] for item in bench["items"] if item["name"].startswith("run/")}
    faults = []
    if runs.get(arguments.run) != "fail":
        faults.append(f"{arguments.run} is {runs.get(arguments.run, 'missing')}, not fail")
    faults += [f"{name} is {status}" for name, status in sorted(runs.items())
               if name != arguments.run and status != "pass"]
    log = out / "bench" / (arguments.run.replace("/", ".") + ".log")
    if not log.exists():
        faults.append(f"no log {log}")
    else:
        lines = [line for line in log.read_text().splitlines() if arguments.expect in line]
        if not lines:
            faults.append(f"{log} has no line with '{arguments.expect}'")
        else:
            print(f"eco-bench-bad: first of {len(lines)} such lines: {lines[0]}")
    if result.returncode == 0:
        faults.append("sign-off's run passed")
    if faults:
        for fault in faults:
            print(f"eco-bench-bad: {fault}")
        sys.exit(f"eco-bench-bad: the change's bench did not fail as expected on {arguments.rtl}")
    print(f"eco-bench-bad: {len(runs) - 1} released runs passed and {arguments.run} failed on {arguments.rtl}, "
          "as expected")


if __name__ == "__main__":
    main()
