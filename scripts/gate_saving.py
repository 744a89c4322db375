#!/usr/bin/env python3
"""Clock power saved by the new clock gates"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^gates: keflavik_dpd_tb\.dut\.(\S+)\.u_count opened (\d+) of (\d+) cycles before the carriers "
                   r"and (\d+) of (\d+) after$")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_gates(netlist):
    """{gate: registers that its output clocks} of a synthesized netlist."""
    outputs = {}
    loads = {}
    for statement in Path(netlist).read_text().split(";"):
        match = INSTANCE.fullmatch(statement.strip())
        if not match:
            continue
        cell, name = match[1], match[2].lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match[3])}
        if cell.startswith("ICG"):
            outputs[re.sub(r"\.u_icg$", "", name)] = pins.get("GCLK")
        elif cell.startswith("DFF") and "CLK" in pins:
            loads[pins["CLK"]] = loads.get(pins["CLK"], 0) + 1
    if not outputs:
        sys.exit(f"saving: {netlist} holds no clock gate")
    return {gate: loads.get(net, 0) for gate, net in outputs.items()}


def group_of(gate):
    """Gate name with the unit's number replaced, so that the units of one kind add up."""
    return re.sub(r"^(u_[a-z]+)\d+\.", r"\1*.", gate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="bench log of the workload run with +gate_rates")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same RTL")
    parser.add_argument("--clock-pin-uw", type=float, default=0.8, help="power of a register's clock pin")
    parser.add_argument("--gate-uw", type=float, default=2.0, help="power of a gate and its share of the tree")
    parser.add_argument("--slot-gate", default="u_slot.u_x_gate", help="gate that opens once a slot")
    parser.add_argument("--cycles-per-slot", type=float, default=1062.5 / 245.76,
                        help="core cycles per slot at the full carrier rate")
    parser.add_argument("gates", nargs="+", help="patterns of the new gates, such as u_inject*.u_select_gate")
    args = parser.parse_args()

    # Read the counts of every gate and the registers behind it
    registers = read_gates(args.netlist)
    counts = {}
    for line in Path(args.log).read_text(errors="replace").splitlines():
        match = COUNT.match(line.strip())
        if match:
            counts[match[1]] = tuple(int(value) for value in match.groups()[1:])
    if not counts:
        sys.exit(f"saving: {args.log} holds no gate count; run the workload with +gate_rates")
    new = sorted(gate for gate in counts if any(fnmatch.fnmatchcase(gate, pattern) for pattern in args.gates))
    for pattern in args.gates:
        if not any(fnmatch.fnmatchcase(gate, pattern) for gate in new):
            sys.exit(f"saving: no gate in {args.log} matches {pattern}")
    missing = [gate for gate in new if gate not in registers]
    if missing:
        sys.exit(f"saving: the netlist has no gate {missing[0]}")
    if args.slot_gate not in counts or counts[args.slot_gate][2] == 0:
        sys.exit(f"saving: {args.log} counts no slot at {args.slot_gate}")
    slots = counts[args.slot_gate][2]
    print(f"saving: {len(new)} new gates of {len(counts)}, registers from {args.netlist}, {slots} slots after the "
          f"carriers start")

    # Add up each group of gates and estimate the saving of each phase
    groups = {}
    for gate in new:
        opened_before, cycles_before, opened_after, cycles_after = counts[gate]
        row = groups.setdefault(group_of(gate), [0, 0, 0, 0, 0, 0])
        row[0] += 1
        row[1] += registers[gate]
        row[2] += registers[gate] * opened_before
        row[3] += registers[gate] * cycles_before
        row[4] += registers[gate] * opened_after
        row[5] += registers[gate] * cycles_after

    # The run ends with a spell of idle cycles, so the full rate takes each gate's openings per slot at one
    # slot every cycles_per_slot cycles
    header = f"{'Gates':<34} {'Count':>5} {'Registers':>9} {'Open before':>11} {'Open after':>10} " \
             f"{'Open at full rate':>17} {'Saved before (uW)':>17} {'Saved after (uW)':>16} " \
             f"{'Saved at full rate (uW)':>23}"
    print(header)
    print("-" * len(header))
    totals = [0, 0, 0.0, 0.0, 0.0]
    for name, (gates, count, opened_before, cycles_before, opened_after, cycles_after) in sorted(groups.items()):
        share_before = opened_before / cycles_before if cycles_before else 0.0
        share_after = opened_after / cycles_after if cycles_after else 0.0
        share_full = min(1.0, opened_after / count / slots / args.cycles_per_slot)
        saved = [count * (1 - share) * args.clock_pin_uw - gates * args.gate_uw
                 for share in (share_before, share_after, share_full)]
        totals = [totals[0] + gates, totals[1] + count] + [total + value for total, value in zip(totals[2:], saved)]
        print(f"{name:<34} {gates:>5} {count:>9} {share_before:>11.1%} {share_after:>10.1%} {share_full:>17.1%} "
              f"{saved[0]:>17.1f} {saved[1]:>16.1f} {saved[2]:>23.1f}")
    print("-" * len(header))
    print(f"{'Total':<34} {totals[0]:>5} {totals[1]:>9} {'':>11} {'':>10} {'':>17} {totals[2]:>17.1f} "
          f"{totals[3]:>16.1f} {totals[4]:>23.1f}")

    # Weigh the two phases by their cycles in the run
    first = counts[new[0]]
    before, after = first[1], first[3]
    average = (totals[2] * before + totals[3] * after) / (before + after)
    print(f"saving: {before} core cycles before the carriers start and {after} after; over the run the gates save "
          f"{average:.1f} uW at {args.clock_pin_uw} uW a clock pin and {args.gate_uw} uW a gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
