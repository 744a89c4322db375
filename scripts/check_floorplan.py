#!/usr/bin/env python3
# Floorplan and scan check
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --start SCAN_SWAP.def [--settings flow/settings.tcl] [--chains OUT.tsv]
                          [--unscanned SCAN_UNSCANNED.txt]

The chains are traced from the layout's own nets, through any buffers and inverters that
repairs put on them, and --chains lists them for the scan shift simulation.
"""

import argparse
import bisect
import gzip
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = 52.0
START_TOLERANCE = 1.5
CHANNEL_MIN = 6.0
CHANNEL_MAX = 8.0
TOP_LAYER = 7
BAND_TRACKS = 64
BAND_PITCH_TRACKS = 192
RESERVED_SHARE = 1.0 / 3.0
SLVT_SHARE = 25.0
CHAIN_CLOCKS = ["core_clk"] * 16 + ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "cfg_clk"]
MACRO_UNITS = {
    "north": ["u_capture0", "u_lms0", "u_delay0", "u_delay1"],
    "south": ["u_capture1", "u_lms1", "u_delay2", "u_delay3"],
}
ALLOWED_ORIENTS = {"N", "FN"}
LANE_STRIP = 20.0
GRAY_HALF_PERIMETER = 10.0
CLOCK_PATH_PINS = ("A", "CLK")
# The registers that stay out of the chains: the two asynchronously cleared stages of each of the ten
# reset synchronizers (dpd_reset_sync's release_stage1 and release_stage2), since no scan flop has an
# asynchronous reset
RESET_SYNCHRONIZERS = ["u_core_reset", "u_cfg_reset"] + [
    f"g_lane_reset[{lane}].{unit}" for lane in range(4) for unit in ("u_lane_reset", "u_lane_core_reset")]
UNSCANNED = sorted(f"{unit}.{stage}" for unit in RESET_SYNCHRONIZERS for stage in ("release_stage1", "release_stage2"))


NUMBER = re.compile(r"-?\d+(\.\d+)?")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        state = "PASS" if ok else "FAIL"
        print(f"{state} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1

    def note(self, name, detail):
        print(f"INFO {name}: {detail}", flush=True)


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name {flow floorplan pins macros pdn scan place} {\n"
        "    foreach {key value} [array get layout::$name] {\n"
        "        puts \"$name\\($key\\)=[string trim [regsub -all {\\s+} $value { }]]\"\n"
        "    }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+)\(([^)]*)\)=(.*)", line)
        if match:
            settings[f"{match.group(1)}({match.group(2)})"] = match.group(3)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Lef:
    def __init__(self):
        self.layers = {}
        self.macros = {}

    def read(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            lines = [line.split("#")[0] for line in file.read().splitlines()]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[:1] == ["LAYER"] and len(words) == 2:
                index = self._read_layer(lines, index, words[1])
            elif words[:1] == ["MACRO"]:
                index = self._read_macro(lines, index, words[1])
            index += 1

    def _read_layer(self, lines, index, name):
        layer = {"type": None, "width": None, "pitch": None, "spacing": 0.0}
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[:1] == ["WIDTH"] and len(words) > 2:
                layer["spacing"] = max([layer["spacing"]] + [float(word) for word in words[2:] if NUMBER.fullmatch(word)])
            elif words[:1] == ["PITCH"]:
                layer["pitch"] = float(words[1])
            elif words[:1] == ["SPACING"] and len(words) == 2:
                layer["spacing"] = max(layer["spacing"], float(words[1]))
            index += 1
        self.layers[name] = layer
        return index

    def _read_macro(self, lines, index, name):
        macro = {"size": (0.0, 0.0), "class": None, "pins": {}}
        pin = None
        layer = None
        index += 1
        while index < len(lines) and lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[:1] == ["PIN"]:
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[:1] == ["END"] and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1]
            elif pin is not None and words[:1] == ["USE"]:
                pin["use"] = words[1]
            elif pin is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin is not None and words[:1] == ["RECT"]:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[:1] == ["OBS"]:
                pin = None
            index += 1
        self.macros[name] = macro
        return index


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.vias = {}
        self.blockages = []
        self.regions = {}
        self.shapes = defaultdict(list)
        self._read(path)

    def _statements(self, text, section):
        match = re.search(rf"^{section} .*?;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            return []
        return [item.strip() for item in re.split(r"^\s*- ", match.group(1), flags=re.M) if item.strip()]

    def _read(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = list(map(int, re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))))
        xs, ys = numbers[0::2], numbers[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault(layer, []).append((axis, int(start), int(count), int(step)))

        for item in self._statements(text, "VIAS"):
            self._read_via(item)

        for item in self._statements(text, "COMPONENTS"):
            words = item.split()
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            self.components[unescape(words[0])] = {
                "master": words[1],
                "placed": placement is not None,
                "x": int(placement.group(2)) if placement else 0,
                "y": int(placement.group(3)) if placement else 0,
                "orient": placement.group(4) if placement else None,
            }

        for item in self._statements(text, "PINS"):
            name = unescape(item.split()[0])
            placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            pin = {"x": None, "y": None, "layers": [layer[0] for layer in layers]}
            if placement:
                pin["x"], pin["y"] = int(placement.group(2)), int(placement.group(3))
                for layer, x0, y0, x1, y1 in layers:
                    box = self._orient_box(placement.group(4), int(x0), int(y0), int(x1), int(y1))
                    self.shapes[layer].append((pin["x"] + box[0], pin["y"] + box[1], pin["x"] + box[2], pin["y"] + box[3], "pin " + name))
            self.pins[name] = pin

        for item in self._statements(text, "SPECIALNETS"):
            self._read_wiring(item, special=True)
        for item in self._statements(text, "NETS"):
            name = unescape(item.split()[0])
            connections = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
            self.nets[name] = connections
            self._read_wiring(item, special=False)

        for item in self._statements(text, "BLOCKAGES"):
            kind = "routing" if item.startswith("LAYER") else "placement"
            layer = item.split()[1] if kind == "routing" else None
            soft = "+ SOFT" in item
            for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                self.blockages.append({"kind": kind, "layer": layer, "soft": soft, "box": (int(x0), int(y0), int(x1), int(y1))})

        for item in self._statements(text, "REGIONS"):
            name = item.split()[0]
            boxes = [tuple(map(int, box)) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
            self.regions[name] = boxes

    @staticmethod
    def _orient_box(orient, x0, y0, x1, y1):
        if orient in ("S", "FN"):
            x0, x1 = -x1, -x0
        if orient in ("S", "FS"):
            y0, y1 = -y1, -y0
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def _read_via(self, item):
        name = item.split()[0]
        rects = defaultdict(list)
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            rects[layer].append((int(x0), int(y0), int(x1), int(y1)))
        rule = re.search(r"LAYERS (\S+) (\S+) (\S+)", item)
        if rule:
            cut_w, cut_h = map(int, re.search(r"CUTSIZE (\d+) (\d+)", item).groups())
            space_x, space_y = map(int, re.search(r"CUTSPACING (\d+) (\d+)", item).groups())
            enclosure = list(map(int, re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item).groups()))
            rows, columns = map(int, re.search(r"ROWCOL (\d+) (\d+)", item).groups())
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            for layer, (ex, ey) in ((rule.group(1), enclosure[0:2]), (rule.group(3), enclosure[2:4])):
                rects[layer].append((-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
        self.vias[name] = rects

    def _read_wiring(self, item, special):
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", item)[1:]:
            words = segment.split()
            if not words or words[0] not in LAYER_WIDTHS:
                continue
            layer = words[0]
            width = int(words[1]) if special and words[1].isdigit() else int(LAYER_WIDTHS[layer] * self.units)
            rest = segment.strip()[len(layer):]
            points = []
            x = y = None
            for token in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)|(\S+)", rest):
                if token.group(1) is not None:
                    x = x if token.group(1) == "*" else int(token.group(1))
                    y = y if token.group(2) == "*" else int(token.group(2))
                    points.append((x, y))
                elif token.group(3) in self.vias and points:
                    vx, vy = points[-1]
                    for via_layer, boxes in self.vias[token.group(3)].items():
                        for x0, y0, x1, y1 in boxes:
                            self.shapes[via_layer].append((vx + x0, vy + y0, vx + x1, vy + y1, "via"))
            half = width // 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                self.shapes[layer].append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, "wire"))


LAYER_WIDTHS = {}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--start", required=True, help="layout after the scan swap, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--chains", help="file to list the traced chains in")
    parser.add_argument("--unscanned", help="the scan swap's list of the registers that it left unscanned")
    args = parser.parse_args()
    report = Report()

    print(f"reading settings {args.settings}", flush=True)
    settings = read_settings(args.settings)
    lef = Lef()
    lef_files = [settings["flow(tech_lef)"], *settings["flow(cell_lefs)"].split(), *settings["flow(macro_lefs)"].split()]
    for path in lef_files:
        print(f"reading {path}", flush=True)
        lef.read(path)
    for name, layer in lef.layers.items():
        if layer["type"] == "ROUTING" and layer["width"]:
            LAYER_WIDTHS[name] = layer["width"]

    print(f"reading {args.placed}", flush=True)
    layout = Def(args.placed)
    units = layout.units
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", Path(args.placed).read_text(), re.M)
    site_height = round(lef.macros[settings["flow(tap)"]]["size"][1] * units)
    core = (
        min(int(row[0]) for row in rows),
        min(int(row[1]) for row in rows),
        max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows),
        max(int(row[1]) for row in rows) + site_height,
    )
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    # Outline
    aspect = core_width / core_height
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f} for {ASPECT}")

    # Utilization
    def area(components, skip_taps):
        cells = macros = 0.0
        for component in components.values():
            macro = lef.macros.get(component["master"])
            if macro is None or re.match(r"(FILLER|DECAP)", component["master"]):
                continue
            size = macro["size"][0] * macro["size"][1]
            if macro["class"] and macro["class"].startswith("BLOCK"):
                macros += size
            elif not (skip_taps and macro["class"] and "WELLTAP" in macro["class"]):
                cells += size
        return cells, macros

    print(f"reading {args.start}", flush=True)
    start = Def(args.start) if args.start != args.placed else layout
    cells, macros = area(start.components, skip_taps=True)
    start_utilization = 100.0 * (cells + macros) / (core_width * core_height)
    report.check("starting utilization", abs(start_utilization - START_UTILIZATION) <= START_TOLERANCE,
                 f"{start_utilization:.1f} % ({cells:.0f} um2 of cells with scan flops, {macros:.0f} um2 of macros) "
                 f"for {START_UTILIZATION} +- {START_TOLERANCE} %")
    cells, macros = area(layout.components, skip_taps=False)
    report.note("placed utilization", f"{100.0 * (cells + macros) / (core_width * core_height):.1f} % with taps, "
                f"without fillers, of {len(layout.components)} instances")
    flavours = defaultdict(int)
    for component in layout.components.values():
        match = re.search(r"_ASAP7_75t_(\w+)$", component["master"])
        if re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        if match:
            flavours[match.group(1)] += 1
    slvt = 100.0 * flavours.get("SL", 0) / max(1, sum(flavours.values()))
    report.check("SLVT share", slvt <= SLVT_SHARE, ", ".join(f"{flavour}VT {100.0 * count / sum(flavours.values()):.1f} %"
                                                           for flavour, count in sorted(flavours.items()))
                 + f", SLVT {SLVT_SHARE:.0f} % at most")
    unplaced = [name for name, component in layout.components.items() if not component["placed"]]
    report.check("placement", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:5]}")

    # Macros
    halo = float(settings["macros(halo)"]) * units
    macro_boxes = {}
    for name, component in layout.components.items():
        macro = lef.macros.get(component["master"])
        if macro and macro["class"] and macro["class"].startswith("BLOCK"):
            width, height = (macro["size"][0] * units, macro["size"][1] * units)
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + round(width), component["y"] + round(height))
            signal_x = [rect[1] for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
            pins_west = max(signal_x) < macro["size"][0] / 2
            pin_side = "west" if pins_west == (component["orient"] == "N") else "east"
            macro_boxes[name] = {"box": box, "orient": component["orient"], "pin_side": pin_side, "master": component["master"]}
    bad_orient = [f"{name} {info['orient']}" for name, info in macro_boxes.items() if info["orient"] not in ALLOWED_ORIENTS]
    report.check("macro orientation", bool(macro_boxes) and not bad_orient,
                 f"{len(macro_boxes)} macros, not N or FN: {bad_orient}")

    for row, units_in_row in MACRO_UNITS.items():
        edge = core[3] if row == "north" else core[1]
        found = []
        for unit in units_in_row:
            names = [name for name in macro_boxes if re.match(rf"{unit}[./]", name)]
            if len(names) != 1:
                report.check(f"macro of {unit}", False, f"{len(names)} macros found")
                continue
            box = macro_boxes[names[0]]["box"]
            flush = box[3] == edge if row == "north" else box[1] == edge
            report.check(f"macro of {unit}", flush, f"{names[0]} at {box[0] / units:.3f} {box[1] / units:.3f}, "
                         f"{'flush with' if flush else 'off'} the {row} core edge")
            found.append(names[0])
        ordered = sorted(found, key=lambda name: macro_boxes[name]["box"][0])
        for west, east in zip(ordered[0::2], ordered[1::2]):
            channel = (macro_boxes[east]["box"][0] - macro_boxes[west]["box"][2]) / units
            facing = macro_boxes[west]["pin_side"] == "east" and macro_boxes[east]["pin_side"] == "west"
            report.check(f"channel {west} {east}", facing and CHANNEL_MIN <= channel <= CHANNEL_MAX,
                         f"{channel:.2f} um between pin edges that {'face' if facing else 'do not face'} each other")

    # Keep-outs
    intruders = []
    for name, component in layout.components.items():
        if name in macro_boxes or not component["placed"]:
            continue
        macro = lef.macros.get(component["master"])
        if macro is None:
            continue
        box = (component["x"], component["y"], component["x"] + macro["size"][0] * units, component["y"] + macro["size"][1] * units)
        for macro_name, info in macro_boxes.items():
            x0, y0, x1, y1 = info["box"]
            if overlaps(box, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)):
                intruders.append(f"{name} at {macro_name}")
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo / units:.2f} um of a macro {intruders[:5]}")
    soft = [blockage for blockage in layout.blockages if blockage["kind"] == "placement" and blockage["soft"]]
    report.check("channel mouths", len(soft) >= 4, f"{len(soft)} soft placement blockages over the channel mouths")

    # Lane receivers in their regions, beside their pins
    def cell_box(component):
        width, height = lef.macros[component["master"]]["size"] if component["master"] in lef.macros else (0.0, 0.0)
        return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))

    def inside(box, area):
        return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]

    lane_areas = {}
    for lane in range(4):
        boxes = layout.regions.get(f"lane_rx{lane}", [])
        if not boxes:
            report.check(f"lane region {lane}", False, f"no region lane_rx{lane}")
            continue
        area = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        lane_areas[lane] = area
        pins = [pin["y"] for port, pin in layout.pins.items() if pin["y"] is not None
                and re.match(rf"lane{lane}_|lane_clk{lane}$|lane_rst_n{lane}$", port)]
        cells = {name: cell_box(component) for name, component in layout.components.items()
                 if name.startswith(f"u_lane_rx{lane}.") and component["placed"]}
        outside = sorted(name for name, box in cells.items() if not inside(box, area))
        band_top = core[3] - lane * (core[3] - core[1]) / 4
        band_bottom = band_top - (core[3] - core[1]) / 4
        in_strip = (area[0] >= core[0] and area[2] <= core[0] + LANE_STRIP * units
                    and area[1] >= band_bottom and area[3] <= band_top)
        facing = bool(pins) and area[1] <= sum(pins) / len(pins) <= area[3]
        report.check(f"lane region {lane}", bool(cells) and in_strip and facing and not outside,
                     f"x {area[0] / units:.1f} to {area[2] / units:.1f}, y {area[1] / units:.1f} to {area[3] / units:.1f} um "
                     f"({'in' if in_strip else 'outside'} its band of the {LANE_STRIP:.0f} um west strip, "
                     f"{'facing' if facing else 'not facing'} its {len(pins)} pins), "
                     f"{len(outside)} of {len(cells)} cells outside {outside[:3]}")

    # Gray pointer groups
    for lane in range(4):
        for pointer in ("write", "read"):
            sources = [name for name in layout.components if re.match(rf"u_lane_rx{lane}\.{pointer}_gray\[\d+\]", name)]
            stages = [name for name in layout.components
                      if re.match(rf"u_lane_rx{lane}\.g_{pointer}_gray_sync\[\d+\]\.u_sync\.sync_stage1", name)]
            boxes = [cell_box(layout.components[name]) for name in sources + stages if layout.components[name]["placed"]]
            if not sources or len(sources) != len(stages) or len(boxes) != len(sources) + len(stages):
                report.check(f"gray group u_lane_rx{lane} {pointer}", False,
                             f"{len(sources)} source flops, {len(stages)} first stages, {len(boxes)} placed")
                continue
            width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
            height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units
            report.check(f"gray group u_lane_rx{lane} {pointer}", width + height <= GRAY_HALF_PERIMETER,
                         f"{len(sources)} bits in {width:.2f} x {height:.2f} um, half perimeter "
                         f"{width + height:.2f} um for {GRAY_HALF_PERIMETER:.0f} um at most")

    # Lane trees, traced from the clock pin through buffers and clock gates
    instance_pins = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            instance_pins.setdefault(instance, {})[pin] = net
    for lane in range(4):
        nets = [net for net, connections in layout.nets.items() if ("PIN", f"lane_clk{lane}") in connections]
        seen = set()
        buffers = []
        sinks = []
        while nets:
            net = nets.pop()
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN" or instance in seen or pin not in ("A", "CLK"):
                    continue
                seen.add(instance)
                master = layout.components.get(instance, {}).get("master", "")
                output = instance_pins.get(instance, {}).get("GCLK" if master.startswith("ICG") else "Y")
                if re.match(r"(BUF|INV|ICG)", master) and output:
                    buffers.append(instance)
                    nets.append(output)
                else:
                    sinks.append(instance)
        boxes = [cell_box(layout.components[name]) for name in buffers + sinks if name in layout.components]
        area = lane_areas.get(lane)
        if not sinks or area is None:
            report.check(f"lane tree {lane}", False, f"{len(sinks)} sinks found, region {'found' if area else 'missing'}")
            continue
        outside = [name for name, box in zip(buffers + sinks, boxes) if not inside(box, area)]
        report.check(f"lane tree {lane}", not outside,
                     f"{len(buffers)} buffers and clock gates, {len(sinks)} sinks in x {min(box[0] for box in boxes) / units:.1f} to "
                     f"{max(box[2] for box in boxes) / units:.1f}, y {min(box[1] for box in boxes) / units:.1f} to "
                     f"{max(box[3] for box in boxes) / units:.1f} um, {len(outside)} outside its region {outside[:3]}")

    # Pin sides
    middle = (core[1] + core[3]) / 2
    lane_height = (core[3] - core[1]) / 4
    row_ends = {row: max((macro_boxes[name]["box"][2] for name in macro_boxes
                          if any(re.match(rf"{unit}[./]", name) for unit in units_in_row)), default=core[0])
                for row, units_in_row in MACRO_UNITS.items()}

    def expected_side(port):
        match = re.match(r"lane(\d)_|lane_clk(\d)$|lane_rst_n(\d)$", port)
        if match:
            lane = int(next(group for group in match.groups() if group is not None))
            top = core[3] - lane * lane_height
            return "west", lambda x, y: top - lane_height <= y <= top, f"lane band {lane}"
        if port.startswith("s_axis_c"):
            return "north", lambda x, y: x >= row_ends["north"], "east of the band 0 macros"
        match = re.match(r"m_axis_c(\d)_", port)
        if match:
            north = int(match.group(1)) < 2
            return "east", (lambda x, y: y >= middle) if north else (lambda x, y: y < middle), \
                "north half" if north else "south half"
        if re.match(r"(reg_|cfg_clk$|cfg_rst_n$|core_clk$|core_rst_n$|scan_en$|test_mode$|scan_in|scan_out)", port):
            return "south", lambda x, y: x >= row_ends["south"], "east of the band 1 macros"
        return None, None, None

    misplaced = []
    for port, pin in layout.pins.items():
        if port in ("VDD", "VSS"):
            continue
        side, where, label = expected_side(port)
        if side is None:
            misplaced.append(f"{port} has no side")
            continue
        if pin["x"] is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        actual = ("west" if x <= layout.die[0] + units else "east" if x >= layout.die[2] - units
                  else "south" if y <= layout.die[1] + units else "north" if y >= layout.die[3] - units else "inside")
        if actual != side or not where(x, y):
            misplaced.append(f"{port} on {actual} at {x / units:.1f} {y / units:.1f}, wants {side} {label}")
    report.check("pin sides", not misplaced, f"{len(misplaced)} pins misplaced {misplaced[:5]}")

    # Routing layers
    signal_layers = settings["flow(signal_layers)"].split("-")
    clock_layers = settings["flow(clock_layers)"].split("-")
    numbers = [layer_number(layer) for layer in signal_layers + clock_layers]
    report.check("routing layers", all(number is not None and 1 <= number <= TOP_LAYER for number in numbers),
                 f"signals {settings['flow(signal_layers)']}, clocks {settings['flow(clock_layers)']}, M1 to M{TOP_LAYER} allowed")
    above = sorted(layer for layer, shapes in layout.shapes.items()
                   if shapes and ((layer_number(layer) or 0) > TOP_LAYER or layer in ("Pad", "V7", "V8", "V9")))
    report.check("top layer", not above, f"shapes on {above or 'no layer'} above M{TOP_LAYER}")

    # Reserved M7 bands
    m7 = lef.layers["M7"]
    pitch = round(m7["pitch"] * units)
    spacing = round(m7["spacing"] * units)
    track_sets = [track for track in layout.tracks.get("M7", []) if track[0] == "X"]
    if not track_sets:
        report.check("M7 bands", False, "no M7 tracks in the layout")
    else:
        _, start_x, count, step = track_sets[0]
        positions = [start_x + index * step for index in range(count)]
        shapes = sorted((shape[0], shape[2], shape[4]) for shape in layout.shapes.get("M7", []))
        spans = []
        for x0, x1, _ in shapes:
            if spans and x0 <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], x1)
            else:
                spans.append([x0, x1])
        starts = [span[0] for span in spans]
        half = pitch // 2
        free = []
        for x in positions:
            index = bisect.bisect_left(starts, x + half) - 1
            free.append(index < 0 or spans[index][1] <= x - half)
        share = sum(free) / len(positions)
        report.check("M7 reserved share", share >= RESERVED_SHARE,
                     f"{sum(free)} of {len(positions)} M7 tracks free of any shape ({100 * share:.1f} %)")
        band_width = BAND_TRACKS * pitch
        band_pitch = BAND_PITCH_TRACKS * pitch
        faults = []
        bands = 0
        for band_start in range(layout.die[0], layout.die[2], band_pitch):
            band = (band_start, min(band_start + band_width, layout.die[2]))
            bands += 1
            first = bisect.bisect_left(shapes, (band[0] - spacing - 10 * band_width,))
            hits = [owner for x0, x1, owner in shapes[first:] if x0 < band[1] + spacing and band[0] - spacing < x1]
            blocked = any(blockage["kind"] == "routing" and blockage["layer"] == "M7"
                          and blockage["box"][0] <= band[0] and blockage["box"][2] >= band[1]
                          and blockage["box"][1] <= layout.die[1] and blockage["box"][3] >= layout.die[3]
                          for blockage in layout.blockages)
            if hits:
                faults.append(f"band at {band[0] / units:.3f} um holds {hits[0]}")
            if not blocked:
                faults.append(f"band at {band[0] / units:.3f} um has no routing blockage")
        report.check("M7 bands", not faults,
                     f"{bands} bands of {BAND_TRACKS} tracks at a pitch of {BAND_PITCH_TRACKS}, {len(faults)} faults {faults[:4]}")

    # Scan chains
    masters = {name: component["master"] for name, component in layout.components.items()}
    pin_nets = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT_PORT"
        macro = lef.macros.get(masters.get(instance))
        return macro["pins"].get(pin, {}).get("direction") if macro else None

    def clock_of(instance):
        net = pin_nets.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in layout.nets[net] if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in layout.nets[net] if inst != "PIN" and direction(inst, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            inputs = [pin for pin in CLOCK_PATH_PINS if (driver, pin) in pin_nets]
            if not inputs:
                return None
            net = pin_nets[(driver, inputs[0])]
        return None

    def follow(net):
        """Scan inputs and scan outputs behind a net, through buffers and inverters, with their inversions."""
        found = []
        pending = [(net, 0)]
        for _ in range(16):
            following = []
            for current, inversions in pending:
                for inst, pin in layout.nets.get(current, []):
                    if inst == "PIN":
                        found.append(("PIN", pin, inversions))
                    elif pin == "SI":
                        found.append((inst, pin, inversions))
                    elif direction(inst, pin) == "INPUT" and re.match(r"(BUF|HB|INV)", masters.get(inst, "")):
                        output = pin_nets.get((inst, "Y"))
                        if output is not None:
                            following.append((output, inversions + masters[inst].startswith("INV")))
            pending = following
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    chained = {}
    faults = []
    listing = ["# chain\tposition\tinstance\tinversions_at_si"]
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        chain = []
        inversions = 0
        ends = False
        while net is not None:
            reached = [item for item in follow(net) if item[0] != "PIN" or item[1] == f"scan_out[{index}]"]
            if len(reached) != 1:
                break
            inst, pin, extra = reached[0]
            inversions += extra
            if inst == "PIN":
                ends = bool(chain)
                break
            if inst in chained or inst in chain:
                faults.append(f"chain {index} loops at {inst}")
                break
            chain.append(inst)
            listing.append(f"{index}\t{len(chain) - 1}\t{inst}\t{inversions}")
            inversions += 1
            net = pin_nets.get((inst, "QN"))
        if not ends:
            faults.append(f"chain {index} broken after {len(chain)} flops")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {clock}:
            faults.append(f"chain {index} clocked by {sorted(map(str, clocks))}, wants {clock}")
        if chain and ("sync_stage1" in chain[-1] or "hold_stage1" in chain[-1]):
            faults.append(f"chain {index} ends on {chain[-1]}")
        for flop in chain:
            chained[flop] = index
        report.note(f"chain {index}", f"{clock}, {len(chain)} flops, scan_out {'inverted' if inversions % 2 else 'true'}")
        listing.append(f"{index}\tscan_out\tscan_out[{index}]\t{inversions}")
    left_out = sorted(scan_flops - set(chained))
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, such as {left_out[:3]}")
    report.check("scan chains", not faults, f"{len(CHAIN_CLOCKS)} chains over {len(chained)} of {len(scan_flops)} "
                 f"scan flops, {len(faults)} faults {faults[:4]}")

    # Registers out of the chains: exactly the reset synchronizers' asynchronous stages, in the layout and in
    # the scan swap's list
    def register_name(instance):
        return re.sub(r"\$.*$", "", instance.replace("\\", ""))

    registers = {name for name, master in masters.items() if re.match(r"(DFF|SDF)", master)}
    plain = sorted(register_name(name) for name in registers if not masters[name].startswith("SDF"))
    faults = []
    if plain != UNSCANNED:
        faults.append(f"layout: {len(plain)} registers without scan, {sorted(set(plain) - set(UNSCANNED))[:3]} "
                      f"not reset synchronizer stages, {sorted(set(UNSCANNED) - set(plain))[:3]} missing")
    if args.unscanned:
        listed = sorted(register_name(line.split("\t")[0]) for line in Path(args.unscanned).read_text().splitlines()
                        if line.strip())
        if listed != UNSCANNED:
            faults.append(f"{args.unscanned}: {len(listed)} registers, {sorted(set(listed) - set(UNSCANNED))[:3]} "
                          f"not reset synchronizer stages, {sorted(set(UNSCANNED) - set(listed))[:3]} missing")
    report.check("unscanned registers", not faults,
                 f"{len(registers) - len(plain)} of {len(registers)} registers scanned, {len(plain)} left out "
                 f"for {len(UNSCANNED)} reset synchronizer stages, {len(faults)} faults {faults[:2]}")

    if args.chains:
        Path(args.chains).write_text("\n".join(listing) + "\n")
        print(f"wrote {args.chains}", flush=True)

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} checks", flush=True)
        return 1
    print("FLOORPLAN CHECK PASSED", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
