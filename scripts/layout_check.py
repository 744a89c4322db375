# Layout check sessions and tables

import datetime
import os
import subprocess
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LABELS = {"slow": "SS", "fast": "FF"}


class CheckError(Exception):
    pass


def file_date(path):
    stamp = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def require_inputs(layout, spef, sdc, netlist):
    for path in (layout, spef, sdc, netlist):
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")


def add_input_options(parser, tag):
    parser.add_argument("--def", dest="layout", default="build/flow/final.def", help="routed layout")
    parser.add_argument("--spef", default="build/checks/final.spef", help="its extracted parasitics")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints")
    parser.add_argument("--netlist", default="build/flow/keflavik_dpd.v", help="the layout's netlist, for its date")
    parser.add_argument("--work", default=f"build/checks/{tag}", help="folder for session logs and data")
    parser.add_argument("--threads", type=int, default=4, help="threads shared by the sessions")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))


def _echo(process, log_path, tag, session):
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(tag + ":"):
                print(line, end="", flush=True)
                session["progress"].append(line.strip())
    session["end"] = time.time()


def run_sessions(tag, script, corners, options):
    """Run one OpenROAD session per corner side by side and wait for all of them."""
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    threads = max(1, options.threads // len(corners))
    sessions = []
    for corner in corners:
        env = dict(os.environ, CHECK_TAG=tag, CHECK_CORNER=corner, CHECK_WORK=str(work),
                   CHECK_DEF=str(Path(options.layout).resolve()), CHECK_SPEF=str(Path(options.spef).resolve()),
                   CHECK_SDC=str(Path(options.sdc).resolve()))
        command = [options.openroad, "-no_init", "-exit", "-threads", str(threads), str(ROOT / "scripts" / script)]
        print(f"{tag}: {LABELS[corner]} session started, log in {work / (corner + '.log')}", flush=True)
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        session = {"corner": corner, "process": process, "start": time.time(), "progress": []}
        session["echo"] = threading.Thread(target=_echo, args=(process, work / f"{corner}.log", tag, session))
        session["echo"].start()
        sessions.append(session)

    failed = []
    for session in sessions:
        status = session["process"].wait()
        session["echo"].join()
        label = LABELS[session["corner"]]
        if status != 0 or f"{tag}: {label} done" not in session["progress"]:
            failed.append(f"{label} session ended with status {status}, see {work / (session['corner'] + '.log')}")
        else:
            print(f"{tag}: {label} session finished in {session['end'] - session['start']:.0f} s", flush=True)
    if failed:
        raise CheckError("; ".join(failed))


def _numeric(text):
    try:
        float(text)
    except ValueError:
        return text in ("", "missing")
    return True


def simple_table(header, rows):
    """A reStructuredText simple table, with columns of numbers aligned to the right."""
    cells = [header] + rows
    columns = range(len(header))
    widths = [max(len(str(row[column])) for row in cells) for column in columns]
    right = [all(_numeric(str(row[column])) for row in rows) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [str(cell).rjust(width) if flush else str(cell).ljust(width)
                 for cell, width, flush in zip(row, widths, right)]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
