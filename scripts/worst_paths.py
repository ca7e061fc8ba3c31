#!/usr/bin/env python3
"""Worst setup paths of every clock of the routed top at SS, with their nets in the layout."""

import argparse
import os
import re
import sys

from check_flat_timing import exceptions, required_clocks, scope_inputs
from timing_session import run

MODES = ["func", "shift"]
SCOPES = ["top", "flat"]
CORNER = "SS"
PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
COLUMNS = ["scope", "mode", "clock", "rank", "slack_ps", "startpoint", "endpoint", "group", "data_ps", "cell_ps",
           "wire_ps", "launch_ps", "capture_ps", "skew_ps", "crpr_ps", "cells", "buffers", "buffer_ps", "eco_cells",
           "eco_ps", "nets_um", "longest_net", "longest_um", "longest_layers", "eco_net_um", "start_module",
           "end_module", "class"]

# Report lines of report_checks -format full_clock_expanded -fields {input_pin net}
PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(([^)]+)\)$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
LABEL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?"
                        r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                        r"clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|"
                        r"clock uncertainty|clock reconvergence pessimism|library setup time|max_delay|"
                        r"time borrowed from endpoint|time given to startpoint)$")
TOTAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
RULE_LINE = re.compile(r"^-+$")
COLUMN_LINE = re.compile(r"^\s*Delay\s+Time\s+Description$")
BORROW_LINE = re.compile(r"^(\S.*?)\s+(-?[\d.]+)$")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
# A routed net at least this long that the ECO stage split with buffers marks a path whose
# repeaters were never planned
LONG_NET_UM = 100


class ReportError(Exception):
    pass


def parse_report(path):
    """Paths of one clock's report: header fields, data lines and clock figures."""
    with open(path) as report:
        lines = report.read().split("\n")
    paths = []
    current = None
    part = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if not line.strip():
            continue
        header = HEADER_LINE.match(line)
        if header:
            if header.group(1) == "Startpoint":
                if current is not None:
                    raise ReportError(f"{where}: the path before has no slack line")
                current = {"startpoint": header.group(2), "launch": [], "capture": [], "labels": {}}
                paths.append(current)
                part = "header"
            elif current is None or part != "header":
                raise ReportError(f"{where}: {header.group(1)} outside a path header")
            else:
                current[header.group(1).lower().replace(" ", "_")] = header.group(2)
            continue
        if line == "Time Borrowing Information" and part == "ended":
            part = "borrow"
            continue
        if part == "borrow" and (RULE_LINE.match(line) or BORROW_LINE.match(line)):
            continue
        if current is None:
            raise ReportError(f"{where}: not parsed: {line}")
        if COLUMN_LINE.match(line):
            part = "columns"
            continue
        if RULE_LINE.match(line):
            if part == "columns":
                part = "launch"
            elif part in ("capture", "totals"):
                part = "totals"
            else:
                raise ReportError(f"{where}: rule out of place")
            continue
        pin = PIN_LINE.match(line)
        net = NET_LINE.match(line)
        label = LABEL_LINE.match(line)
        total = TOTAL_LINE.match(line)
        slack = SLACK_LINE.match(line)
        if part in ("launch", "capture") and pin:
            current[part].append({"delay": float(pin.group(1)), "time": float(pin.group(2)), "pin": pin.group(4),
                                  "cell": pin.group(5), "net": None})
        elif part in ("launch", "capture") and net:
            if not current[part] or current[part][-1]["net"] is not None:
                raise ReportError(f"{where}: net line without its pin")
            current[part][-1]["net"] = net.group(1)
        elif part in ("launch", "capture") and label:
            name = label.group(3)
            key = "capture_edge" if part == "capture" and name.startswith("clock ") and "edge" in name else name
            if part == "launch" and name == "input external delay":
                current["input_start"] = len(current["launch"])
            current["labels"][(part, key)] = (float(label.group(1)), float(label.group(2)))
        elif part == "launch" and total and total.group(2) == "data arrival time":
            current["arrival"] = float(total.group(1))
            part = "capture"
        elif part == "capture" and total and total.group(2) == "data required time":
            current["required"] = float(total.group(1))
        elif part == "totals" and total:
            continue
        elif part == "totals" and slack:
            current["slack"] = float(slack.group(1))
            current = None
            part = "ended"
        else:
            raise ReportError(f"{where}: not parsed: {line}")
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack line")
    for path_fields in paths:
        for key in ("endpoint", "path_group", "arrival", "required", "slack"):
            if key not in path_fields:
                raise ReportError(f"{path}: path from {path_fields['startpoint']} has no {key.replace('_', ' ')}")
    return paths


def split_pin(name):
    return tuple(name.rsplit("/", 1)) if "/" in name else (None, name)


def scoped(name):
    """(partition copy or None, name inside that layout) of an instance or pin of the flat netlist."""
    head, _, rest = name.partition("/")
    if head in PARTITIONS and rest:
        return head, rest
    return None, name


def analyse(path):
    """Data path figures of one parsed path: where it starts, its cell and wire delay, and its hops."""
    launch = path["launch"]
    labels = path["labels"]
    start_name = re.sub(r" \(.*$", "", path["startpoint"])
    if "input_start" in path:
        first = path["input_start"]
        if first:
            launch_latency = launch[first - 1]["time"]
        else:
            launch_latency = labels.get(("launch", "clock network delay (propagated)"), (0.0, 0.0))[1]
        data_start = labels[("launch", "input external delay")][1]
        start_kind = "port"
    else:
        first = next((index for index, point in enumerate(launch)
                      if split_pin(point["pin"])[0] == start_name), None)
        if first is None:
            raise ReportError(f"no clock pin of {start_name} on its path")
        launch_latency = launch[first]["time"]
        data_start = launch[first]["time"]
        start_kind = "cell"
    launch_edge = next((value[1] for (part, key), value in labels.items()
                        if part == "launch" and key.endswith(" edge)")), 0.0)
    if path["path_group"] == "path delay":
        launch_latency = None
    elif launch_latency is not None:
        launch_latency -= launch_edge

    # An output pin after an input pin of the same cell carries that cell's delay, and every other
    # step the wire's. The input port's own step is the delay of its driving cell.
    data = launch[first:]
    cell = data[0]["delay"] if start_kind == "port" else 0.0
    wire = 0.0
    cells = []
    hops = []
    for previous, point in zip(data, data[1:]):
        previous_instance = split_pin(previous["pin"])[0]
        instance = split_pin(point["pin"])[0]
        if instance is not None and instance == previous_instance:
            cell += point["delay"]
            cells.append((instance, point["cell"], point["delay"]))
        else:
            wire += point["delay"]
            hops.append((previous["pin"], point["pin"]))
    data_delay = path["arrival"] - data_start
    if abs(cell + wire - data_delay) > 0.05 + 0.005 * len(data):
        raise ReportError(f"path to {path['endpoint']}: cell and wire delays add to {cell + wire:.2f} ps, "
                          f"not the {data_delay:.2f} ps of its data path")

    capture = path["capture"]
    capture_edge = labels.get(("capture", "capture_edge"))
    capture_latency = None
    if capture_edge and capture:
        capture_latency = capture[-1]["time"] - capture_edge[1]
    elif capture_edge and ("capture", "clock network delay (propagated)") in labels:
        capture_latency = labels[("capture", "clock network delay (propagated)")][1] - capture_edge[1]
    crpr = labels.get(("capture", "clock reconvergence pessimism"), (None, None))[0]
    return {"data": data_delay, "cell": cell, "wire": wire, "cells": cells, "hops": hops,
            "launch": launch_latency, "capture": capture_latency, "crpr": crpr, "start_kind": start_kind,
            "end_pin": split_pin(data[-1]["pin"])[1]}


def module_of(instance):
    """Top module of an instance: a partition copy, or the u_* prefix of a flattened name."""
    copy, _ = scoped(instance)
    if copy:
        return copy
    match = re.match(r"(u_[A-Za-z0-9_]+)[.\[]", instance) or re.fullmatch(r"(u_[A-Za-z0-9_]+)", instance)
    return match.group(1) if match else "-"


def read_def(path, wanted_pins, with_components=False):
    """Name, routed length (um) and length on each layer of the nets that hold any of the wanted
    (component, pin) pairs, keyed by that pair, and the names of every component when asked."""
    if not os.path.exists(path):
        raise ReportError(f"no layout {path}")
    units = None
    components = set()
    found = {}
    section = None
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS ") and with_components:
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    components.add(unescape(stripped.split()[1]))
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            if not tokens or tokens[0] != "-":
                raise ReportError(f"{path} line {number}: net statement not parsed")
            index = 2
            pins = []
            while index < len(tokens) and tokens[index] == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise ReportError(f"{path} line {number}: connection not parsed")
                pins.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            hits = [pin for pin in pins if pin in wanted_pins]
            if hits:
                layers = {layer: length / units
                          for layer, length in net_wiring(tokens[index:], f"{path} line {number}").items()}
                for pin in hits:
                    found[pin] = (unescape(tokens[1]), sum(layers.values()), layers)
    if units is None:
        raise ReportError(f"{path} has no distance units")
    missing = set(wanted_pins) - set(found)
    if missing:
        example = sorted(missing)[0]
        raise ReportError(f"{path}: no net at {len(missing)} pins, such as {example[0]} {example[1]}")
    return found, components


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_wiring(tokens, where):
    """Length in database units of a net's regular wiring on each of its layers."""
    layers = {}
    layer = None
    index = 0
    in_wiring = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            keyword = tokens[index + 1]
            in_wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if in_wiring:
                layer = tokens[index]
                layers.setdefault(layer, 0)
                last = None
                index += 1
            continue
        if not in_wiring:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            layers.setdefault(layer, 0)
            last = None
            index += 2
        elif token in ("TAPER", "STYLE", "TAPERRULE", "MASK"):
            index += 1 if token == "TAPER" else 2
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            last = None
            index += 5
        elif token == "(":
            close = tokens.index(")", index) if ")" in tokens[index:] else index
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ReportError(f"{where}: routing point not parsed: {' '.join(values)}")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise ReportError(f"{where}: routing point not parsed: {' '.join(values)}")
            if last is not None:
                layers[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        else:
            index += 1
    return layers


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (int(match.group(1)) if match else 99, name)


def classify(row):
    """A name for the kind of path, from where it starts and ends and what its wires carry."""
    start, end = row["start_module"], row["end_module"]
    data = float(row["data_ps"])
    if row["endpoint_kind"] == "output port":
        return "output port path"
    if row["end_pin"] == "SI":
        return "scan chain into a scan data pin"
    if "scan_lockup" in row["endpoint"]:
        return "scan chain into lockup latch"
    if row["group"] == "path delay":
        if start == "port" and end in PARTITIONS:
            return "reset into a partition pin"
        if start == "port":
            return "reset port to its synchronizer"
        return f"bounded crossing into {end}"
    if row["startpoint"] == "scan_en":
        return "scan enable tree"
    if start == "port":
        return "lane input to partition pin" if end in PARTITIONS else "input port path"
    if row["start_cell"].startswith("fakeram"):
        return "SRAM read data to " + ("output register" if end == "u_protection_select" else end)
    if row["eco_net"] is not None and row["eco_net"] >= LONG_NET_UM:
        return "long net repaired only after routing"
    if start in PARTITIONS and end not in PARTITIONS:
        return "partition output to deskew buffer" if end.startswith("u_buffer") else f"partition output to {end}"
    if start in PARTITIONS and start == end:
        return "logic inside the partition"
    if float(row["wire_ps"]) < 0.1 * data and row["buffers"] < row["cells"] / 4:
        return "logic depth"
    return f"{start} to {end}"


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def session_inputs(args, scope, mode):
    """Environment of one sta session and the inputs it needs."""
    top_final = os.path.join(args.top, "final")
    partition_final = os.path.join(args.partition, "final")
    top_spef = args.top_spef or os.path.join(top_final, "realigner.slow.spef")
    if scope == "top":
        netlist = os.path.join(top_final, "realigner.v")
        view = os.path.join(args.partition, "views", "member_rx_slow.lib")
        sdc = os.path.join(args.constraints, f"realigner.{mode}.sdc")
        settings = {"CHECK_TOP": "realigner", "CHECK_NETLISTS": netlist, "CHECK_SRAM": "1", "CHECK_SDC": sdc,
                    "CHECK_SPEFS": f"{top_spef} -", "WORST_LIBERTY": view}
        return settings, [netlist, view, sdc, top_spef], []

    flat_args = argparse.Namespace(scope="flat", partition_layout=partition_final, top_layout=top_final,
                                   constraints=args.constraints)
    settings, spefs, sdc, sources, needed = scope_inputs(flat_args, mode)
    pairs = spefs[CORNER].split()
    pairs[0] = top_spef
    needed = [path for path in needed if not path.endswith(".fast.spef")] + [top_spef]
    return dict(settings, CHECK_SDC=sdc, CHECK_SPEFS=" ".join(pairs)), needed + [sdc], sources


def write_exceptions(path, mode, sources):
    """Each level's written exceptions at each copy's path, as the flat timing check reads them."""
    with open(path, "w") as out:
        out.write(f"# Timing exceptions of each level's written {mode} constraints, at each copy's path, "
                  "from scripts/worst_paths.py\n")
        for source, prefix, first_lane in sources:
            kept, _ = exceptions(source, prefix, first_lane)
            out.write("\n".join(kept) + "\n")


def run_sessions(args, scopes):
    """The worst paths of every clock of each scope and mode, parsed, and the faults met."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
    selected = []
    faults = []
    for scope in scopes:
        for mode in MODES:
            tag = f"{scope}_{mode}"
            settings, needed, sources = session_inputs(args, scope, mode)
            missing = [path for path in needed if not os.path.exists(path)]
            if missing:
                faults.append(f"{tag}: cannot run, missing {', '.join(missing)}")
                continue
            if sources:
                extra = os.path.join(args.out, f"exceptions_{mode}.sdc")
                try:
                    write_exceptions(extra, mode, sources)
                except (OSError, ValueError) as error:
                    faults.append(f"{tag}: {error}")
                    continue
                settings["CHECK_EXTRA_SDC"] = extra
            reports = os.path.join(args.out, tag)
            if os.path.isdir(reports):
                for stale in os.listdir(reports):
                    os.remove(os.path.join(reports, stale))
            session = dict(settings, CHECK_CORNER=CORNER, CHECK_OUT=reports, WORST_COUNT=str(args.count))
            failure = run("sta", script, session, os.path.join(args.out, f"{tag}.log"), args.timeout, args.threads)
            if failure:
                faults.append(f"{tag}: {failure}")
                continue
            with open(os.path.join(reports, "clocks.txt")) as listing:
                clocks = set(listing.read().split())
            needed_clocks = required_clocks("flat", mode)
            if needed_clocks - clocks:
                faults.append(f"{tag}: no clock {', '.join(sorted(needed_clocks - clocks))}")
            for clock in sorted(needed_clocks & clocks, key=clock_order):
                try:
                    analysed = [(path, analyse(path)) for path in parse_report(os.path.join(reports, f"{clock}.rpt"))]
                except (OSError, ReportError) as error:
                    faults.append(f"{tag} {clock}: {error}")
                    continue
                if not analysed:
                    faults.append(f"{tag} {clock}: no setup path")
                analysed.sort(key=lambda item: item[0]["slack"])
                for rank, (path, analysis) in enumerate(analysed[:args.count], 1):
                    selected.append({"scope": scope, "mode": mode, "clock": clock, "rank": rank, "path": path,
                                     "analysis": analysis})
    return selected, faults


def clock_order(name):
    lane = re.fullmatch(r"rx_lane_clk_(\d+)", name)
    return (1, int(lane.group(1))) if lane else (0 if name == "core_clk" else 2, 0)


def locate(scope, name):
    """Level of a pin or instance name of the session, and its (component, pin) in that level's DEF."""
    copy, inside = scoped(name) if scope == "flat" else (None, name)
    instance, pin = split_pin(inside)
    return ("partition" if copy else "top"), copy, (instance or "PIN", pin)


def read_layouts(args, scopes, selected):
    """Final nets at every pin of the selected paths, and the cells and nets of the routed layout
    before the ECO stage, per level."""
    layouts = {level: {stage: os.path.join(folder, stage, f"{name}.def") for stage in ("final", "route")}
               for level, folder, name in (("top", args.top, "realigner"), ("partition", args.partition, "member_rx"))}
    levels = ["top", "partition"] if "flat" in scopes else ["top"]
    pins = {level: set() for level in levels}
    for item in selected:
        for hop in item["analysis"]["hops"]:
            for pin in hop:
                level, _, key = locate(item["scope"], pin)
                pins[level].add(key)
    final_nets = {level: read_def(layouts[level]["final"], pins[level])[0] for level in levels}
    routed_cells = {level: read_def(layouts[level]["route"], set(), with_components=True)[1] for level in levels}

    # Cells that the ECO stage added, and the routed nets that they split
    eco_pins = {level: set() for level in levels}
    for item in selected:
        analysis = item["analysis"]
        analysis["eco"] = []
        analysis["eco_drivers"] = []
        previous = None
        for instance, _, _ in analysis["cells"]:
            copy, component = scoped(instance) if item["scope"] == "flat" else (None, instance)
            if component not in routed_cells["partition" if copy else "top"]:
                analysis["eco"].append(instance)
                if previous and previous not in analysis["eco"]:
                    driver = next((hop[0] for hop in analysis["hops"] if split_pin(hop[0])[0] == previous), None)
                    if driver is None:
                        raise ReportError(f"no output of {previous} on the path to {item['path']['endpoint']}")
                    analysis["eco_drivers"].append(driver)
                    level, _, key = locate(item["scope"], driver)
                    eco_pins[level].add(key)
            previous = instance
    routed_nets = {level: read_def(layouts[level]["route"], eco_pins[level])[0] for level in levels}
    return final_nets, routed_nets


def describe(item, final_nets, routed_nets):
    """One row of the table for a selected path."""
    scope, path, analysis = item["scope"], item["path"], item["analysis"]
    longest = None
    path_nets = {}
    for hop in analysis["hops"]:
        total = 0.0
        names = []
        layers = {}
        for pin in dict.fromkeys(hop):
            level, copy, key = locate(scope, pin)
            name, length, net_layers = final_nets[level][key]
            label = f"{copy}/{name}" if copy else name
            if label in names:
                continue
            names.append(label)
            total += length
            path_nets[label] = length
            for layer, layer_length in net_layers.items():
                layers[layer] = layers.get(layer, 0.0) + layer_length
        if longest is None or total > longest[1]:
            longest = ("+".join(names), total, layers)
    eco_lengths = []
    for driver in analysis["eco_drivers"]:
        level, _, key = locate(scope, driver)
        eco_lengths.append(routed_nets[level][key][1])
    eco_net = max(eco_lengths) if eco_lengths else None

    start = re.sub(r" \(.*$", "", path["startpoint"])
    end = re.sub(r" \(.*$", "", path["endpoint"])
    start_cell = "port" if analysis["start_kind"] == "port" else next(
        point["cell"] for point in path["launch"] if split_pin(point["pin"])[0] == start)
    skew = None
    if analysis["launch"] is not None and analysis["capture"] is not None:
        skew = analysis["capture"] - analysis["launch"]
    buffers = [delay for _, cell, delay in analysis["cells"] if BUFFER_CELL.match(cell)]
    eco_delay = sum(delay for instance, _, delay in analysis["cells"] if instance in analysis["eco"])
    layers = " ".join(f"{layer}:{length:.0f}" for layer, length in
                      sorted(longest[2].items(), key=lambda item: layer_order(item[0])) if length >= 0.5) \
        if longest else "-"
    row = {"scope": scope, "mode": item["mode"], "clock": item["clock"], "rank": item["rank"],
           "slack_ps": fmt(path["slack"]), "startpoint": start, "endpoint": end, "group": path["path_group"],
           "data_ps": fmt(analysis["data"]), "cell_ps": fmt(analysis["cell"]), "wire_ps": fmt(analysis["wire"]),
           "launch_ps": fmt(analysis["launch"]), "capture_ps": fmt(analysis["capture"]), "skew_ps": fmt(skew),
           "crpr_ps": fmt(analysis["crpr"]), "cells": len(analysis["cells"]), "buffers": len(buffers),
           "buffer_ps": fmt(sum(buffers)), "eco_cells": len(analysis["eco"]), "eco_ps": fmt(eco_delay),
           "nets_um": fmt(sum(path_nets.values())), "longest_net": longest[0] if longest else "-",
           "longest_um": fmt(longest[1]) if longest else "-", "longest_layers": layers or "-",
           "eco_net_um": fmt(eco_net), "eco_net": eco_net, "start_cell": start_cell,
           "start_module": "port" if analysis["start_kind"] == "port" else module_of(start),
           "end_module": "port" if "output port" in path["endpoint"] else module_of(end),
           "endpoint_kind": "output port" if "output port" in path["endpoint"] else "cell",
           "end_pin": analysis["end_pin"]}
    row["class"] = classify(row)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="realigner's build folder (final/, route/)")
    parser.add_argument("--partition", required=True, help="member_rx's build folder (final/, route/, views/)")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--top-spef", help="the top's SS parasitics, in place of final/realigner.slow.spef")
    parser.add_argument("--scopes", default="top,flat", help="top (partition by its timing view), flat, or both")
    parser.add_argument("--count", type=int, default=10, help="paths per clock")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    scopes = args.scopes.split(",")
    if set(scopes) - set(SCOPES):
        parser.error(f"--scopes takes {' or '.join(SCOPES)}, comma separated")
    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "worst_paths.tsv")
    text_path = os.path.join(args.out, "worst_paths.txt")
    for stale in (table_path, text_path):
        if os.path.exists(stale):
            os.remove(stale)

    selected, faults = run_sessions(args, scopes)
    if faults:
        return report_faults(faults)
    try:
        final_nets, routed_nets = read_layouts(args, scopes, selected)
        rows = [describe(item, final_nets, routed_nets) for item in selected]
    except (OSError, ReportError) as error:
        return report_faults([str(error)])

    with open(table_path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    header = ("scope", "mode", "clock", "#", "slack ps", "cell ps", "wire ps", "skew ps", "cells", "eco",
              "longest um", "start", "end", "class")
    lines = format_table(header, [(row["scope"], row["mode"], row["clock"], row["rank"], row["slack_ps"],
                                   row["cell_ps"], row["wire_ps"], row["skew_ps"], row["cells"], row["eco_cells"],
                                   row["longest_um"], short(row["startpoint"]), short(row["endpoint"]),
                                   row["class"]) for row in rows])
    title = f"Worst {args.count} setup paths of each clock at SS with 5% derates, top parasitics " \
            f"{args.top_spef or 'of the layout'}"
    with open(text_path, "w") as text:
        text.write(title + "\n" + "\n".join(lines) + "\n")
    print(title)
    print("\n".join(lines))
    print(f"{len(rows)} paths, all figures in {table_path}")
    return 0


def short(name, width=48):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def report_faults(faults):
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
