#!/usr/bin/env python3
"""ECO cone extraction"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)


def read_directions(libraries):
    """Map each cell to its output pins, from Liberty."""
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def split_bits(text):
    """Split a connection into its bits, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        items = []
        for item in re.findall(r"\\\S+|[^,{}\s]+", text[1:-1]):
            items.append(item.strip())
        return items
    return [text]


def normal(net):
    """Give an escaped name without its backslash."""
    return net[1:] if net.startswith("\\") else net


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        self.ports = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add(f"{name}[{bit}]")
                else:
                    self.ports.add(name)
        self.cells = {}
        self.driver = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = normal(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                bits = split_bits(net)
                if len(bits) == 1:
                    connections[pin] = normal(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = normal(bit)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in outputs.get(master, ()):
                    self.driver[net] = (name, pin)

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def leaf_of(netlist, net, copied=()):
    """Describe a net that the cone stops at, or None if a copied cell drives it."""
    if re.fullmatch(r"\d+'b[01]", net):
        return ("const", net[-1])
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.is_register(name) and name not in copied:
            return ("pin", name, pin)
        return None
    if net in netlist.ports:
        return ("port", net)
    raise SystemExit(f"eco: net {net} has no driver and is no port")


def cone(netlist, register, outputs, pins=("D",)):
    """Collect the gates behind a register's input pins."""
    master, connections = netlist.cells[register]
    gates = []
    seen = set()
    stack = [connections[pin] for pin in pins]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_of(netlist, net) is not None or netlist.is_register(netlist.driver[net][0]):
            continue
        name, _ = netlist.driver[net]
        if name in gates:
            continue
        gates.append(name)
        gate_master, gate_pins = netlist.cells[name]
        for pin, input_net in gate_pins.items():
            if pin.split("[")[0] not in outputs.get(gate_master, ()):
                stack.append(input_net)
    return gates


def main():
    parser = argparse.ArgumentParser(description="Copy the changed registers' cones into an ECO script")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="registers that the change touches, one 'RTL_NAME changed|added' a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="change script to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("eco: reading the Liberty pin directions")
    outputs = read_directions(arguments.lib)
    print(f"eco: reading {arguments.new} and {arguments.old}")
    new = Netlist(arguments.new, outputs)
    old = Netlist(arguments.old, outputs)

    # Take the registers whose logic changed, as the register-paired proof of the two netlists found them
    new_registers = {name for name in new.cells if new.is_register(name)}
    old_registers = {name for name in old.cells if old.is_register(name)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco: registers removed {removed[:5]}, which this script does not handle")
    print(f"eco: {len(added)} registers added: {added}")
    def rtl_name(name):
        return name.split("$")[0]

    # Take the registers that the change names, and hold the added ones to the netlists
    changed = []
    declared_added = set()
    for line in Path(arguments.changed).read_text().split("\n"):
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, kind = line.split()
        matches = [register for register in new_registers if rtl_name(register) == name]
        if len(matches) != 1:
            raise SystemExit(f"eco: {name} matches {len(matches)} registers of {arguments.new}")
        if kind == "changed":
            if matches[0] not in old_registers:
                raise SystemExit(f"eco: {name} is named as changed but is not in {arguments.old}")
            changed.append((matches[0], "D"))
        elif kind == "added":
            declared_added.add(matches[0])
        else:
            raise SystemExit(f"eco: {name} is '{kind}', neither changed nor added")
    if declared_added != set(added):
        raise SystemExit(f"eco: the netlists add {added}, the change names {sorted(declared_added)}")
    print(f"eco: {len(changed)} registers have changed logic")
    if not changed and not added:
        raise SystemExit("eco: no register changed")

    # Give each added register the clock net of the released register that shares its clock and most of
    # its name, so that it hangs on the same branch of the tree
    # First choice is a changed register whose new cone reads the added one.
    clocks = {}
    for name in added:
        clock_net = new.cells[name][1]["CLK"]
        outputs_of_added = {net for pin, net in new.cells[name][1].items()
                            if pin.split("[")[0] in outputs.get(new.cells[name][0], ())}
        readers = []
        for changed_name, _ in changed:
            if new.cells[changed_name][1].get("CLK") != clock_net:
                continue
            for gate in cone(new, changed_name, outputs):
                if outputs_of_added & set(new.cells[gate][1].values()):
                    readers.append(changed_name)
                    break
        peers = readers or [other for other in sorted(old_registers) if new.cells[other][1].get("CLK") == clock_net]
        if not peers:
            raise SystemExit(f"eco: no released register shares the clock of {name}")
        clocks[name] = max(peers, key=lambda other: len(os.path.commonprefix([other, name])))
        print(f"eco: {name} takes the clock of {clocks[name]}")

    # Collect the cones, once for gates that several share
    gates = list(added)
    roots = []
    for name, _ in changed:
        roots.append((name, new.cells[name][1]["D"]))
        for gate in cone(new, name, outputs):
            if gate not in gates:
                gates.append(gate)
    for name in added:
        pins = [pin for pin in new.cells[name][1] if pin != "CLK"
                and pin.split("[")[0] not in outputs.get(new.cells[name][0], ())]
        for gate in cone(new, name, outputs, pins):
            if gate not in gates:
                gates.append(gate)

    # Name the new gates and nets
    gate_names = {gate: gate if gate in clocks else f"{arguments.prefix}_cell_{index}"
                  for index, gate in enumerate(gates)}
    net_names = {}
    for gate in gates:
        master, pins = new.cells[gate]
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs.get(master, ()):
                net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"

    def reference(net):
        if net in net_names:
            return f"{{net {net_names[net]}}}"
        leaf = leaf_of(new, net, added)
        if leaf is None:
            raise SystemExit(f"eco: net {net} is neither copied nor a leaf")
        return "{" + " ".join("{" + part + "}" for part in leaf) + "}"

    # Write the change script
    with open(arguments.tcl, "w") as script:
        script.write("# Generated by scripts/eco_cones.py from the netlists of the released and changed RTL\n")
        script.write(f"# {len(changed)} registers with changed logic, {len(gates)} gates copied\n")
        script.write("set eco_cells {\n")
        for gate in gates:
            script.write(f"    {{{gate_names[gate]}}} {new.cells[gate][0]}\n")
        script.write("}\n")
        script.write("set eco_pins {\n")
        for gate in gates:
            master, pins = new.cells[gate]
            for pin, net in sorted(pins.items()):
                if gate in clocks and pin == "CLK":
                    script.write(f"    {{{gate_names[gate]}}} {pin} {{{{clock}} {{{clocks[gate]}}}}}\n")
                else:
                    script.write(f"    {{{gate_names[gate]}}} {pin} {reference(net)}\n")
        script.write("}\n")
        script.write("set eco_registers {\n")
        for name, start in roots:
            script.write(f"    {{{name}}} D {reference(start)}\n")
        script.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"changed registers: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
        report.write(f"added registers: {len(added)}\n")
        for name in added:
            report.write(f"  {name} {new.cells[name][0]}, clocked as {clocks[name]}\n")
        report.write(f"copied cells: {len(gates)}\n")
        for gate in gates:
            report.write(f"  {gate_names[gate]} {new.cells[gate][0]} (from {gate})\n")
    print(f"eco: {len(changed)} registers, {len(gates)} gates; wrote {arguments.tcl}")


if __name__ == "__main__":
    sys.exit(main())
