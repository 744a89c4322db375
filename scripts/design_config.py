#!/usr/bin/env python3
# Design file of a clock grade

# Sign-off runs the bench at the period of the design file's first clock, so each clock grade needs a
# design file whose core_clk carries that grade's period. Every other key is kept as design.json has it.
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write design.json with core_clk at another period")
    parser.add_argument("--design", required=True, help="design.json to copy")
    parser.add_argument("--period-ns", required=True, type=float, help="core_clk's period in ns")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = design.get("clocks", [])
    if not clocks or clocks[0].get("port") != "core_clk":
        sys.exit(f"{args.design}: the first clock must be core_clk")
    cores = [clock for clock in clocks if clock.get("port") == "core_clk"]
    if len(cores) != 1:
        sys.exit(f"{args.design}: core_clk must appear once, not {len(cores)} times")
    if not args.period_ns > 0:
        sys.exit("the period must be positive")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
