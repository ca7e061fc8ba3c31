#!/usr/bin/env python3
"""Break a sign-off power run down by unit and by class.

Reads a sign-off run folder (report.json, power/instances.tsv, power/clocks.log and
activity/activity.tcl) and prints tables in reStructuredText, in microwatts. A register's clock-pin
part is its clock rate times the energy per clock cycle of the quietest register of its cell.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cell classes by instance name
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_(tie_)?\d+(_\d+)?$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|input|output|remap|split|wire)\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP_|PHY_EDGE)")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            rows.append((fields[0], fields[1], *(float(value) * 1e6 for value in fields[2:])))
    return rows


def read_groups(path):
    groups = {}
    finished = False
    for line in open(path):
        fields = line.split(maxsplit=2)
        if line.startswith("GROUP ") and len(fields) == 3:
            groups[fields[2].strip()] = fields[1]
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not finished:
        fail(f"{path}: the group listing did not finish")
    return groups


def read_clock_rates(path):
    """Clock edges per second at each register's CLK pin, from the activity that power used."""
    rates = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        pin = match.group(1).replace("\\", "")
        if pin.endswith(".CLK"):
            rates[pin[:-4]] = float(match.group(2)) / 2.0
    else:
        fail(f"{path}: no closing block after the activities")
    if not rates:
        fail(f"{path}: no CLK pin activity")
    return rates


def unit_of(name, group, cell):
    if group == "clock" or cell.startswith("ICG"):
        for domain, pattern in (("lane", "lane"), ("apb", "apb"), ("test", "test")):
            if pattern in name:
                return f"clock tree, {domain}"
        return "clock tree, core"
    if PHYSICAL.match(name):
        return "physical cells"
    if HOLD.match(name):
        return "hold cells"
    if SPARE.match(name):
        return "spare cells"
    if REPAIR.match(name):
        return "repair buffers"
    parts = name.split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        return "lane " + parts[1]
    if parts[0].startswith("u_") and len(parts) > 1:
        unit = re.sub(r"_(w|p)\d$", "", parts[0])
        return unit
    return "other logic"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def breakdown(run):
    rows = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    rates = read_clock_rates(run / "activity" / "activity.tcl")

    # Energy of one clock edge pair of each register cell, from its quietest instance
    clock_energy = {}
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith(("SDF", "DFF")) and name in rates:
            rate = rates[name]
            if rate > 0:
                energy = internal / rate
                clock_energy[cell] = min(clock_energy.get(cell, energy), energy)

    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_vt = defaultdict(lambda: [0, 0.0])
    macros = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith("fakeram") or cell == "member_rx":
            macros += total
            continue
        group = groups.get(name, "combinational")
        unit = unit_of(name, group, cell)
        if unit == "physical cells" and total == 0.0:
            continue
        sequential = bool(SEQUENTIAL_CELL.match(cell)) and not cell.startswith("ICG")
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += int(sequential)
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        by_vt[vt_of(cell)][0] += 1
        by_vt[vt_of(cell)][1] += leakage

        if unit.startswith("clock tree"):
            classes = [("clock tree", internal, switching)]
        elif unit == "spare cells":
            classes = [("spare cells", internal, switching)]
        elif sequential:
            if name not in rates:
                fail(f"no CLK pin activity for register {name}")
            rate = rates[name]
            clock_part = min(internal, clock_energy.get(cell, 0.0) * rate)
            classes = [("registers, clock pins", clock_part, 0.0),
                       ("registers, data", internal - clock_part, switching)]
        elif unit == "hold cells":
            classes = [("hold cells", internal, switching)]
        elif unit == "repair buffers":
            classes = [("repair buffers", internal, switching)]
        else:
            classes = [("combinational logic", internal, switching)]
        for label, internal_part, switching_part in classes:
            by_class[label][0] += 1
            by_class[label][1] += internal_part
            by_class[label][2] += switching_part
        by_class["leakage"][3] += leakage
    return by_unit, by_class, by_vt, macros


def table(title, header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/member_rx")
    parser.add_argument("--json", type=Path, help="also write the figures here")
    args = parser.parse_args()

    report = json.load(open(args.run / "report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{args.run}/report.json has no power figure")
    by_unit, by_class, by_vt, macros = breakdown(args.run)

    def uw(value):
        return f"{value:,.1f}"

    own = sum(entry[2] + entry[3] + entry[4] for entry in by_unit.values())
    units = sorted(by_unit.items(), key=lambda item: -(item[1][2] + item[1][3] + item[1][4]))
    lines = [[unit, f"{cells:,}", f"{flops:,}", uw(internal), uw(switching), uw(leakage), uw(internal + switching + leakage)]
             for unit, (cells, flops, internal, switching, leakage) in units]
    lines.append(["total", f"{sum(e[0] for e in by_unit.values()):,}", f"{sum(e[1] for e in by_unit.values()):,}",
                  uw(sum(e[2] for e in by_unit.values())), uw(sum(e[3] for e in by_unit.values())),
                  uw(sum(e[4] for e in by_unit.values())), uw(own)])
    print(table(f"{report.get('name', args.run.name)}: power by unit (uW)",
                ["unit", "cells", "registers", "internal", "switching", "leakage", "total"], lines))

    order = ["clock tree", "registers, clock pins", "registers, data", "combinational logic",
             "repair buffers", "hold cells", "spare cells", "leakage"]
    lines = []
    for label in order:
        cells, internal, switching, leakage = by_class.get(label, [0, 0.0, 0.0, 0.0])
        lines.append([label, f"{cells:,}" if label != "leakage" else "", uw(internal), uw(switching), uw(leakage),
                      uw(internal + switching + leakage)])
    print(table("Power by class (uW)", ["class", "cells", "internal", "switching", "leakage", "total"], lines))

    lines = [[vt, f"{count:,}", uw(leakage)] for vt, (count, leakage) in sorted(by_vt.items())]
    print(table("Leakage by threshold (uW)", ["threshold", "cells", "leakage"], lines))

    power = figures["power_mw"] * 1000.0
    macro_figure = figures.get("macro_power_mw", 0.0) * 1000.0
    print(f"power_mw {figures['power_mw']:.4f}, macro_power_mw {figures.get('macro_power_mw', 0.0):.4f}, "
          f"own logic {(power - macro_figure) / 1000.0:.4f} mW; instance sum of own logic {own / 1000.0:.4f} mW, "
          f"of macros and blocks {macros / 1000.0:.4f} mW (Liberty only)")
    if abs(own - (power - macro_figure)) > 0.01 * power:
        fail("the instances do not add up to the run's own-logic power")
    if args.json:
        json.dump({"units": by_unit, "classes": by_class, "vt": by_vt, "power_mw": figures["power_mw"],
                   "macro_power_mw": figures.get("macro_power_mw", 0.0)}, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
