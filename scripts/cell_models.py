# Cell models for netlist simulation

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ROOT / "tb" / "macros"
KIT_SUFFIX = "_ASAP7_75t_"
KIT_FLAVOUR = "R"

# Replace the storage primitives of the kit's sequential cells
# Verilator updates these primitives like blocking assignments, so a chain shifts through several flops
# on one edge. Each use becomes a nonblocking register, listed here by its ports, its kind and its set
# and reset ports.
STORAGE = {
    "altos_dff": ("q v clk d xcr", "edge", None, None),
    "altos_dff_r": ("q v clk d r xcr", "edge", None, "r"),
    "altos_dff_s": ("q v clk d s xcr", "edge", "s", None),
    "altos_dff_sr_0": ("q v clk d s r xcr", "edge", "s", "r"),
    "altos_dff_sr_1": ("q v clk d s r xcr", "edge", "s", "r"),
    "altos_latch": ("q v clk d", "level", None, None),
    "altos_latch_r": ("q v clk d r", "level", None, "r"),
    "altos_latch_s": ("q v clk d s", "level", "s", None),
    "altos_latch_sr_0": ("q v clk d s r", "level", "s", "r"),
    "altos_latch_sr_1": ("q v clk d s r", "level", "s", "r"),
}
PRIMITIVE_USE = re.compile(r"^(\s*)(altos_\w+)\s*\(([^;]*)\)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\S+?)\s*[(;].*?^endmodule\b[^\n]*\n?", re.M | re.S)


class ModelError(Exception):
    pass


def netlist_flavours(netlist):
    """The threshold flavours of the kit's cells that a netlist's text uses."""
    return sorted(set(re.findall(rf"^\s*\w+?{KIT_SUFFIX}([A-Z]+)\s", netlist, re.M)))


def storage_model(kind, ports, index):
    """Nonblocking replacement for one use of a storage primitive."""
    names = dict(zip(STORAGE[kind][0].split(), (port.strip() for port in ports.split(","))))
    _, style, set_port, reset_port = STORAGE[kind]
    state = f"storage_{index}"
    set_wins = kind.endswith("_sr_1")
    conditions = []
    if set_port and set_wins:
        conditions.append((names[set_port], "1'b1"))
    if reset_port:
        conditions.append((names[reset_port], "1'b0"))
    if set_port and not set_wins:
        conditions.append((names[set_port], "1'b1"))
    updates = "".join(f"if ({signal}) {state} <= {value}; else " for signal, value in conditions)
    if style == "edge":
        events = " or ".join([f"posedge {names['clk']}"] + [f"posedge {signal}" for signal, _ in conditions])
        process = f"always @({events}) {updates}{state} <= {names['d']};"
    else:
        process = f"always @* {updates}if ({names['clk']}) {state} <= {names['d']};"
    return f"reg {state}; {process} assign {names['q']} = {state};"


def adapt(text, flavour, defined):
    """Cell models of one flavour, without the modules defined already and with plain storage."""
    changed = False
    if flavour != KIT_FLAVOUR:
        text = re.sub(rf"{KIT_SUFFIX}{KIT_FLAVOUR}\b", f"{KIT_SUFFIX}{flavour}", text)
        changed = True

    # Drop the modules that another file defines
    def keep(match):
        nonlocal changed
        name = match.group(1)
        if name in defined:
            changed = True
            return ""
        defined.add(name)
        return match.group(0)

    text = MODULE.sub(keep, text)

    # Replace the storage primitives
    counter = 0

    def replace(match):
        nonlocal changed, counter
        indent, kind, ports = match.groups()
        if kind.endswith("_err"):
            changed = True
            return f"{indent}// {kind} dropped"
        if kind not in STORAGE:
            raise ModelError(f"no replacement for the primitive {kind}")
        changed = True
        counter += 1
        return indent + storage_model(kind, ports, counter)

    text = PRIMITIVE_USE.sub(replace, text)
    return text, changed


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def cell_models(kit, flavours, build):
    """The macros' models, then the kit's cells flavour by flavour, in place where they need no change."""
    files = sorted(MACROS.glob("*.v"))
    defined = set()
    for path in files:
        defined.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    kit_files = sorted(Path(kit).glob("*.v"), key=lambda path: (not path.name.startswith("asap7sc7p5t_"), path.name))
    if not kit_files:
        raise ModelError(f"no cell models in {kit}")
    copies = Path(build) / "cells"
    copies.mkdir(parents=True, exist_ok=True)
    for flavour in flavours:
        for path in kit_files:
            text, changed = adapt(path.read_text(), flavour, defined)
            if not re.search(r"^module\s", text, re.M):
                continue
            if changed:
                copy = copies / path.name.replace(f"_{KIT_FLAVOUR}VT_", f"_{flavour}VT_").replace(".v", f"_{flavour}.v")
                write_if_changed(copy, text)
                files.append(copy)
            else:
                files.append(path)
    return files
