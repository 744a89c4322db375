#!/usr/bin/env python3
# Synchronizer MTBF

import argparse
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import string
import subprocess
import sys
import threading
import time
from pathlib import Path

import layout_check

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("ASAP7_KIT", "/opt/pdk/asap7"))
DECK = ROOT / "tests" / "mtbf" / "sdfh_metastable.sp"
CELL = "SDFHx1_ASAP7_75t_{flavour}"
PORTS = ["clk", "d", "se", "si", "qn", "vdd", "vss"]
FLAVOURS = ["R", "L", "SL"]
EDGES = ["rise", "fall"]

GRADES = {"813.80": "1228.8 MHz", "941.18": "1062.5 MHz"}
LANE_HZ = 245.76e6 * (1 + 100e-6)
LANES = 4
POINTER_WIDTH = 5
LANE_SYNCHRONIZERS = LANES * (POINTER_WIDTH + 2)
# The register request level is a cfg_clk flop, taken at one change every cfg_clk cycle at 125 MHz, more than
# the handshake allows
CFG_HZ = 125e6
REQUEST_SYNCHRONIZER = "u_bridge.u_request_sync"
SYNCHRONIZERS = LANE_SYNCHRONIZERS + 1
CROSSING_CLASSES = ("synchronizer", "held")
YEAR_S = 365.25 * 24 * 3600

# Bound: fewer than one miss among RADIOS radios over LIFE_YEARS, with BLOCKS blocks a chip and a chip a radio
RADIOS = 1e6
LIFE_YEARS = 20
BLOCKS = 4
CHIP_BOUND_YEARS = RADIOS * LIFE_YEARS


class CheckError(Exception):
    pass


def progress(message):
    print(f"mtbf: {message}", flush=True)


# Cell netlist

def spice_cards(path):
    cards = []
    for raw in Path(path).read_text().splitlines():
        text = re.split(r"\s\$", raw)[0].rstrip()
        if text.startswith("+"):
            if cards:
                cards[-1] += " " + text[1:].strip()
            continue
        if text.strip() and not text.lstrip().startswith("*"):
            cards.append(text.strip())
    return cards


def read_subcircuits(path):
    subcircuits = {}
    current = None
    for card in spice_cards(path):
        words = card.split()
        head = words[0].lower()
        if head == ".subckt":
            current = words[1].lower()
            subcircuits[current] = {"ports": [word.lower() for word in words[2:]], "cards": []}
        elif head == ".ends":
            current = None
        elif current:
            subcircuits[current]["cards"].append(words)
    return subcircuits


def flatten(subcircuits, name, nodes, prefix, elements):
    cell = subcircuits[name]
    mapping = dict(zip(cell["ports"], nodes))

    def node(word):
        word = word.lower()
        return "vss" if word in ("0", "gnd") else mapping.get(word, prefix + word)

    for words in cell["cards"]:
        kind = words[0][0].lower()
        if kind == "x":
            inner = words[-1].lower()
            count = len(subcircuits[inner]["ports"])
            flatten(subcircuits, inner, [node(word) for word in words[1:1 + count]],
                    prefix + words[0].lower() + ".", elements)
        elif kind == "m":
            parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
            elements.append(("n", prefix + words[0].lower(), [node(word) for word in words[1:5]],
                             [words[5].lower()] + parameters))
        elif kind in "rc":
            elements.append((kind, prefix + words[0].lower(), [node(word) for word in words[1:3]], [words[3]]))
        else:
            raise CheckError(f"{name} holds a card {words[0]} that the rewrite does not know")


def write_cell(source, cell, target):
    """Write the kit's cell as one flat subcircuit that ngspice can run on the OSDI model."""
    subcircuits = read_subcircuits(source)
    if cell.lower() not in subcircuits:
        raise CheckError(f"{source} has no subcircuit {cell}")
    top = subcircuits[cell.lower()]
    if sorted(top["ports"]) != sorted(PORTS):
        raise CheckError(f"{cell} in {source} has ports {top['ports']}")
    elements = []
    flatten(subcircuits, cell.lower(), top["ports"], "", elements)

    # Short the extracted resistors
    # They are 104 ohms at most against transistor channels of kilohms, and with them in place a single
    # run took minutes instead of a second.
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for kind, _, nodes, _ in elements:
        if kind != "r":
            continue
        first, second = find(nodes[0]), find(nodes[1])
        if first == second:
            continue
        if first in PORTS and second in PORTS:
            raise CheckError(f"resistors of {cell} join ports {first} and {second}")
        if second in PORTS:
            first, second = second, first
        parent[second] = first

    lines = [f".subckt {cell} " + " ".join(PORTS)]
    counts = {"n": 0, "c": 0}
    for kind, name, nodes, rest in elements:
        if kind == "r":
            continue
        nodes = [find(node) for node in nodes]
        if kind == "c" and nodes[0] == nodes[1]:
            continue
        counts[kind] += 1
        lines.append(("N" if kind == "n" else "C") + re.sub(r"[^a-z0-9_]", "_", name) + " " + " ".join(nodes + rest))
    lines.append(".ends")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    return counts["n"], counts["c"]


# One ngspice run

class Bench:
    def __init__(self, options, flavour, edge, work):
        self.options = options
        self.flavour = flavour
        self.edge = edge
        self.work = work
        self.cell = CELL.format(flavour=flavour)
        self.netlist = work / f"{self.cell}.sp"
        self.template = string.Template(DECK.read_text())
        self.runs = 0

    def run(self, offset):
        """Run with the data edge OFFSET seconds ahead of the clock edge.

        Return whether the new value was captured, QN's exit time and its crossing of half the supply,
        both in seconds after the clock edge.
        """
        options = self.options
        supply = options.supply
        clock_ramp = options.clock_slew / 0.8
        data_ramp = options.data_slew * 1e-12 / 0.8
        edge = options.clock_edge
        middle = edge * 1e-12 - offset
        rising = self.edge == "rise"
        values = {
            "models": KIT / "models" / "ngspice" / f"7nm_{options.corner}.pm",
            "cell_netlist": self.netlist,
            "temperature": options.temperature,
            "reltol": options.reltol,
            "supply": supply,
            "first_rise_start": f"{edge / 8 - clock_ramp / 2:.3f}",
            "first_rise_end": f"{edge / 8 + clock_ramp / 2:.3f}",
            "fall_start": f"{edge / 2 - clock_ramp / 2:.3f}",
            "fall_end": f"{edge / 2 + clock_ramp / 2:.3f}",
            "rise_start": f"{edge - clock_ramp / 2:.3f}",
            "rise_end": f"{edge + clock_ramp / 2:.3f}",
            "offset": f"{offset:.6e}",
            "data_old": 0 if rising else supply,
            "data_new": supply if rising else 0,
            "data_start": repr(middle - data_ramp / 2),
            "data_end": repr(middle + data_ramp / 2),
            "cell": self.cell,
            "stop": f"{edge + options.window:.0f}",
            "low_level": f"{0.25 * supply:.4f}",
            "high_level": f"{0.75 * supply:.4f}",
            "mid_level": f"{0.5 * supply:.4f}",
        }
        deck = self.work / f"{self.cell}_{self.edge}.sp"
        deck.write_text(self.template.substitute(values))
        result = subprocess.run([options.ngspice, "-b", deck.name], cwd=self.work,
                                capture_output=True, text=True, timeout=600)
        self.runs += 1
        measured = dict(re.findall(r"^(\w+)\s+=\s+(\S+)", result.stdout, re.M))
        if "final" not in measured:
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
            raise CheckError(f"ngspice gave no result for {deck} at offset {offset:.6e} s:\n{tail}")
        final = float(measured["final"])
        captured = final < 0.5 * supply if rising else final > 0.5 * supply

        # Take the time at which QN leaves the band of 25% to 75% of the supply for the value that the flop
        # settles to. A last crossing before the sampling edge belongs to the first edge and is no exit.
        exit_name = ("low_exit" if rising else "high_exit") if captured else ("high_exit" if rising else "low_exit")
        exit_time = measured.get(exit_name)
        resolved = float(exit_time) - edge * 1e-12 if exit_time else None
        if resolved is not None and resolved <= 0:
            resolved = None
        middle_cross = measured.get("mid_cross")
        return captured, resolved, float(middle_cross) - edge * 1e-12 if middle_cross else None


def fit_side(points):
    """Fit t = t0 - tau * ln(delta) by least squares; return tau, t0 and the largest residual."""
    xs = [math.log(delta) for delta, _ in points]
    ys = [resolved for _, resolved in points]
    count = len(points)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    intercept = mean_y - slope * mean_x
    residual = max(abs(y - (intercept + slope * x)) for x, y in zip(xs, ys))
    return -slope, intercept, residual


def characterize_edge(options, flavour, edge, work):
    bench = Bench(options, flavour, edge, work)
    label = f"{bench.cell} data {edge}"
    started = time.time()

    # Clock to QN far from the setup point
    captured, nominal, nominal_cq = bench.run(options.early_offset * 1e-12)
    if not captured or nominal is None:
        raise CheckError(f"{label}: the data {options.early_offset} ps ahead of the clock was not captured")
    missed, _, _ = bench.run(options.late_offset * 1e-12)
    if missed:
        raise CheckError(f"{label}: the data {-options.late_offset} ps after the clock was captured")

    # Bisect for the data-to-clock offset that splits captured from missed
    early, late = options.early_offset * 1e-12, options.late_offset * 1e-12
    while early - late > options.resolution:
        middle = (early + late) / 2
        if bench.run(middle)[0]:
            early = middle
        else:
            late = middle
    setup = (early + late) / 2
    progress(f"{label}: clock to QN {nominal_cq * 1e12:.2f} ps, setup point {setup * 1e12:.4f} ps "
             f"after {bench.runs} runs")

    # Sweep both sides of the setup point
    sides = {"captured": [], "missed": []}
    exponents = [options.sweep_from + step * 0.5 for step in range(int((options.sweep_to - options.sweep_from) * 2) + 1)]
    for exponent in exponents:
        delta = 10 ** exponent
        for side, offset in (("captured", setup + delta), ("missed", setup - delta)):
            captured, resolved, _ = bench.run(offset)
            if captured != (side == "captured"):
                raise CheckError(f"{label}: the run {delta:.1e} s on the {side} side of the setup point "
                                 f"settled the other way; the setup point is not resolved to {options.resolution:.0e} s")
            if resolved is not None:
                sides[side].append([delta, resolved])

    # Fit each side that shows a delayed exit, and take the aperture from the fitted lines
    result = {"clock_to_q_ps": nominal_cq * 1e12, "nominal_exit_ps": nominal * 1e12, "setup_point_ps": setup * 1e12,
              "runs": bench.runs, "points": {}, "fits": {}}
    aperture = 0.0
    for side, points in sides.items():
        result["points"][side] = [[delta, resolved * 1e12] for delta, resolved in points]
        fitted = [(delta, resolved) for delta, resolved in points if options.fit_from <= delta <= options.fit_to]
        if len(fitted) < 3:
            continue
        tau, intercept, residual = fit_side(fitted)
        side_aperture = math.exp((intercept - nominal) / tau)
        aperture += side_aperture
        result["fits"][side] = {"tau_ps": tau * 1e12, "t0_ps": intercept * 1e12, "points": len(fitted),
                                "largest_residual_ps": residual * 1e12, "aperture_ps": side_aperture * 1e12}
    if not result["fits"]:
        raise CheckError(f"{label}: no side of the setup point gave three delayed exits to fit")
    result["tau_ps"] = max(fit["tau_ps"] for fit in result["fits"].values())
    result["aperture_ps"] = aperture * 1e12
    exits = ", ".join(f"{len(points)} delayed exits on the {side} side" for side, points in sides.items())
    progress(f"{label}: tau {result['tau_ps']:.2f} ps, aperture {result['aperture_ps']:.3g} ps ({exits}), "
             f"{bench.runs} runs in {time.time() - started:.0f} s")
    return result


def characterize(options):
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    # Hold ngspice to one thread, since it otherwise takes two for every run
    (work / ".spiceinit").write_text(f"set num_threads=1\nosdi {KIT / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
    suffix = {"extracted": "sp", "schematic": "cdl"}[options.view]
    for flavour in options.flavours:
        source = KIT / "netlist" / f"asap7sc7p5t_28_{flavour}.{suffix}"
        cell = CELL.format(flavour=flavour)
        devices, capacitors = write_cell(source, cell, work / f"{cell}.sp")
        progress(f"{cell}: {devices} transistors and {capacitors} capacitors from {source}")

    jobs = {}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for flavour in options.flavours:
            for edge in EDGES:
                folder = work / f"{flavour}_{edge}"
                folder.mkdir(exist_ok=True)
                (folder / ".spiceinit").write_text((work / ".spiceinit").read_text())
                (folder / f"{CELL.format(flavour=flavour)}.sp").write_text(
                    (work / f"{CELL.format(flavour=flavour)}.sp").read_text())
                jobs[pool.submit(characterize_edge, options, flavour, edge, folder)] = (flavour, edge)
        for job in concurrent.futures.as_completed(jobs):
            flavour, edge = jobs[job]
            results.setdefault(flavour, {})[edge] = job.result()

    record = {
        "deck": str(DECK.relative_to(ROOT)),
        "command": "make mtbf-characterize",
        "models": str(KIT / "models" / "ngspice" / f"7nm_{options.corner}.pm"),
        "view": options.view,
        "corner": options.corner,
        "supply_v": options.supply,
        "temperature_c": options.temperature,
        "clock_slew_ps": options.clock_slew,
        "data_slew_ps": options.data_slew,
        "reltol": options.reltol,
        "fit_range_s": [options.fit_from, options.fit_to],
        "flops": {flavour: {edge: results[flavour][edge] for edge in EDGES} for flavour in options.flavours},
    }
    Path(options.characterization).parent.mkdir(parents=True, exist_ok=True)
    Path(options.characterization).write_text(json.dumps(record, indent=1) + "\n")
    progress(f"wrote {options.characterization}")
    return 0


# Characterization as read back

def read_characterization(path):
    try:
        record = json.loads(Path(path).read_text())
        flops = {}
        for flavour, edges in record["flops"].items():
            worst = {}
            for edge in EDGES:
                entry = edges[edge]
                tau = float(entry["tau_ps"])
                aperture = float(entry["aperture_ps"])
                if not (0 < tau < 1e3 and 0 < aperture < 1e3):
                    raise ValueError(f"{flavour} data {edge} has tau {tau} ps and aperture {aperture} ps")
                for side, fit in entry["fits"].items():
                    if int(fit["points"]) < 3:
                        raise ValueError(f"{flavour} data {edge} {side} side was fitted on {fit['points']} points")
                worst["tau_ps"] = max(worst.get("tau_ps", 0.0), tau)
                worst["aperture_ps"] = max(worst.get("aperture_ps", 0.0), aperture)
            flops[CELL.format(flavour=flavour)] = worst
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckError(f"cannot read the characterization {path}: {error}")
    return record, flops


# Slack sessions

def grade_folder(options, period):
    return Path(options.work) / f"core_{period}"


def run_slack(options):
    """Time both grades side by side, one session each."""
    layout_check.require_inputs(options.layout, options.spef, options.sdc, options.layout)
    sessions = []
    for period, grade in GRADES.items():
        work = grade_folder(options, period).resolve()
        work.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, CORE_CLK_PERIOD_PS=period, CHECK_TAG="mtbf", CHECK_CORNER="slow",
                           CHECK_WORK=str(work), CHECK_DEF=str(Path(options.layout).resolve()),
                           CHECK_SPEF=str(Path(options.spef).resolve()), CHECK_SDC=str(Path(options.sdc).resolve()))
        command = [options.openroad, "-no_init", "-exit", "-threads", str(max(1, options.threads // len(GRADES))),
                   str(ROOT / "scripts" / "sync_slack.tcl")]
        progress(f"{grade}: timing {options.layout} at SS with core_clk at {period} ps, log in {work / 'slow.log'}")
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        session = {"grade": grade, "process": process, "log": work / "slow.log", "lines": [], "start": time.time()}
        session["echo"] = threading.Thread(target=echo_session, args=(session,))
        session["echo"].start()
        sessions.append(session)

    failed = []
    for session in sessions:
        status = session["process"].wait()
        session["echo"].join()
        if status != 0 or "mtbf: SS done" not in session["lines"]:
            failed.append(f"the {session['grade']} session ended with status {status}, see {session['log']}")
        else:
            progress(f"{session['grade']}: session finished in {time.time() - session['start']:.0f} s")
    if failed:
        raise CheckError("; ".join(failed))


def echo_session(session):
    with open(session["log"], "w") as log:
        for line in session["process"].stdout:
            log.write(line)
            if line.startswith("mtbf:"):
                session["lines"].append(line.strip())
                progress(f"{session['grade']}: {line.strip()[6:]}")


def read_crossings(options, period):
    """The crossings into core_clk that the session found, each with its class."""
    path = grade_folder(options, period) / "crossings_slow.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        crossings = [(row["pin"], row["class"], row["cell"]) for row in rows]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the crossings of {path}: {error}")
    if not crossings:
        raise CheckError(f"{path} lists no crossing into core_clk")
    return path, crossings


def read_slack(options, period):
    path = grade_folder(options, period) / "sync_slow.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        chains = {}
        for row in rows:
            if abs(float(row["period_ps"]) - float(period)) > 0.01:
                raise ValueError(f"{row['synchronizer']} was timed at {row['period_ps']} ps")
            chain = chains.setdefault(row["synchronizer"], {"hops": 0, "slack_ps": 0.0, "cells": set(),
                                                            "first_slack_ps": float(row["slack_ps"])})
            chain["hops"] += 1
            chain["slack_ps"] += float(row["slack_ps"])
            chain["cells"].add(row["cell"])
            chain["arrival_ps"] = float(row["arrival_ps"])
            chain["required_ps"] = float(row["required_ps"])
            chain["setup_ps"] = float(row["setup_ps"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the slack of {path}: {error}")

    # Every crossing must be a synchronizer that was timed or a held word
    crossings_path, crossings = read_crossings(options, period)
    unknown = [pin for pin, kind, _ in crossings if kind not in CROSSING_CLASSES]
    if unknown:
        raise CheckError(f"{crossings_path} lists {len(unknown)} crossings into core_clk that are neither a "
                         f"synchronizer's first stage nor a held word: {', '.join(unknown[:8])}")
    sampled = {pin.split(".sync_stage1")[0] for pin, kind, _ in crossings if kind == "synchronizer"}
    untimed = sorted(sampled - set(chains))
    if untimed:
        raise CheckError(f"{len(untimed)} synchronizers that core_clk samples were not timed in {path}: "
                         f"{', '.join(untimed[:8])}")
    unsampled = sorted(set(chains) - sampled)
    if unsampled:
        raise CheckError(f"{path} times {len(unsampled)} synchronizers that {crossings_path} does not list: "
                         f"{', '.join(unsampled[:8])}")
    if len(chains) != SYNCHRONIZERS:
        raise CheckError(f"{path} holds {len(chains)} synchronizers into core_clk, where {SYNCHRONIZERS} are needed")
    return chains


# Transition rates and MTBF

def transition_hz(name):
    """Most transitions a second of the bit that the synchronizer samples, and whether core_clk samples it
    at a fixed phase (a lane bit) or at a random phase (the register request, from the asynchronous
    cfg_clk)."""
    if name == REQUEST_SYNCHRONIZER:
        return CFG_HZ, "random"
    if re.fullmatch(r"u_lane_rx\d\.(g_write_gray_sync\[\d+\]\.u_sync|u_overflow_sync|u_lane_up_sync)", name):
        gray = re.search(r"g_write_gray_sync\[(\d+)\]", name)
        if gray:
            bit = int(gray.group(1))
            return LANE_HZ / 2 ** min(bit + 1, POINTER_WIDTH - 1), "fixed"
        return LANE_HZ, "fixed"
    raise CheckError(f"{name} is no synchronizer that the check knows")


def short_name(name):
    return name.replace(".u_sync", "").replace(".", " ")


def years(value):
    return f"{value:.2e}"


def span(value):
    """Years, with seconds added where the figure is under a year."""
    return f"{value:.2e} years" + (f" ({value * YEAR_S:.3g} s)" if value < 1 else "")


def evaluate(options, flops, period, chains):
    """MTBF as built, with one more core period, and with one more stage whose hop repeats the first.

    A bit sampled at a fixed phase fails at its transition rate times exp(-t/tau). A bit sampled at a
    random phase fails at its transition rate times the aperture, the core frequency and exp(-t/tau).
    """
    core_hz = 1e12 / float(period)
    rows = []
    for name in sorted(chains):
        chain = chains[name]
        cells = chain["cells"]
        if len(cells) != 1 or next(iter(cells)) not in flops:
            raise CheckError(f"{name} uses {', '.join(sorted(cells))}, which the characterization does not hold")
        flop = flops[next(iter(cells))]
        tau = flop["tau_ps"]
        resolution = chain["slack_ps"] + options.extra_periods * float(period)
        rate, phase = transition_hz(name)
        events = rate if phase == "fixed" else rate * flop["aperture_ps"] * 1e-12 * core_hz
        rows.append({"name": name, "stages": chain["hops"] + 1, "resolution_ps": resolution, "rate_hz": rate,
                     "phase": phase, "cell": next(iter(cells)),
                     "failure_hz": events * math.exp(-resolution / tau),
                     "period_hz": events * math.exp(-(resolution + float(period)) / tau),
                     "stage_hz": events * math.exp(-(resolution + chain["first_slack_ps"]) / tau)})
    result = {"rows": rows}
    for key in ("failure", "period", "stage"):
        for row in rows:
            row[f"{key}_years"] = 1 / row[f"{key}_hz"] / YEAR_S
        block = sum(row[f"{key}_hz"] for row in rows)
        result[f"block_{key}"] = 1 / block / YEAR_S
        result[f"chip_{key}"] = 1 / (BLOCKS * block) / YEAR_S
    result["block"], result["chip"] = result["block_failure"], result["chip_failure"]
    return result


# Report

def characterization_section(record):
    lines = ["Characterization", "----------------", ""]
    lines += [f"The deck is ``{record['deck']}``, run by ``{record['command']}`` on the kit's "
              f"{record['view']} netlists with ``{record['models']}`` at {record['supply_v']} V and "
              f"{record['temperature_c']} C, with the extracted resistors shorted. The clock has a {record['clock_slew_ps']} ps slew and the data "
              f"{record['data_slew_ps']} ps (10% to 90%), scan enable is at 0 and QN drives the D pin of a "
              f"second flop. The fit takes the delayed exits from {record['fit_range_s'][0]:.0e} s to "
              f"{record['fit_range_s'][1]:.0e} s off the setup point.", ""]
    table = []
    for flavour, edges in record["flops"].items():
        for edge in EDGES:
            entry = edges[edge]
            fits = entry["fits"]
            side = fits.get("captured") or next(iter(fits.values()))
            table.append([CELL.format(flavour=flavour), edge, f"{entry['clock_to_q_ps']:.1f}",
                          f"{entry['setup_point_ps']:.2f}", f"{entry['tau_ps']:.2f}", f"{entry['aperture_ps']:.3g}",
                          ", ".join(sorted(fits)), f"{side['largest_residual_ps']:.2f}"])
    lines += [layout_check.simple_table(["Flop", "Data", "CLK to QN (ps)", "Setup point (ps)", "Tau (ps)",
                                         "Aperture (ps)", "Fitted sides", "Residual (ps)"], table), ""]
    return lines


def layout_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:8]


def write_report(options, record, results, failures):
    title = options.title or "Synchronizer MTBF (generated by scripts/sync_mtbf.py)"
    rule = "=" * len(title)
    layout = options.layout_label or options.layout
    lines = [rule, title, rule, ""]
    lines += [f"Generated by ``make check-mtbf MTBF_REPORT={options.report}`` from the flop figures in ``{options.characterization}`` and "
              f"the routed layout {layout} of {layout_check.file_date(options.layout)} (DEF sha256 "
              f"{layout_digest(options.layout)}…), with its extracted parasitics and ``{options.sdc}``.", ""]
    lines += ["The check lists every register pin of core_clk that a register of another clock or an input "
              "timed on another clock reaches, and fails on any that is neither the first stage of a "
              "synchronizer, which it times, nor a held word. The held words are the register port's access "
              "(u_bridge.access_write, access_addr, access_wdata), which core_clk takes once the synchronized "
              "request is high, and the lane buffers' words (u_lane_rxK.head_data, head_marker), which it reads "
              "only behind the synchronized write pointer.", ""]
    lines += [f"Each of the {LANE_SYNCHRONIZERS} lane-to-core synchronizers samples a lane-domain bit with "
              "core_clk. In the fixed-phase case every transition of that bit lands in the flop's aperture, so a "
              "bit fails at its transition rate times exp(-t/tau), where t is the resolution time. Write pointer "
              "bit k changes at most once in 2^(k+1) lane clocks (bit 4 as often as bit 3). The lane-up level "
              "and the overflow toggle are taken at one change every lane clock. The lane clock is 245.76 MHz at "
              "+100 ppm.", ""]
    lines += [f"The register request synchronizer ({REQUEST_SYNCHRONIZER}) samples the request level of the "
              "cfg_clk side. cfg_clk is asynchronous to core_clk, so the level fails at the random-phase rate: "
              "its transition rate times the flop's aperture, the core frequency and exp(-t/tau). The level is "
              f"taken at one change every cfg_clk cycle ({CFG_HZ / 1e6:.0f} MHz), more than the handshake allows, "
              "since each change waits for a level that crosses back to cfg_clk.", ""]
    lines += ["The resolution time is the setup slack at SS from the first stage to the second, which already "
              "holds the nominal clock to QN, the wire, the setup time, the uncertainty and the skew; it is "
              "summed over the hops where a synchronizer has more than two stages.", ""]
    crossing_rows = []
    for period in results:
        _, crossings = read_crossings(options, period)
        counts = {kind: sum(1 for _, found, _ in crossings if found == kind) for kind in CROSSING_CLASSES}
        crossing_rows.append([GRADES[period], period, len(crossings), counts["synchronizer"], counts["held"],
                              len(crossings) - sum(counts.values())])
    lines += [layout_check.simple_table(["Grade", "core_clk (ps)", "Crossings into core_clk", "Synchronizers",
                                         "Held words", "Other"], crossing_rows), ""]
    lines += characterization_section(record)
    lines += ["Bound", "-----", ""]
    lines += [f"The chip MTBF must be at least {CHIP_BOUND_YEARS:.1e} years: fewer than one miss among "
              f"{RADIOS:.0e} radios in {LIFE_YEARS} years, with {BLOCKS} blocks on a chip and one chip in a radio. "
              f"A block must then reach {BLOCKS * CHIP_BOUND_YEARS:.1e} years.", ""]
    summary = []
    for period, result in results.items():
        verdict = "met" if result["chip"] >= CHIP_BOUND_YEARS else "missed"
        summary.append([GRADES[period], period, f"{min(row['resolution_ps'] for row in result['rows']):.1f}",
                        years(result["block"]), years(result["chip"]), verdict, years(result["chip_period"]),
                        years(result["chip_stage"])])
    lines += [layout_check.simple_table(["Grade", "core_clk (ps)", "Least resolution (ps)", "Block MTBF (years)",
                                         "Chip MTBF (years)", "Bound", "Chip, one more period (years)",
                                         "Chip, one more stage (years)"], summary), ""]
    stages = sorted({row["stages"] for result in results.values() for row in result["rows"]})
    missed = [period for period, result in results.items() if result["chip"] < CHIP_BOUND_YEARS]
    if missed:
        shortfalls = " and ".join(f"{CHIP_BOUND_YEARS / results[period]['chip']:.1e} at {GRADES[period]}"
                                  for period in missed)
        lines += [f"With {'/'.join(str(count) for count in stages)} core-side stages the bound is missed by a "
                  f"factor of {shortfalls}. One more core period of resolution time brings the chip to the "
                  f"figures in the column before last. One more stage adds less than a period, because its hop "
                  f"pays its own clock to QN, setup and uncertainty. The last column takes that hop's slack "
                  f"equal to the first hop's.", ""]
    else:
        lines += [f"With {'/'.join(str(count) for count in stages)} core-side stages every grade meets the bound.",
                  ""]
    if failures:
        lines += ["::", ""] + [f"   mtbf: FAIL {failure}" for failure in failures] + [""]
    for period, result in results.items():
        heading = f"Synchronizers at {GRADES[period]} ({period} ps)"
        lines += [heading, "-" * len(heading), ""]
        lines += [layout_check.simple_table(
            ["Synchronizer", "Flop", "Phase", "Stages", "Resolution (ps)", "Transitions (MHz)", "MTBF (years)",
             "One more period (years)", "One more stage (years)"],
            [[short_name(row["name"]), row["cell"], row["phase"], row["stages"], f"{row['resolution_ps']:.1f}",
              f"{row['rate_hz'] / 1e6:.2f}", years(row["failure_years"]), years(row["period_years"]),
              years(row["stage_years"])]
             for row in result["rows"]]), ""]
    lines += ["Not checked", "-----------", ""]
    lines += ["The flop is characterized at SS alone, on the kit's extraction at its typical corner. The lane-up "
              "level and the overflow toggle change far less often than the rate taken here, and a lane cycle "
              "either steps the pointer or toggles the overflow, never both, so the sums overstate the rate of "
              "a block. At 1062.5 MHz the lane phase drifts, and the fixed-phase figure is an upper bound. The "
              "column of one more stage is estimated, not timed. The reset synchronizer of core_clk "
              "(u_core_reset) takes the release of core_rst_n at the asynchronous reset pins of its first two "
              "stages; no data pin crosses there, so the check neither lists nor times it, and its flop is not "
              "characterized. It sees one release per core reset.", ""]
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text("\n".join(lines))
    progress(f"wrote {options.report}")


def check(options):
    record, flops = read_characterization(options.characterization)
    for cell, flop in flops.items():
        progress(f"{cell}: tau {flop['tau_ps']:.2f} ps, aperture {flop['aperture_ps']:.3g} ps "
                 f"from {options.characterization}")
    if not options.reuse:
        run_slack(options)

    results = {}
    failures = []
    for period in GRADES:
        chains = read_slack(options, period)
        result = results[period] = evaluate(options, flops, period, chains)
        rows, chip = result["rows"], result["chip"]
        worst = min(rows, key=lambda row: row["failure_years"])
        progress(f"{GRADES[period]}: {len(rows)} synchronizers, least resolution "
                 f"{min(row['resolution_ps'] for row in rows):.1f} ps, worst {short_name(worst['name'])} "
                 f"{span(worst['failure_years'])}")
        progress(f"{GRADES[period]}: block MTBF {span(result['block'])}, chip MTBF {span(chip)} "
                 f"(one more period: {span(result['chip_period'])}, one more stage: {span(result['chip_stage'])})")
        if chip < CHIP_BOUND_YEARS:
            failures.append(f"{GRADES[period]} chip MTBF {span(chip)} is under the bound of "
                            f"{CHIP_BOUND_YEARS:.1e} years, short by a factor of {CHIP_BOUND_YEARS / chip:.2e}")
    write_report(options, record, results, failures)
    for failure in failures:
        progress(f"FAIL {failure}")
    if failures:
        return 1
    progress(f"PASS every grade meets the chip bound of {CHIP_BOUND_YEARS:.1e} years")
    return 0


def parse_options():
    parser = argparse.ArgumentParser(description="Characterize the synchronizer flop and check the MTBF")
    commands = parser.add_subparsers(dest="command", required=True)

    spice = commands.add_parser("characterize", help="run ngspice on the synchronizer flop")
    spice.add_argument("--characterization", required=True, help="JSON file to write")
    spice.add_argument("--work", default="build/mtbf/spice", help="folder for decks and netlists")
    spice.add_argument("--flavours", nargs="+", default=FLAVOURS, choices=FLAVOURS)
    spice.add_argument("--view", default="extracted", choices=["extracted", "schematic"],
                       help="the kit's extracted .sp netlist or its .cdl")
    spice.add_argument("--jobs", type=int, default=3)
    spice.add_argument("--ngspice", default=os.environ.get("NGSPICE", "ngspice"))
    spice.add_argument("--corner", default="SS")
    spice.add_argument("--supply", type=float, default=0.63)
    spice.add_argument("--temperature", type=float, default=100)
    spice.add_argument("--clock-slew", type=float, default=30.0, help="ps, 10%% to 90%%")
    spice.add_argument("--data-slew", type=float, default=40.0, help="ps, 10%% to 90%%")
    spice.add_argument("--clock-edge", type=float, default=400.0, help="ps, the sampling edge")
    spice.add_argument("--window", type=float, default=600.0, help="ps simulated after the sampling edge")
    spice.add_argument("--reltol", default="1e-4")
    spice.add_argument("--early-offset", type=float, default=150.0, help="ps, data well ahead of the clock")
    spice.add_argument("--late-offset", type=float, default=-100.0, help="ps, data well after the clock")
    spice.add_argument("--resolution", type=float, default=1e-20, help="s, to which the setup point is bisected")
    spice.add_argument("--sweep-from", type=float, default=-17.0, help="log10 of the smallest offset in s")
    spice.add_argument("--sweep-to", type=float, default=-10.0, help="log10 of the largest offset in s")
    spice.add_argument("--fit-from", type=float, default=1e-17)
    spice.add_argument("--fit-to", type=float, default=1e-15)

    for name, text in (("slack", "time the synchronizers on the routed layout"),
                       ("check", "compute the MTBF and compare it with the bound")):
        command = commands.add_parser(name, help=text)
        layout_check.add_input_options(command, "mtbf")
        if name == "check":
            command.add_argument("--characterization", default="tests/mtbf/characterization.json")
            command.add_argument("--report", required=True, help="reStructuredText report to write")
            command.add_argument("--title", default="")
            command.add_argument("--layout-label", default="", help="how the report names the layout")
            command.add_argument("--reuse", action="store_true", help="read the sessions' files from an earlier run")
            command.add_argument("--extra-periods", type=int, default=0,
                                 help="core periods to add to every resolution time")
    return parser.parse_args()


def main():
    options = parse_options()
    try:
        if options.command == "characterize":
            return characterize(options)
        if options.command == "slack":
            run_slack(options)
            return 0
        return check(options)
    except (CheckError, layout_check.CheckError) as error:
        progress(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
