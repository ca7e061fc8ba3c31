#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches, for the ECO stage.

Both synthesized netlists (before and after the change) are read. The change names the registers
whose next-state logic it touches, and every new register must be among them. Synthesis
restructures logic far from a small change, so cones that merely look different are not taken,
and the equivalence check of the mended netlist against the new synthesis is the proof.
The cones of the changed registers are written as a Tcl file for flow/function_eco.tcl.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_directions(liberty_files, masters):
    """Pin directions of the given masters, from Liberty."""
    directions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    directions.setdefault(cell, {})[pin] = match.group(1)
                    pin = None
    missing = sorted(set(masters) - set(directions))
    if missing:
        sys.exit("eco_cones: no Liberty directions for " + ", ".join(missing))
    return directions


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the module's input ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, flags=re.M):
        rng = match.group(1)
        for port in match.group(2).split(","):
            port = strip_name(port)
            if rng:
                high, low = map(int, re.findall(r"\d+", rng))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{port}[{bit}]")
            else:
                inputs.add(port)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                         flags=re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin_match.group(2) is not None:
                pins[pin_match.group(1)] = strip_name(pin_match.group(2))
        instances[strip_name(name)] = (master, pins)
    if not instances:
        sys.exit(f"eco_cones: no instances read from {path}")
    return instances, inputs


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.inputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output":
                    self.driver[net] = (name, pin)

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def registers(self):
        return sorted(name for name in self.instances if self.is_register(name))

    def cone(self, net, directions, cells, boundary):
        """Walks back from net to register outputs and ports; fills cells and boundary."""
        stack = [net]
        while stack:
            net = stack.pop()
            if net in self.driver:
                name, pin = self.driver[net]
                if self.is_register(name):
                    boundary[net] = ("register", name, pin)
                elif name not in cells:
                    cells.add(name)
                    master, pins = self.instances[name]
                    for input_pin, input_net in pins.items():
                        if directions[master].get(input_pin) == "input":
                            stack.append(input_net)
            elif net in self.inputs:
                boundary[net] = ("port", net, "")
            else:
                sys.exit(f"eco_cones: net {net} has no driver")

def register_inputs(netlist, name, directions):
    master, pins = netlist.instances[name]
    return {pin: net for pin, net in pins.items()
            if directions[master].get(pin) == "input" and pin not in ("CLK",)}


def tcl_list(items):
    out = []
    for item in items:
        if isinstance(item, (list, tuple)):
            out.append("{" + tcl_list(item) + "}")
        elif item == "" or re.search(r"[\s{}\[\]$\\\"]", item):
            out.append("{" + item + "}")
        else:
            out.append(item)
    return " ".join(out)


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, help="folder of the ASAP7 Liberty files")
    parser.add_argument("--registers", required=True, help="patterns of the registers whose logic the change touches")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="cones for the ECO stage")
    parser.add_argument("--report", required=True, help="readable summary")
    args = parser.parse_args()

    masters = set()
    for path in (args.before, args.after):
        for match in re.finditer(r"^\s*([A-Z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+|fakeram\w+)\s", open(path).read(), flags=re.M):
            masters.add(match.group(1))
    liberty_files = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    directions = read_directions(liberty_files, masters)

    before = Netlist(args.before, directions)
    after = Netlist(args.after, directions)

    # changed registers: those that the change names, and every new one, which it must name too
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    removed = sorted(set(before.registers()) - set(after.registers()))
    if removed:
        sys.exit("eco_cones: registers removed by the change, which this stage does not handle: " + ", ".join(removed))
    for name in after.registers():
        named = any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
        if name not in before.instances:
            if not named:
                sys.exit(f"eco_cones: new register {name} is not named in {args.registers}")
            changed.append((name, "new"))
        elif named:
            if before.instances[name][0] != after.instances[name][0]:
                sys.exit(f"eco_cones: {name} changed its cell, which this stage does not handle")
            changed.append((name, "changed"))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name, _ in changed):
            sys.exit(f"eco_cones: {pattern} in {args.registers} names no register")

    # cones of the changed registers
    cells = set()
    boundary = {}
    roots = []
    for name, kind in changed:
        for pin, net in sorted(register_inputs(after, name, directions).items()):
            after.cone(net, directions, cells, boundary)
            roots.append((name, pin, net))

    # new names: cells and the nets inside the cones
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(sorted(cells))}
    inner_nets = set()
    for name in cells:
        master, pins = after.instances[name]
        inner_nets.update(pins.values())
    inner_nets.update(net for _, _, net in roots)
    inner_nets -= set(boundary)
    net_names = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(sorted(inner_nets))}

    def mapped(net):
        if net in boundary:
            kind, ref, pin = boundary[net]
            return ["boundary", kind, ref, pin]
        return ["new", net_names[net]]

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {os.path.basename(args.after)}; do not edit\n")
        out.write("set eco_registers {\n")
        for name, kind in changed:
            master, pins = after.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    continue
                if directions[master].get(pin) == "output":
                    continue
                connections.append([pin] + mapped(net))
            out.write("  {" + tcl_list([name, kind, master]) + " {" + tcl_list(connections) + "}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells, key=lambda item: cell_names[item]):
            master, pins = after.instances[name]
            connections = [[pin] + mapped(net) for pin, net in sorted(pins.items())]
            out.write("  {" + tcl_list([cell_names[name], master, name]) + " {" + tcl_list(connections) + "}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers changed: {len(changed)}\n")
        for name, kind in changed:
            out.write(f"  {kind:8s} {name} ({after.instances[name][0]})\n")
        out.write(f"cone cells: {len(cells)}\n")
        counts = {}
        for name in cells:
            counts[after.instances[name][0]] = counts.get(after.instances[name][0], 0) + 1
        for master in sorted(counts):
            out.write(f"  {counts[master]:4d} {master}\n")
        out.write(f"cone inputs: {len(boundary)} ({sum(1 for v in boundary.values() if v[0] == 'register')} register outputs, "
                  f"{sum(1 for v in boundary.values() if v[0] == 'port')} ports)\n")
        out.write(f"inner nets: {len(inner_nets)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
