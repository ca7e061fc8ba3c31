#!/usr/bin/env python3
"""SLVT share of the standard-cell instances of each level, from its netlist or DEF."""

import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps carry no logic, and the fill takes every threshold, so they are counted
# apart and left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram7_256x256", "member_rx"}
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri"}


def verilog_instances(path, module):
    """(master, instance) of every instance in one module of a structural netlist."""
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {module} has no end in {path}")
    body = text[text.index(";", start.end()) + 1:end]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        first = statement.split()[0]
        if first in VERILOG_KEYWORDS:
            continue
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        instances.append((match.group(1), match.group(2)))
    return instances


def def_instances(path):
    """(master, instance) of every component of a DEF."""
    instances = []
    inside = False
    declared = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component in {path}: {line.strip()}")
                instances.append((words[2], words[1]))
    if declared is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if declared != len(instances):
        raise ValueError(f"{path} declares {declared} components and lists {len(instances)}")
    return instances


def tally(instances):
    counts = {"R": 0, "L": 0, "SL": 0, "physical": 0}
    macros = {}
    unknown = set()
    for master, _ in instances:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        match = CELL.match(master)
        if match:
            counts[match.group(2)] += 1
        elif master in MACROS:
            macros[master] = macros.get(master, 0) + 1
        else:
            unknown.add(master)
    return counts, macros, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=PATH",
                        help="a level and its netlist (.v) or layout (.def)")
    args = parser.parse_args()

    faults = []
    rows = []
    results = {}
    for entry in args.level:
        name, _, path = entry.partition("=")
        if not path:
            faults.append(f"no path given for {name}")
            continue
        try:
            instances = def_instances(path) if path.endswith(".def") else verilog_instances(path, name)
        except (OSError, ValueError) as error:
            faults.append(f"{name}: {error}")
            rows.append((name, "-", "-", "-", "-", "-", "-", "FAIL no input"))
            continue
        counts, macros, unknown = tally(instances)
        for master in sorted(unknown):
            faults.append(f"{name}: cell {master} is neither an ASAP7 cell nor a known macro")
        logic = counts["R"] + counts["L"] + counts["SL"]
        if logic == 0:
            faults.append(f"{name}: no standard cells in {path}")
            rows.append((name, 0, "-", "-", "-", counts["physical"], "-", "FAIL empty"))
            continue
        share = 100.0 * counts["SL"] / logic
        verdict = "ok" if share <= LIMIT_PCT and not unknown else "FAIL"
        if share > LIMIT_PCT:
            faults.append(f"{name}: SLVT share {share:.2f}% is above {LIMIT_PCT:.0f}%")
        results[name] = (counts, macros)
        rows.append((name, logic, counts["R"], counts["L"], counts["SL"], counts["physical"],
                     f"{share:.2f}", verdict))
        print(f"{name}: {path}" + "".join(f", {count} {master}" for master, count in sorted(macros.items())))

    # Top and partition copies together, for information
    if "realigner" in results and "member_rx" in results:
        copies = results["realigner"][1].get("member_rx", 0)
        total = {vt: results["realigner"][0][vt] + copies * results["member_rx"][0][vt]
                 for vt in ("R", "L", "SL", "physical")}
        logic = total["R"] + total["L"] + total["SL"]
        rows.append((f"all ({copies} partitions)", logic, total["R"], total["L"], total["SL"],
                     total["physical"], f"{100.0 * total['SL'] / logic:.2f}", "not judged"))

    header = ("level", "cells", "RVT", "LVT", "SLVT", "physical", "SLVT %", f"limit {LIMIT_PCT:.0f}%")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
