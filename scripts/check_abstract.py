#!/usr/bin/env python3
# Abstract band check

import argparse
import sys

from check_floorplan import Lef, read_settings

LAYER = "M7"
SHOWN = 4


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for word in line.split("#")[0].replace(";", " ; ").split():
                yield number, word


class Abstract:
    """The one macro of a block LEF, with its M7 shapes in the macro's own frame."""

    def __init__(self, path, name):
        self.units = 1000
        self.size = None
        self.origin = (0.0, 0.0)
        self.shapes = []
        self.found = False
        self._words = tokens(path)
        self._read(name)
        if not self.found:
            raise LefError(f"{path} has no macro {name}")
        if self.size is None:
            raise LefError(f"macro {name} has no SIZE")

    def _next(self):
        try:
            return next(self._words)
        except StopIteration:
            raise LefError("the file ends inside a statement") from None

    def _statement(self):
        words = []
        while True:
            _, word = self._next()
            if word == ";":
                return words
            words.append(word)

    def _read(self, name):
        for line, word in self._words:
            if word == "UNITS":
                self._read_units()
            elif word == "MACRO":
                _, macro = self._next()
                if macro == name:
                    self.found = True
                    self._read_macro(name)
                else:
                    self._skip_to_end(macro)
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self._statement()
            elif word == "END":
                _, what = self._next()
                if what != "LIBRARY":
                    raise LefError(f"line {line}: END {what} outside a section")
            else:
                raise LefError(f"line {line}: unexpected {word}")

    def _read_units(self):
        while True:
            line, word = self._next()
            if word == "END":
                self._next()
                return
            words = [word] + self._statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(words[2])

    def _skip_to_end(self, name):
        while True:
            _, word = self._next()
            if word == "END":
                _, what = self._next()
                if what == name:
                    return

    def _read_macro(self, name):
        while True:
            line, word = self._next()
            if word == "END":
                _, what = self._next()
                if what != name:
                    raise LefError(f"line {line}: END {what} inside macro {name}")
                return
            if word == "SIZE":
                words = self._statement()
                self.size = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                words = self._statement()
                self.origin = (float(words[0]), float(words[1]))
            elif word == "PIN":
                _, pin = self._next()
                self._read_pin(pin)
            elif word == "OBS":
                self._read_geometry("OBS")
            else:
                self._statement()

    def _read_pin(self, pin):
        while True:
            line, word = self._next()
            if word == "END":
                _, what = self._next()
                if what != pin:
                    raise LefError(f"line {line}: END {what} inside pin {pin}")
                return
            if word == "PORT":
                self._read_geometry(f"pin {pin}")
            else:
                self._statement()

    def _read_geometry(self, owner):
        layer = None
        while True:
            line, word = self._next()
            if word == "END":
                return
            words = self._statement()
            if word == "LAYER":
                layer = words[0]
                continue
            # A via may hold M7 whatever the layer before it, and its shapes are not in this file.
            if word == "VIA" or (word not in ("RECT", "POLYGON") and layer == LAYER):
                raise LefError(f"line {line}: {word} in the geometry of {owner} is not read by this check")
            if word not in ("RECT", "POLYGON"):
                continue
            if layer != LAYER:
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [float(value) for value in words]
            if len(values) < 4 or len(values) % 2:
                raise LefError(f"line {line}: {word} of {owner} has {len(values)} coordinates")
            # A polygon counts by its bounding box, which can only widen it.
            xs = [round((x + self.origin[0]) * self.units) for x in values[0::2]]
            ys = [round((y + self.origin[1]) * self.units) for y in values[1::2]]
            self.shapes.append((min(xs), min(ys), max(xs), max(ys), owner, line))


def main():
    parser = argparse.ArgumentParser(description="Check that no M7 shape of the abstract lies in a reserved band")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    top = settings["flow(top)"]
    technology = Lef()
    technology.read(settings["flow(tech_lef)"])
    try:
        abstract = Abstract(args.lef, top)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL reading {args.lef}: {error}", flush=True)
        print("ABSTRACT CHECK FAILED", flush=True)
        return 1

    # Bands, in M7 tracks from the die's west edge
    units = abstract.units
    pitch = round(technology.layers[LAYER]["pitch"] * units)
    band_width = int(settings["floorplan(m7_band_width)"]) * pitch
    band_pitch = int(settings["floorplan(m7_band_pitch)"]) * pitch
    die_width = round(abstract.size[0] * units)
    bands = [(x, min(x + band_width, die_width)) for x in range(0, die_width, band_pitch)]
    print(f"INFO abstract: {top}, {abstract.size[0]:.3f} x {abstract.size[1]:.3f} um, "
          f"{len(abstract.shapes)} {LAYER} shapes", flush=True)
    print(f"INFO bands: {len(bands)} of {band_width / units:.3f} um at a pitch of {band_pitch / units:.3f} um, "
          f"from {settings['floorplan(m7_band_width)']} and {settings['floorplan(m7_band_pitch)']} "
          f"tracks of {pitch / units:.3f} um", flush=True)

    failures = 0
    if not abstract.shapes:
        print(f"FAIL {LAYER} shapes: none, where the supply straps should be", flush=True)
        failures += 1

    # Shapes in the bands
    blocked = []
    nearest = None
    for index, (start, end) in enumerate(bands):
        hits = [shape for shape in abstract.shapes if shape[0] < end and start < shape[2]]
        if hits:
            x0, y0, x1, y1, owner, line = hits[0]
            blocked.append(f"band {index} at {start / units:.3f} um: {len(hits)} shapes, such as {owner} "
                           f"({x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}, line {line})")
        for shape in abstract.shapes:
            gap = max(start - shape[2], shape[0] - end)
            if gap >= 0 and (nearest is None or gap < nearest):
                nearest = gap
    for fault in blocked[:SHOWN]:
        print(f"INFO {fault}", flush=True)
    if blocked:
        print(f"FAIL M7 bands: {len(blocked)} of {len(bands)} bands hold pin or obstruction shapes", flush=True)
        failures += 1
    else:
        clearance = "no shape beside them" if nearest is None else f"nearest shape {nearest / units:.3f} um away"
        print(f"PASS M7 bands: {len(bands)} of {len(bands)} bands free of pin and obstruction shapes, "
              f"{clearance}", flush=True)

    if failures:
        print("ABSTRACT CHECK FAILED", flush=True)
        return 1
    print("ABSTRACT CHECK PASSED", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
