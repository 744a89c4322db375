#!/usr/bin/env python3
# Cell counts and area of a netlist

import argparse
import collections
import gzip
import math
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", re.M)
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)", re.M)
FUNCTION = re.compile(r"^\s*function\s*:\s*\"\(?\s*([^\")]*)\)?\"", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Add each cell of one Liberty file with its area and kind."""
    text = open_text(path).read()
    library = LIBRARY.search(text).group(1)
    starts = [match for match in CELL.finditer(text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = float(AREA.search(body).group(1))
        if not library.startswith("asap7sc7p5t"):
            kind = "macro"
        elif "clock_gating_integrated_cell" in body:
            kind = "clock gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        else:
            functions = FUNCTION.findall(body)
            kind = "buffer" if len(functions) == 1 and re.fullmatch(r"[A-Z]\w*", functions[0].strip()) else "logic"
        cells[match.group(1)] = (area, kind)


def scan_twin(cell, cells):
    """The scan flop that can replace a flop, or None."""
    if cell.startswith("SDF"):
        return cell
    for plain, scan in (("DFFHQN", "SDFH"), ("DFFLQN", "SDFL")):
        if cell.startswith(plain):
            twin = scan + cell[len(plain):]
            if twin in cells:
                return twin
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by kind, and size the core from them.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files of every cell and macro in the netlist")
    parser.add_argument("--utilization", type=float, default=0.52, help="share of the core that cells and macros fill")
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    args = parser.parse_args()

    print(f"cell_summary: reading {len(args.liberty)} Liberty files", file=sys.stderr)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    print(f"cell_summary: reading {args.netlist}", file=sys.stderr)
    counts = collections.Counter()
    missing = collections.Counter()
    for match in INSTANCE.finditer(open(args.netlist).read()):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if match.group(1) in cells:
            counts[match.group(1)] += 1
        else:
            missing[match.group(1)] += 1
    if missing:
        sys.exit(f"cell_summary: no Liberty for {', '.join(sorted(missing))}")

    kinds = collections.Counter()
    kind_area = collections.Counter()
    flavours = collections.Counter()
    scan_area = 0.0
    scan_capable = 0
    no_twin = collections.Counter()
    for cell, count in counts.items():
        area, kind = cells[cell]
        kinds[kind] += count
        kind_area[kind] += area * count
        if kind != "macro":
            flavours[FLAVOURS.get(cell.rsplit("_", 1)[-1], "other")] += count
        if kind == "flop":
            twin = scan_twin(cell, cells)
            if twin:
                scan_capable += count
                scan_area += cells[twin][0] * count
            else:
                no_twin[cell] += count
                scan_area += area * count
        elif kind != "macro":
            scan_area += area * count

    standard = sum(count for kind, count in kinds.items() if kind != "macro")
    print(f"{'kind':<24}{'cells':>10}{'area um2':>12}")
    for kind in ("flop", "latch", "clock gate", "buffer", "logic", "macro"):
        if kinds[kind] or kind in ("flop", "clock gate", "buffer", "logic"):
            print(f"{kind:<24}{kinds[kind]:>10}{kind_area[kind]:>12.1f}")
    print(f"{'scan-capable flop':<24}{scan_capable:>10}")
    print(f"{'standard cells':<24}{standard:>10}{sum(a for k, a in kind_area.items() if k != 'macro'):>12.1f}")
    for cell, count in sorted(no_twin.items()):
        print(f"flop without a scan twin: {cell} x {count}")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        if flavours[flavour]:
            print(f"{flavour:<24}{flavours[flavour]:>10}{100.0 * flavours[flavour] / standard:>11.1f}%")

    core = (scan_area + kind_area["macro"]) / args.utilization
    height = math.sqrt(core / args.aspect)
    print(f"cells with their scan flops: {scan_area:.1f} um2, macros {kind_area['macro']:.1f} um2")
    print(f"core at {args.utilization:.0%}: {core:.0f} um2, {height * args.aspect:.1f} x {height:.1f} um at {args.aspect}:1")


if __name__ == "__main__":
    main()
