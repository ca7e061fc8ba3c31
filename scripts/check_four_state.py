#!/usr/bin/env python3
"""Judges the log of a level's four-state run: no control output unknown once the resets have acted."""

import argparse
import re
import sys

# Outputs that are not control outputs, and when they are checked. beat_pos is checked while
# beat_locked is high, and apb_prdata in the access phase of every transfer.
DATA_PORTS = {"beat_data", "odu_data"}
QUALIFIED_PORTS = {"beat_pos"}
READ_PORTS = {"apb_prdata"}

PORT_LINE = re.compile(r"^FOUR_STATE port (\w+) width (\d+) kind (control|read|qualified|data) "
                       r"checked (\d+) unknown (\d+) first_ns (-|[\d.]+)$")
PHASE_LINE = re.compile(r"^FOUR_STATE phase (\w+) ([\d.]+)$")
END_LINE = re.compile(r"^FOUR_STATE end ([\d.]+)$")
OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
FAULT_WORDS = re.compile(r"\b(error|fatal|assertion|failed)\b", re.IGNORECASE)


def rtl_outputs(path, module):
    """Output ports of the module's header, with their widths."""
    with open(path) as source:
        text = source.read()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    header = text[start.end():text.index(");", start.end())]
    outputs = {}
    for line in header.split("\n"):
        line = line.split("//")[0]
        match = OUTPUT_DECLARATION.match(line)
        if match:
            width = 1
            if match.group(1):
                high, low = match.group(1)[1:-1].split(":")
                width = abs(int(high) - int(low)) + 1
            outputs[match.group(2)] = width
    if not outputs:
        raise ValueError(f"no output ports found in the header of {module}")
    return outputs


def expected_kind(port):
    if port in DATA_PORTS:
        return "data"
    if port in QUALIFIED_PORTS:
        return "qualified"
    if port in READ_PORTS:
        return "read"
    return "control"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl", required=True, help="the level's top RTL file")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    args = parser.parse_args()

    faults = []
    try:
        outputs = rtl_outputs(args.rtl, args.level)
    except (OSError, ValueError) as error:
        print(f"four-state {args.level}: {error}")
        print("FAIL")
        return 1
    try:
        with open(args.log) as log:
            lines = log.read().split("\n")
    except OSError as error:
        print(f"four-state {args.level}: no log: {error}")
        print("FAIL")
        return 1

    if args.status == 124:
        faults.append("the simulation timed out")
    elif args.status != 0:
        faults.append(f"the simulator exited with {args.status}")

    # Log
    ports = {}
    phases = []
    end_ns = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if line.startswith("FOUR_STATE"):
            port = PORT_LINE.match(line)
            phase = PHASE_LINE.match(line)
            end = END_LINE.match(line)
            if port:
                name = port.group(1)
                ports[name] = {
                    "width": int(port.group(2)), "kind": port.group(3), "checked": int(port.group(4)),
                    "unknown": int(port.group(5)), "first": port.group(6),
                }
            elif phase:
                phases.append((phase.group(1), float(phase.group(2))))
            elif end:
                end_ns = float(end.group(1))
            else:
                faults.append(f"unparsed line {number}: {line}")
        elif FAULT_WORDS.search(line):
            faults.append(f"line {number}: {line}")
    if end_ns is None:
        faults.append("the run did not reach its end")
    if not phases:
        faults.append("no reset phase was recorded")

    # Ports
    rows = []
    for name, width in outputs.items():
        kind = expected_kind(name)
        tally = ports.get(name)
        if tally is None:
            rows.append((name, width, kind, "-", "-", "-", "FAIL not sampled"))
            faults.append(f"{name} was not sampled")
            continue
        verdict = "ok"
        if tally["width"] != width:
            verdict = "FAIL width"
            faults.append(f"{name} is {tally['width']} bits in the harness and {width} in the RTL")
        elif tally["kind"] != kind:
            verdict = "FAIL kind"
            faults.append(f"{name} is sampled as {tally['kind']}, the check takes it as {kind}")
        elif kind == "data":
            verdict = "not judged"
        elif tally["unknown"] > 0:
            verdict = "FAIL unknown"
            faults.append(f"{name} unknown in {tally['unknown']} of {tally['checked']} samples, "
                          f"first at {tally['first']} ns")
        elif tally["checked"] == 0 and kind == "qualified":
            verdict = "qualifier never high"
        elif tally["checked"] == 0:
            verdict = "FAIL never checked"
            faults.append(f"{name} was never checked")
        rows.append((name, width, kind, tally["checked"], tally["unknown"], tally["first"], verdict))
    for name in sorted(set(ports) - set(outputs)):
        faults.append(f"the harness samples {name}, which is no output of {args.level}")

    # Table
    print(f"Four-state run of {args.level}: {len(phases)} phases, "
          f"ended at {end_ns if end_ns is not None else '-'} ns")
    for phase, time in phases:
        print(f"  {time:9.3f} ns  {phase}")
    header = ("port", "bits", "kind", "samples", "unknown", "first ns", "result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
