#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fcntl
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from cell_models import ModelError, cell_models, netlist_flavours

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"


def log(message):
    print(f"scan: {message}", flush=True)


def fail(message):
    print(f"scan: FAIL: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Chain lengths and scan_out parities from the floorplan check's chain listing."""
    positions = defaultdict(list)
    inversions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: expected 4 fields, found {len(fields)}")
        chain, position, _, count = fields
        if position == "scan_out":
            inversions[int(chain)] = int(count)
        else:
            positions[int(chain)].append(int(position))
    table = {}
    for chain in sorted(set(positions) | set(inversions)):
        flops = sorted(positions.get(chain, []))
        if not flops:
            fail(f"chain {chain} lists no flops in {path}")
        if flops != list(range(len(flops))):
            fail(f"chain {chain} has gaps or repeats in its positions in {path}")
        if chain not in inversions:
            fail(f"chain {chain} does not reach its scan_out in {path}")
        table[chain] = (len(flops), inversions[chain] % 2)
    return table


def scan_width(netlist):
    match = re.search(r"^\s*input\s*\[(\d+):(\d+)\]\s*scan_in\s*;", netlist, re.M)
    if not match:
        fail("the netlist has no scan_in bus")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing of the floorplan check")
    parser.add_argument("--out", default="build/sims/scan", help="folder for the chain table and the log")
    parser.add_argument("--build", default="build/sims/scan/model", help="folder for the model and its copies")
    parser.add_argument("--kit", help="the kit's cell models, by default under $FLOW_HOME, which make sets")
    parser.add_argument("--verilate", required=True, help="the simulator's command that takes Verilator's options")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-bits", type=int, default=2048)
    args = parser.parse_args()
    start = time.monotonic()
    if args.kit is None:
        if not os.environ.get("FLOW_HOME"):
            fail("give --kit, or set FLOW_HOME to the flow's home")
        args.kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

    # Read the inputs
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    log(f"reading {args.netlist}")
    netlist = Path(args.netlist).read_text()
    chains = scan_width(netlist)
    log(f"reading {args.chains}")
    table = read_chains(args.chains)
    missing = sorted(set(range(chains)) - set(table))
    extra = sorted(set(table) - set(range(chains)))
    if missing or extra:
        fail(f"the netlist has {chains} chains, the chains file misses {missing} and adds {extra}")

    # Write the chain table
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chain_table = out / "chains.txt"
    chain_table.write_text("".join(f"{chain} {length} {parity}\n" for chain, (length, parity) in sorted(table.items())))
    log(f"wrote {chain_table}: {len(table)} chains of {sum(length for length, _ in table.values())} flops")

    # Build the netlist with the cell models
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    flavours = netlist_flavours(netlist)
    log(f"cell flavours {' '.join(flavours)}, models from {args.kit}")
    with open(build / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        try:
            models = cell_models(Path(args.kit), flavours, build)
        except ModelError as error:
            fail(str(error))
        command = [
            *shlex.split(args.verilate), "--binary", "--timing", "-j", str(args.threads),
            "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
            "--top-module", "scan_shift_tb", f"-GCHAINS={chains}",
            "-Mdir", str(build / "obj"), "-o", "scan_shift",
            str(HARNESS), str(Path(args.netlist).resolve()), *map(str, models),
        ]
        log(f"building with the simulator in {build / 'obj'}, log in {build / 'verilate.log'}")
        built = time.monotonic()
        with open(build / "verilate.log", "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print((build / "verilate.log").read_text()[-4000:])
            fail(f"the build stopped with exit code {status}")
        log(f"built in {time.monotonic() - built:.0f} s")

        # Shift the patterns
        run = time.monotonic()
        command = [
            str(build / "obj" / "scan_shift"), f"+chains={chain_table.resolve()}", f"+seed={args.seed}",
            f"+random_bits={args.random_bits}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
            # The shift moves random values through the registers that drive the banks' ports
            "+no_bank_collision_check",
        ]
        lines = []
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                print(line, end="", flush=True)
                lines.append(line)
        (out / "scan_shift.log").write_text("".join(lines))
        log(f"simulated in {time.monotonic() - run:.0f} s")

    # Judge every chain
    results = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+): (\d+) flops.*: (PASS|FAIL)$", line.strip())
        if match:
            results[int(match.group(1))] = (int(match.group(2)), match.group(3))
    problems = [chain for chain in table if results.get(chain, (0, "missing"))[1] != "PASS"]
    if process.returncode != 0 or problems:
        fail(f"chains {problems} failed or went unreported, simulation exit code {process.returncode}")
    log(f"every chain of {args.netlist} shifted correctly in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    main()
