#!/usr/bin/env python3
# Stage activity in the workload run

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import power_table
from cell_models import ModelError, cell_models, netlist_flavours
from power_table import InputError

ROOT = Path(__file__).resolve().parent.parent
TOP = "keflavik_dpd"
BENCH_TOP = "keflavik_dpd_tb"
BENCH_FILES = [ROOT / "tb" / "dpd_tb_pkg.sv", ROOT / "tb" / "keflavik_dpd_tb.sv"]
HARNESS_FILES = [ROOT / "tests" / "power" / "power_counts.sv", ROOT / "tests" / "power" / "power_marks.sv"]
MODEL = "power_bench"
PASS_LINE = "BENCH PASS"
MARK_LINE = re.compile(r"power: mark (\w+) at (\d+) ps")
WRITTEN_LINE = re.compile(r"power: counts of (\w+) written")
WINDOW = re.compile(r"(\w+)=(\w+):(\w+)")
MARKS = ("start", "reset", "traffic", "end")


def log(message):
    print(f"power: {message}", flush=True)


def run_logged(command, log_path, echo=False, cwd=None):
    """Run a command with its output in a log file, and echoed where asked; its exit code and lines."""
    lines = []
    with open(log_path, "w") as output, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                         text=True, cwd=cwd) as process:
        for line in process.stdout:
            output.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
    return process.returncode, lines


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path.read_text()


# Nets of the netlist

def declared_nets(text):
    """Every scalar net and port bit of a flat netlist, as (name, reference from inside the module)."""
    nets = []
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;",
                             re.M)
    for match in declaration.finditer(text):
        escaped = match[4].startswith("\\")
        name = match[4].lstrip("\\")
        base = f"{TOP}.\\{name} " if escaped else f"{TOP}.{name}"
        if match[2] is None:
            nets.append((name, base))
        else:
            first, last = int(match[2]), int(match[3])
            nets += [(f"{name}[{bit}]", f"{base}[{bit}]") for bit in range(min(first, last), max(first, last) + 1)]
    names = [name for name, _ in nets]
    if len(set(names)) != len(names):
        raise InputError("the netlist declares a net twice")
    for name in names:
        if re.search(r"[\s()/]", name):
            raise InputError(f"the net {name} holds a character that the activity file cannot carry")
    return nets


def build_model(options):
    """Write the count harness of the netlist's nets and build the bench on the netlist."""
    started = time.monotonic()
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = read_text(options.netlist)
    nets = declared_nets(netlist)
    if not nets:
        raise InputError(f"{options.netlist} declares no net")
    log(f"{len(nets)} nets in {options.netlist}")

    # Write the counting processes, one for each word of 64 nets
    words = []
    for word in range(0, len(nets), 64):
        members = [reference for _, reference in nets[word:word + 64]]
        members += ["1'b0"] * (64 - len(members))
        words.append(f"  wire [63:0] word_{word // 64} = {{{', '.join(reversed(members))}}};\n"
                     f"  always @(word_{word // 64}) count({word // 64}, word_{word // 64});\n")
    (build / "nets.txt").write_text("".join(f"{name}\n" for name, _ in nets))
    (build / "power_words.svh").write_text("".join(words))

    # Adapt the cell models to the netlist's flavours
    flavours = netlist_flavours(netlist)
    log(f"cell flavours {' '.join(flavours)}, models from {options.kit}")
    try:
        models = cell_models(Path(options.kit), flavours, build)
    except ModelError as error:
        raise InputError(str(error)) from None

    # Build the bench
    command = [
        *shlex.split(options.verilate), "--binary", "--timing", "-j", str(options.threads),
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        "--top-module", BENCH_TOP, f"-DPOWER_NETS={len(nets)}", f"-I{build.resolve()}",
        "-Mdir", str(build / "obj"), "-o", MODEL,
        *map(str, BENCH_FILES + HARNESS_FILES), str(Path(options.netlist).resolve()), *map(str, models),
    ]
    log(f"building the bench on {options.netlist} in {build / 'obj'}, log in {build / 'build.log'}")
    (build / "obj" / MODEL).unlink(missing_ok=True)
    status, lines = run_logged(command, build / "build.log")
    if status != 0 or not (build / "obj" / MODEL).is_file():
        print("\n".join(lines[-40:]))
        raise InputError(f"the build stopped with exit code {status}")
    log(f"built {build / 'obj' / MODEL} in {time.monotonic() - started:.0f} s")


# Workload run

def needed_marks(windows):
    return sorted({mark for _, start, stop in windows for mark in (start, stop) if mark != "start"})


def parse_windows(specs):
    windows = []
    for spec in specs:
        match = WINDOW.fullmatch(spec)
        if not match:
            raise InputError(f"the window '{spec}' is not NAME=FROM:TO")
        for mark in match.groups()[1:]:
            if mark not in MARKS and not re.fullmatch(r"[1-9]\d*", mark):
                raise InputError(f"missing window: {spec} names the mark {mark}, which is none of "
                                 f"{', '.join(MARKS)} nor a time in ns")
        windows.append((match[1], match[2], match[3]))
    names = [name for name, _, _ in windows]
    if not windows or len(set(names)) != len(names):
        raise InputError("give each window once, and at least one")
    return windows


def judge_run(lines, folder, marks):
    """The marks' times in ps from a run's log; fails unless the bench passed and every mark was written."""
    if PASS_LINE not in lines:
        raise InputError(f"the simulation ended without the bench's pass line '{PASS_LINE}'")
    reached, written = {}, set()
    for line in lines:
        if match := MARK_LINE.fullmatch(line.strip()):
            reached.setdefault(match[1], int(match[2]))
        elif match := WRITTEN_LINE.fullmatch(line.strip()):
            written.add(match[1])
    for mark in marks:
        if mark not in reached:
            raise InputError(f"missing window: the run never reached the mark {mark}")
        if mark not in written or not (Path(folder) / f"{mark}.counts").is_file():
            raise InputError(f"missing window: the counts at the mark {mark} were not written")
    return reached


def simulate(options):
    started = time.monotonic()
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("*.counts")) + [folder / "marks.json"]:
        stale.unlink(missing_ok=True)
    marks = needed_marks(parse_windows(options.window))

    # Re-judge a log that a run left
    if options.judge:
        reached = judge_run(read_text(options.judge).splitlines(), folder, marks)
        log(f"{options.judge} passed, marks {reached}")
        return

    # Run the workload with the counts written at each mark
    command = [
        str(Path(options.model).resolve()), f"+test={options.test}", f"+period_ns={options.period_ns}",
        f"+power_counts={folder.resolve()}", f"+power_marks={','.join(marks)}",
        "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}",
    ]
    log(f"running {options.test} on {options.model}, marks {', '.join(marks)}, log in {folder / 'run.log'}")
    status, lines = run_logged(command, folder / "run.log", echo=True, cwd=ROOT)
    if status != 0:
        raise InputError(f"the simulation ended with exit code {status}")
    reached = judge_run(lines, folder, marks)
    (folder / "marks.json").write_text(json.dumps({"test": options.test, "period_ns": options.period_ns,
                                                   "seed": options.seed, "marks": reached}, indent=1) + "\n")
    log(f"{options.test} passed in {time.monotonic() - started:.0f} s, marks at "
        + ", ".join(f"{mark} {time_ps / 1000:.3f} ns" for mark, time_ps in sorted(reached.items(), key=lambda x: x[1])))


# Activity of each window

def read_counts(path, nets):
    """(time in ps, [(toggles, time high in ps)]) of one snapshot."""
    lines = read_text(path).splitlines()
    header = re.fullmatch(r"time_ps (\d+) nets (\d+)", lines[0] if lines else "")
    if not header:
        raise InputError(f"{path}: the first line is not the snapshot's header")
    if int(header[2]) != len(nets) or len(lines) != len(nets) + 1:
        raise InputError(f"{path} holds {len(lines) - 1} counts for {header[2]} nets, and the model has {len(nets)}")
    time_ps, counts = int(header[1]), []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            raise InputError(f"{path} line {number}: '{line[:80]}' is not two counts")
        toggles, high = int(fields[0]), int(fields[1])
        if high > time_ps:
            raise InputError(f"{path} line {number}: {nets[number - 2]} is high for longer than the run")
        counts.append((toggles, high))
    return time_ps, counts


def read_design(netlist_path, libraries, work):
    """Cells of the Liberty files, and the netlist's instances and ports without its physical cells."""
    cells = {}
    for library in libraries:
        power_table.read_liberty(library, cells, not Path(library).name.startswith("asap7sc7p5t_"))
    text = read_text(netlist_path)

    # Set the fill, decap and tap cells apart, which have no Liberty entry and connect nothing
    physical = {}

    def take(match):
        if match[1] in cells:
            return match[0]
        physical[match[2].lstrip("\\")] = match[1]
        return ""

    logic = re.sub(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n?", take, text, flags=re.M)
    work.mkdir(parents=True, exist_ok=True)
    (work / "logic.v").write_text(logic)
    instances, ports = power_table.read_netlist(work / "logic.v", cells)
    return cells, instances, ports, physical


def saif_name(pin):
    return re.sub(r"([\[\]])", r"\\\1", pin)


def write_saif(path, duration, instances, ports, activity):
    """A SAIF file of every port and connected pin, with the activity of its net; the count of both."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration})", f"(INSTANCE {BENCH_TOP}", " (INSTANCE dut", "  (NET"]

    def entry(pin, net):
        toggles, high = activity[net]
        return f"({saif_name(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))"

    lines += [f"   {entry(port, port)}" for port in ports]
    lines.append("  )")
    pins = len(ports)
    for name, (_, connections) in instances.items():
        lines += [f"  (INSTANCE {name}", "   (NET"]
        lines += [f"    {entry(pin, net)}" for pin, net in connections.items()]
        lines += ["   )", "  )"]
        pins += len(connections)
    lines += [" )", ")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return pins


def activity(options):
    started = time.monotonic()
    windows = parse_windows(options.window)
    nets = read_text(options.nets).split()
    run = json.loads(read_text(Path(options.run) / "marks.json"))
    marks = run["marks"]
    for mark in needed_marks(windows):
        if mark not in marks:
            raise InputError(f"missing window: the run in {options.run} has no mark {mark}")

    # Read the snapshots that bound the windows
    snapshots = {"start": (0, [(0, 0)] * len(nets))}
    for mark in needed_marks(windows):
        snapshots[mark] = read_counts(Path(options.run) / f"{mark}.counts", nets)
        if snapshots[mark][0] != marks[mark]:
            raise InputError(f"the counts of {mark} were taken at {snapshots[mark][0]} ps, and the mark at "
                             f"{marks[mark]} ps")
    log(f"read the counts of {len(nets)} nets at {', '.join(needed_marks(windows))}")

    # Read the design whose pins the activity goes to
    cells, instances, ports, physical = read_design(options.netlist, options.libs, Path(options.out))
    connected = {net for _, connections in instances.values() for net in connections.values()} | set(ports)
    if unknown := sorted(connected - set(nets)):
        raise InputError(f"{len(unknown)} connected nets have no counts, such as {unknown[0]}")
    log(f"{len(instances)} instances and {len(physical)} fill, decap and tap cells in {options.netlist}")

    # Subtract the snapshots and write each window's file
    out = Path(options.out)
    summary = {}
    for name, start, stop in windows:
        (start_ps, first), (stop_ps, last) = snapshots[start], snapshots[stop]
        duration = stop_ps - start_ps
        if duration <= 0:
            raise InputError(f"the window {name} runs from {start} at {start_ps} ps to {stop} at {stop_ps} ps")
        rates = {}
        for net, before, after in zip(nets, first, last):
            toggles, high = after[0] - before[0], after[1] - before[1]
            if toggles < 0 or not 0 <= high <= duration:
                raise InputError(f"the counts of {net} fall between {start} and {stop}")
            rates[net] = (toggles, high)
        pins = write_saif(out / f"{name}.saif", duration, instances, ports, rates)
        clocks = {port: rates[port][0] / (duration * 1e-12) / 2 for port in ports if re.fullmatch(r"\w+_clk\d?", port)}
        summary[name] = {"from": start, "to": stop, "from_ps": start_ps, "to_ps": stop_ps, "pins": pins,
                         "clock_hz": clocks, "test": run["test"]}
        log(f"window {name}: {start} to {stop}, {duration / 1000:.3f} ns, {pins} pins, core_clk at "
            f"{clocks.get('core_clk', 0) / 1e6:.2f} MHz")
    (out / "windows.json").write_text(json.dumps(summary, indent=1) + "\n")
    log(f"activity of {len(windows)} windows in {out}, {time.monotonic() - started:.0f} s")


def parse_options():
    parser = argparse.ArgumentParser(description="Activity of a layout stage's netlist in windows of the workload")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("model", help="build the bench on the stage's netlist with a count of every net")
    step.add_argument("--netlist", required=True)
    step.add_argument("--build", required=True, help="folder for the model and its sources")
    step.add_argument("--kit", required=True, help="the kit's cell models")
    step.add_argument("--verilate", required=True, help="the simulator's command that takes Verilator's options")
    step.add_argument("--threads", type=int, default=4)

    step = steps.add_parser("simulate", help="run the workload and write the counts at each mark")
    step.add_argument("--model", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--window", nargs="+", required=True, help="NAME=FROM:TO, with marks or times in ns")
    step.add_argument("--test", default="workload")
    step.add_argument("--period-ns", default="0.94118")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--judge", help="judge this log of an earlier run instead of running")

    step = steps.add_parser("activity", help="write each window's activity of every pin")
    step.add_argument("--nets", required=True, help="the model's list of nets")
    step.add_argument("--run", required=True, help="the run's folder, with marks.json and the counts")
    step.add_argument("--window", nargs="+", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--libs", nargs="+", required=True)
    step.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = parse_options()
    try:
        {"model": build_model, "simulate": simulate, "activity": activity}[options.step](options)
    except InputError as error:
        print(f"power: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
