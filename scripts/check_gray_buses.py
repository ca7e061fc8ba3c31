#!/usr/bin/env python3
"""End-to-end delay and bit-to-bit skew of every lane FIFO Gray pointer bus, in the partition alone
and in each partition copy of the top read flat, per mode and corner."""

import argparse
import os
import re
import sys
import time

from timing_session import format_table, number, read_table, run

DELAY_LIMIT_PS = 800.0
SKEW_LIMIT_PS = 200.0
PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
TOP = "realigner"
LANES = 4
BITS = 4
POINTERS = ["write", "read"]
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "FF": "fast"}
COLUMNS = ["bus", "bit", "launch_pin", "launch_clock", "capture_clock", "launch_clock_ps", "arrival_ps", "startpoints"]
BUS_NAME = re.compile(r"^(?:(\w+)/)?g_lane\[(\d+)\]\.u_lane_fifo\.u_(write|read)_gray_sync$")
HEADER = ("scope", "copy", "lane", "pointer", "crossing", "mode", "corner", "bits", "delay ps", "skew ps", "result")
SUMMARY_HEADER = ("scope", "mode", "corner", "buses", "worst delay ps", "at", "worst skew ps", "at", "result")
REPORT_NAME = "gray_buses.rpt"


def tightened(limit):
    def parse(text):
        try:
            value = float(text)
        except ValueError:
            raise argparse.ArgumentTypeError(f"'{text}' is not a number of ps")
        if value > limit:
            raise argparse.ArgumentTypeError(f"the limit may only be tightened below {limit:.0f} ps")
        return value
    return parse


def partition_design(level, layout):
    """The level's netlist with each corner's parasitics when the stage wrote them, else its DEF."""
    netlist = os.path.join(layout, f"{level}.v")
    if os.path.exists(netlist) and os.path.exists(os.path.join(layout, f"{level}.slow.spef")):
        spefs = {corner: os.path.join(layout, f"{level}.{name}.spef") for corner, name in CORNERS.items()}
        missing = [path for path in spefs.values() if not os.path.exists(path)]
        return "sta", {corner: {"CHECK_NETLISTS": netlist, "CHECK_SPEFS": f"{path} -"}
                       for corner, path in spefs.items()}, f"{netlist} with its SPEF", missing
    layout_def = os.path.join(layout, f"{level}.def")
    if os.path.exists(layout_def):
        return "openroad", {corner: {"CHECK_DEF": layout_def} for corner in CORNERS}, \
            f"{layout_def} with placement estimates", []
    return "sta", None, layout, [f"{netlist} with its SPEF, or {layout_def}"]


def scopes(args):
    """Each scope: name, tool, settings per corner, the level whose constraints it reads, the copy
    prefixes of its buses, a description, and the inputs that are missing."""
    found = []
    if args.scope in ("all", "partition"):
        tool, designs, described, missing = partition_design(args.level, args.partition_layout)
        found.append((args.level, tool, {corner: dict(settings, CHECK_TOP=args.level)
                                         for corner, settings in (designs or {}).items()},
                      args.level, [""], described, missing))

    if args.scope in ("all", "flat"):
        netlist = os.path.join(args.partition_layout, f"{args.level}.v")
        spef = {corner: os.path.join(args.partition_layout, f"{args.level}.{name}.spef")
                for corner, name in CORNERS.items()}
        if args.top_layout:
            top_netlist = os.path.join(args.top_layout, f"{TOP}.v")
            top_spef = {corner: os.path.join(args.top_layout, f"{TOP}.{name}.spef") for corner, name in CORNERS.items()}
            missing = [path for path in [netlist, top_netlist] + list(spef.values()) + list(top_spef.values())
                       if not os.path.exists(path)]
        else:
            top_netlist = None
            missing = ["the top's layout (--top-layout)"]
        designs = {}
        if not missing:
            designs = {corner: {"CHECK_TOP": TOP, "CHECK_NETLISTS": f"{netlist} {top_netlist}", "CHECK_SRAM": "1",
                                "CHECK_SPEFS": " ".join([f"{top_spef[corner]} -"]
                                                        + [f"{spef[corner]} {instance}" for instance in PARTITIONS])}
                       for corner in CORNERS}
        found.append((f"{TOP} flat", "sta", designs, TOP, [f"{instance}/" for instance in PARTITIONS],
                      f"{top_netlist} and {netlist} with their SPEF, each partition copy at its path", missing))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="member_rx", help="the partition")
    parser.add_argument("--partition-layout", "--layout", dest="partition_layout", required=True,
                        help="a stage folder of the partition: final, route, cts or place")
    parser.add_argument("--top-layout", help="the top's final folder")
    parser.add_argument("--scope", choices=["all", "partition", "flat"], default="all",
                        help="both levels, the partition alone, or the top with its partitions")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True, help="folder of the session logs and arrival tables")
    parser.add_argument("--report-dir", help=f"folder of {REPORT_NAME}; default --out")
    parser.add_argument("--edit", help="a Tcl file sourced after the design is read, to plant a fault")
    parser.add_argument("--delay-limit", type=tightened(DELAY_LIMIT_PS), default=DELAY_LIMIT_PS,
                        help="a tighter end-to-end limit in ps")
    parser.add_argument("--skew-limit", type=tightened(SKEW_LIMIT_PS), default=SKEW_LIMIT_PS,
                        help="a tighter bit-to-bit skew limit in ps")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # A report left from an earlier run must not stand for this one
    report_dir = args.report_dir or args.out
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(report_dir, exist_ok=True)
    report_path = os.path.join(report_dir, REPORT_NAME)
    if os.path.exists(report_path):
        os.remove(report_path)

    faults = []
    rows = []
    summary = []
    inputs = []
    sessions = []
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gray_buses.tcl")
    for scope, tool, designs, sdc_level, prefixes, described, missing in scopes(args):
        inputs.append(f"{scope}: {described}")
        if missing:
            faults.append(f"{scope}: cannot run, missing {', '.join(missing)}")
            summary.append((scope, "-", "-", "-", "-", "-", "-", "-", "FAIL no input"))
            continue

        # One session per mode and corner
        buses = {}
        ran = []
        for mode in MODES:
            for corner in CORNERS:
                tag = f"{scope.replace(' ', '_')}_{mode}_{corner}"
                table = os.path.join(args.out, f"gray_{tag}.tsv")
                if os.path.exists(table):
                    os.remove(table)
                settings = dict(designs[corner], CHECK_CORNER=corner, CHECK_OUT=table, CHECK_EDIT=args.edit or "",
                                CHECK_SDC=os.path.join(args.constraints, f"{sdc_level}.{mode}.sdc"))
                start = time.monotonic()
                failure = run(tool, script, settings, os.path.join(args.out, f"gray_{tag}.log"),
                              args.timeout, args.threads)
                sessions.append((scope, mode, corner, time.monotonic() - start))
                if failure:
                    faults.append(f"{scope} {mode} {corner}: {failure}")
                    summary.append((scope, mode, corner, "-", "-", "-", "-", "-", "FAIL"))
                    continue
                try:
                    bits = read_table(table, COLUMNS)
                except (OSError, ValueError) as error:
                    faults.append(f"{scope} {mode} {corner}: {error}")
                    summary.append((scope, mode, corner, "-", "-", "-", "-", "-", "FAIL unread"))
                    continue
                ran.append((mode, corner))
                for bit in bits:
                    buses.setdefault(bit["bus"], {}).setdefault((mode, corner), []).append(bit)

        # Every bus of every copy, and nothing else
        expected = [f"{prefix}g_lane[{lane}].u_lane_fifo.u_{pointer}_gray_sync"
                    for prefix in prefixes for lane in range(LANES) for pointer in POINTERS]
        unexpected = sorted(set(buses) - set(expected))
        if unexpected:
            faults.append(f"{scope}: buses outside the lane FIFOs' Gray pointers: {', '.join(unexpected)}")

        for mode, corner in ran:
            worst_delay = None
            worst_skew = None
            failed = 0
            for bus in expected:
                copy, lane, pointer = BUS_NAME.match(bus).groups()
                copy = copy or "-"
                bits = buses.get(bus, {}).get((mode, corner))
                where = f"{'' if copy == '-' else copy + ' '}lane {lane} {pointer}"
                if not bits:
                    rows.append((scope, copy, lane, pointer, "-", mode, corner, 0, "-", "-", "FAIL not found"))
                    faults.append(f"{scope} {mode} {corner}: {where} pointer not found")
                    failed += 1
                    continue
                crossing = " / ".join(sorted({f"{bit['launch_clock']} to {bit['capture_clock']}" for bit in bits}))
                numbers = sorted(bit["bit"] for bit in bits)
                if numbers != [str(number) for number in range(BITS)]:
                    rows.append((scope, copy, lane, pointer, crossing, mode, corner, len(bits), "-", "-", "FAIL bits"))
                    faults.append(f"{scope} {mode} {corner}: {where} pointer has bits {', '.join(numbers)}")
                    failed += 1
                    continue
                branched = [bit["bit"] for bit in bits if bit["startpoints"] != "1"]
                if branched:
                    rows.append((scope, copy, lane, pointer, crossing, mode, corner, len(bits), "-", "-",
                                 "FAIL start points"))
                    faults.append(f"{scope} {mode} {corner}: {where} pointer bits {', '.join(branched)} are not "
                                  "driven by one register alone")
                    failed += 1
                    continue
                try:
                    delays = [number(bit["arrival_ps"]) - number(bit["launch_clock_ps"]) for bit in bits]
                    arrivals = [number(bit["arrival_ps"]) for bit in bits]
                except ValueError:
                    rows.append((scope, copy, lane, pointer, crossing, mode, corner, len(bits), "-", "-",
                                 "FAIL unread"))
                    faults.append(f"{scope} {mode} {corner}: {where} pointer has arrivals that are not numbers")
                    failed += 1
                    continue
                delay = max(delays)
                skew = max(arrivals) - min(arrivals)
                verdict = "ok"
                if min(delays) <= 0:
                    verdict = "FAIL"
                    faults.append(f"{scope} {mode} {corner}: {where} pointer: a bit arrives before its launch, so "
                                  "the clock and data arrivals do not belong together")
                else:
                    missed = [f"{name} {value:.1f} ps over {bound:.0f}" for name, value, bound in
                              (("delay", delay, args.delay_limit), ("skew", skew, args.skew_limit)) if value > bound]
                    if missed:
                        verdict = "FAIL"
                        faults.append(f"{scope} {mode} {corner}: {where} pointer, {', '.join(missed)}")
                failed += verdict != "ok"
                if worst_delay is None or delay > worst_delay[0]:
                    worst_delay = (delay, where)
                if worst_skew is None or skew > worst_skew[0]:
                    worst_skew = (skew, where)
                rows.append((scope, copy, lane, pointer, crossing, mode, corner, len(bits), f"{delay:.1f}",
                             f"{skew:.1f}", verdict))
            summary.append((scope, mode, corner, len(expected),
                            f"{worst_delay[0]:.1f}" if worst_delay else "-", worst_delay[1] if worst_delay else "-",
                            f"{worst_skew[0]:.1f}" if worst_skew else "-", worst_skew[1] if worst_skew else "-",
                            f"FAIL, {failed} of {len(expected)}" if failed else "ok"))

    # Printed tables and the report file
    title = "Gray pointer buses of the lane FIFOs: delay from the launch clock pin to the first synchronizer " \
        "stage, and bit-to-bit skew of the arrivals there, 5% OCV"
    notes = [f"limits: {args.delay_limit:.0f} ps end to end and {args.skew_limit:.0f} ps bit-to-bit skew, "
             "judged in both modes at SS and FF",
             "in the shift mode test_clk clocks both sides of every bus, which is judged against the same limits"]
    if (args.delay_limit, args.skew_limit) != (DELAY_LIMIT_PS, SKEW_LIMIT_PS):
        notes.append("the limits were tightened on the command line, so this is no sign-off verdict")
    if args.edit:
        notes.append(f"a fault was planted by {args.edit}, so this is no sign-off verdict")
    print(title)
    for line in format_table(HEADER, rows) + [""] + format_table(SUMMARY_HEADER, summary):
        print(line)
    for note in notes:
        print(f"note: {note}")
    for scope, mode, corner, seconds in sessions:
        print(f"session {scope} {mode} {corner}: {seconds:.0f} s")
    for fault in faults:
        print(f"fault: {fault}")

    lines = [title, ""] + [f"input: {line}" for line in inputs] + [f"constraints: {args.constraints}", ""]
    lines += [f"note: {note}" for note in notes]
    lines += ["", "Worst bus per scope, mode and corner", ""] + format_table(SUMMARY_HEADER, summary)
    for mode in MODES:
        for corner in CORNERS:
            selected = [row for row in rows if row[5:7] == (mode, corner)]
            lines += ["", f"{mode} mode, {corner} corner", ""]
            lines += format_table(HEADER, selected) if selected else ["no figures"]
    lines.append("")
    lines += [f"fault: {fault}" for fault in faults] or ["no faults"]
    lines.append("FAIL" if faults else "PASS")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"report: {report_path}")

    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
