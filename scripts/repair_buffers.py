#!/usr/bin/env python3
"""Break the top's repair buffers down by cause, with count, area and power per class."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|input|output|remap|split|wire)\d+$")
HOLD = re.compile(r"^hold\d+$")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bBhHdD]\w+|[(){},;.]|\S")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STATIC_PORTS = ("scan_en", "scan_mode")
RESET_PORTS = ("core_rst_n", "apb_presetn", "rx_lane_rst_n_")
PARTITION_PINS = {"beat": "partition beats", "stat": "partition status", "oh": "partition overhead"}


def fail(message):
    print(f"repair_buffers: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open_input(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}, "block": False})
            elif macro is None or not words:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                macro["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
    return macros


def read_netlist(path):
    tokens = TOKEN.findall(open_input(path).read()) + [""]
    position = 0

    def take(expected=None):
        nonlocal position
        position += 1
        if tokens[position - 1] == "" or expected not in (None, tokens[position - 1]):
            fail(f"{path}: unparsed statement near '{' '.join(tokens[max(0, position - 8):position + 4])}'")
        return tokens[position - 1]

    def nets():
        if tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            bits = nets()
            while tokens[position] == ",":
                take()
                bits += nets()
            take("}")
            return bits
        if not (token[0].isalpha() or token[0] in "_\\" or "'" in token):
            take(")")
        name = unescape(token)
        if tokens[position].startswith("[") and ":" not in tokens[position]:
            return [name + take()]
        if name in vectors:
            high, low = vectors[name]
            return [f"{name}[{bit}]" for bit in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
        return [name]

    vectors, ports, instances = {}, {}, {}
    take("module")
    take()
    while take() != ";":
        pass
    while (keyword := take()) != "endmodule":
        if keyword in ("input", "output", "inout", "wire"):
            bits = tuple(int(value) for value in take()[1:-1].split(":")) if tokens[position].startswith("[") else None
            names = [unescape(take())]
            while tokens[position] == ",":
                take()
                names.append(unescape(take()))
            take(";")
            for name in names:
                vectors.update({name: bits} if bits else {})
                ports.update({name: keyword} if keyword != "wire" else {})
            continue
        name = unescape(take())
        take("(")
        connections = []
        while tokens[position] == ".":
            take(".")
            pin = take()
            take("(")
            connections.append((pin, nets()))
            take(")")
            if tokens[position] == ",":
                take()
        take(")")
        take(";")
        instances[name] = (keyword, connections)
    return vectors, ports, instances


def read_power(path):
    rows = {}
    table = open_input(path)
    if table.readline().rstrip("\n").split("\t") != POWER_HEADER:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        rows[unescape(fields[0])] = [float(value) * 1e6 for value in fields[2:]]
    return rows


def read_def(path, macros):
    """Centres of placed instances and positions of the top's pins, in um."""
    locations, scale, section, pin = {}, 1000.0, None, None
    for line in open_input(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
        elif line.startswith("END PINS"):
            break
        elif section == "COMPONENTS" and (match := PLACED.match(line)):
            name, cell, x, y, orient = match.groups()
            width, height = macros.get(cell, {"size": (0.0, 0.0)})["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            locations[name.replace("\\", "")] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
        elif section == "PINS":
            words = line.split()
            if words[:1] == ["-"]:
                pin = words[1].replace("\\", "")
            elif pin and ("FIXED" in words or "PLACED" in words):
                index = words.index("(")
                locations[(None, pin)] = (int(words[index + 1]) / scale, int(words[index + 2]) / scale)
                pin = None
    return locations


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, align):
        return "  ".join(f"{str(cell):<{widths[0]}}" if i == 0 else f"{str(cell):{align}{widths[i]}}"
                         for i, cell in enumerate(row)).rstrip()

    return [title, "-" * len(title), "", rule, line(header, "<"), rule] + [line(row, ">") for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Break the top's repair buffers down by cause.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", help="per-instance power table of a sign-off run")
    parser.add_argument("--def", dest="def_path", help="placed DEF, for path lengths")
    parser.add_argument("--long", type=float, default=200.0, help="path length in um that counts as long")
    parser.add_argument("--label", default="realigner")
    arguments = parser.parse_args()
    start = time.time()

    macros = read_lef(arguments.lef)
    vectors, ports, instances = read_netlist(arguments.netlist)
    power = read_power(arguments.power) if arguments.power else None
    locations = read_def(arguments.def_path, macros) if arguments.def_path else None

    # Connectivity
    driver, loads, cell_of, input_net, output_net = {}, defaultdict(list), {}, {}, {}
    for name, direction in ports.items():
        for bit in [f"{name}[{bit}]" for bit in range(min(vectors[name]), max(vectors[name]) + 1)] if name in vectors else [name]:
            if direction == "input":
                driver[bit] = (None, bit)
            else:
                loads[bit].append((None, bit))
    for name, (cell, connections) in instances.items():
        if cell not in macros:
            fail(f"no LEF for cell {cell} of {name}")
        cell_of[name] = cell
        directions = macros[cell]["pins"]
        for pin, nets in connections:
            bits = [pin] if len(nets) == 1 and pin in directions else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            for bit, net in zip(bits, nets):
                if bit not in directions:
                    fail(f"{name}: pin {bit} is not in the LEF of {cell}")
                if directions[bit] == "OUTPUT":
                    driver[net] = (name, bit)
                    output_net.setdefault(name, net)
                else:
                    loads[net].append((name, bit))
                    input_net.setdefault(name, net)

    buffers = {name for name, cell in cell_of.items() if BUFFER_CELL.match(cell)}
    registers = {name for name, cell in cell_of.items() if REGISTER_CELL.match(cell)}
    blocks = {name: "sram" if cell.startswith("fakeram") else "partition"
              for name, cell in cell_of.items() if macros[cell]["block"]}

    def unit(name):
        return name.split(".")[0] if name and "." in name else None

    def distance(first, second):
        if locations is None:
            return 0.0
        for key in (first, second):
            if key not in locations:
                fail(f"no placement in the DEF for {key}")
        return abs(locations[first][0] - locations[second][0]) + abs(locations[first][1] - locations[second][1])

    # Repair buffers and their roots
    repair = sorted(name for name in cell_of if REPAIR.match(name))
    holds = [name for name in cell_of if HOLD.match(name)]
    for name in repair + holds if power is not None else []:
        if name not in power:
            fail(f"no power row for {name}")
    roots = {}
    for name in repair:
        net = input_net.get(name) if name in buffers else output_net.get(name)
        while net in driver and driver[net][0] in buffers:
            net = input_net[driver[net][0]]
        roots.setdefault(net, driver.get(net, (None, net)))

    # Buffer trees forward from each root net
    depth, reach, sinks_of, root_net_of, trees = {}, {}, {}, {}, {}

    def expand(net, origin):
        sinks, farthest = [], 0.0
        for load in loads.get(net, []):
            hop = distance(origin, load[0] or load)
            if load[0] in buffers and load[0] in sinks_of:
                sinks += sinks_of[load[0]]
                farthest = max(farthest, hop + reach[load[0]])
            else:
                sinks.append(load)
                farthest = max(farthest, hop)
        return sinks, farthest

    for net, root in roots.items():
        order, queue = [], [(net, root[0] or root, 0, 0.0)]
        for through, parent, count, length in queue:
            for name, _ in loads.get(through, []):
                if name in buffers and name not in depth and name in output_net:
                    depth[name] = (count + 1, length + distance(parent, name))
                    root_net_of[name] = net
                    order.append(name)
                    queue.append((output_net[name], name, *depth[name]))
        for name in reversed(order):
            sinks_of[name], reach[name] = expand(output_net[name], name)
        trees[net] = (order, *expand(net, root[0] or root))

    # Remapped gates are logic, so each one is the root of its own output net.
    for name in repair:
        if name not in buffers:
            root_net_of[name] = output_net[name]
            depth[name], (_, sinks_of[name], reach[name]) = (0, 0.0), trees[output_net[name]]

    # Unit of a logic root or of its sinks
    nearest_units = {}

    def nearest_unit(name, upstream):
        """Majority unit of the closest registers through logic, past reset synchronizers."""
        if (name, upstream) not in nearest_units:
            seen, level, found = {name}, [name], None
            while level and not found and len(seen) < 5000:
                following, votes = [], Counter()
                for cell in level:
                    for _, nets in instances[cell][1]:
                        for net in nets:
                            owner = driver.get(net, (None,))[0]
                            if upstream == (owner == cell):
                                continue
                            for other in [owner] if upstream else [load[0] for load in loads.get(net, [])]:
                                if other is None or other in seen or other in blocks:
                                    continue
                                seen.add(other)
                                if other not in registers:
                                    following.append(other)
                                elif unit(other) and "reset_sync" not in other:
                                    votes[unit(other)] += 1
                found = min(votes, key=lambda key: (-votes[key], key)) if votes else None
                level = following
            nearest_units[(name, upstream)] = found
        return nearest_units[(name, upstream)]

    def logic_unit(root, sinks):
        if root[0] is not None and root[0] not in blocks:
            found = unit(root[0]) or nearest_unit(root[0], True)
            if found:
                return found
        votes = Counter()
        for sink, _ in sinks:
            if sink is not None and sink not in blocks and "reset_sync" not in sink:
                found = unit(sink) or (None if sink in registers else nearest_unit(sink, False))
                votes.update([found] if found else [])
        return min(votes, key=lambda key: (-votes[key], key)) if votes else None

    # Classes, first rule that applies
    def classify(name):
        root, sinks = roots[root_net_of[name]], sinks_of[name]
        source, pin = root
        port = pin.split("[")[0] if source is None else None
        kind = blocks.get(source)
        sink_kinds = [blocks.get(sink) for sink, _ in sinks]
        if port in STATIC_PORTS or (port and "'" in port) or (source and cell_of[source].startswith("TIE")):
            return "static nets"
        if (port and port.startswith(RESET_PORTS)) or (source in registers and "reset_sync" in source):
            return "resets"
        if port == "scan_in" or sinks and all(
                (sink_pin == "SI" and sink in registers) or (sink_kind == "partition" and sink_pin.startswith("scan_in"))
                or (sink is None and sink_pin.startswith("scan_out")) for (sink, sink_pin), sink_kind in zip(sinks, sink_kinds)):
            return "scan chains"
        if kind == "sram":
            return "SRAM read data"
        if "sram" in sink_kinds:
            return "partition beats into SRAMs" if kind == "partition" else "top logic into SRAMs"
        outputs = {sink_pin.split("_")[0] for sink, sink_pin in sinks if sink is None}
        if "odu" in outputs:
            return "odu outputs"
        if "apb" in outputs:
            return "APB outputs"
        if kind == "partition":
            return PARTITION_PINS.get(pin.split("_")[0], "partition outputs")
        if "partition" in sink_kinds:
            return "into partitions"
        if port:
            return "APB inputs" if port.startswith("apb_") else re.sub(r"_\d+$", "", port) + " inputs"
        found = logic_unit(root, sinks)
        if found == "u_protection_select":
            return "selector control"
        return f"{found} logic" if found else "other logic"

    classes = {name: classify(name) for name in repair}

    # Class table
    summary = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": [0.0] * 4, "chains": set(), "long": set()})
    for name in repair:
        for entry in (summary[classes[name]], summary[None]):
            width, height = macros[cell_of[name]]["size"]
            entry["cells"] += 1
            entry["area"] += width * height
            entry["chains"].add(root_net_of[name])
            if depth[name][1] + reach[name] > arguments.long:
                entry["long"].add(root_net_of[name])
            if power is not None:
                entry["power"] = [total + value for total, value in zip(entry["power"], power[name])]

    def row(label, entry):
        cells = [label, f"{entry['cells']:,}", f"{len(entry['chains']):,}"]
        cells += [f"{len(entry['long']):,}"] if locations else []
        cells += [f"{entry['area']:,.1f}"]
        return cells + ([f"{value:,.1f}" for value in entry["power"]] if power is not None else [])

    header = ["class", "cells", "chains"] + (["long chains"] if locations else []) + ["area um2"]
    header += ["internal uW", "switching uW", "leakage uW", "total uW"] if power is not None else []
    ranked = sorted((item for item in summary.items() if item[0]), key=lambda item: (-item[1]["cells"], item[0]))
    rows = [row(label, entry) for label, entry in ranked] + [row("total", summary[None])]
    output = table(f"Repair buffers of {arguments.label}", header, rows)
    steps = Counter(REPAIR.match(name).group(1) for name in repair)
    output.append("By repair step: " + ", ".join(f"{step} {count:,}" for step, count in steps.most_common()) + ".")
    hold_area = sum(macros[cell_of[name]]["size"][0] * macros[cell_of[name]]["size"][1] for name in holds)
    hold_power = f", {sum(power[name][3] for name in holds):,.1f} uW" if power is not None else ""
    output.append(f"Hold cells, not counted above: {len(holds):,}, {hold_area:,.1f} um2{hold_power}.")
    output.append("A chain is the buffer tree behind one root driver, counted in every class that it feeds.")
    if locations:
        output.append(f"It is long when a path from the root through its buffers to a sink exceeds {arguments.long:.0f} um,"
                      " summed as Manhattan hops between cell centres.")
    output.append("")

    # Deepest chains
    deepest = []
    for net, (order, sinks, farthest) in trees.items():
        members = [name for name in order if name in classes] + ([roots[net][0]] if roots[net][0] in classes else [])
        label = Counter(classes[name] for name in members).most_common(1)[0][0]
        levels = max((depth[name][0] for name in order), default=0)
        deepest.append((levels, len(members), roots[net][0] or roots[net][1], label, f"{len(sinks):,}", farthest))
    deepest.sort(key=lambda item: (-item[0], -item[1], item[2]))
    header = ["root driver", "class", "depth", "repair buffers", "sinks"] + (["longest path um"] if locations else [])
    rows = [[root, label, levels, count, sinks] + ([f"{farthest:.0f}"] if locations else [])
            for levels, count, root, label, sinks, farthest in deepest[:10]]
    output += table("Deepest buffer chains", header, rows)
    output += ["Depth counts every buffer and inverter in series on the deepest path from the root.", ""]

    # Scan enable at the deskew buffer registers
    reached = defaultdict(list)
    for name in trees.get("scan_en", ([],))[0]:
        for load, pin in loads.get(output_net[name], []):
            if pin == "SE" and load in registers and load.startswith("u_buffer_"):
                reached[unit(load)].append((depth[name][0], depth[name][1] + distance(name, load)))
    rows = []
    for owner, paths in sorted(reached.items()):
        counts, lengths = [count for count, _ in paths], [length for _, length in paths]
        rows.append([owner, len(paths), f"{min(counts)} to {max(counts)}"]
                    + ([f"{min(lengths):.0f} to {max(lengths):.0f}"] if locations else []))
    if rows:
        header = ["deskew buffer", "registers", "buffers from scan_en"] + (["path um"] if locations else [])
        output += table("scan_en at the deskew buffer registers", header, rows)

    print("\n".join(output))
    print(f"repair_buffers: {len(repair):,} repair buffers classified in {time.time() - start:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
