#!/usr/bin/env python3
"""Skew and insertion delay of every clock tree, for the partition alone and for the top with its
four partitions read flat, in both modes at both corners."""

import argparse
import os
import re
import sys
import time

from timing_session import format_table, number, read_table, run

# (skew, insertion) in ps, judged in the functional mode at both corners
LIMITS = {"core_clk": (100.0, 595.0), "rx_lane_clk": (80.0, 350.0)}
PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "FF": "fast"}
JUDGED_MODE = "func"
COLUMNS = ["clock", "kind", "pin", "net", "driver", "arrival_ps"]
HEADER = ("scope", "mode", "corner", "clock", "domain", "sinks", "count", "min ps", "insertion ps", "skew ps",
          "limits skew/insertion", "result")
# A sink is on a tree when the net at its clock pin is driven by a buffer, an inverter or a
# clock gate of the tree.
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
REPORT_NAME = "clock_trees.rpt"


def functional_clocks(scope):
    lanes = 4 if scope == "member_rx" else 16
    clocks = {"core_clk"} | {f"rx_lane_clk_{lane}" for lane in range(lanes)}
    return clocks if scope == "member_rx" else clocks | {"apb_clk"}


def limits_of(clock, limits):
    if clock == "core_clk":
        return limits["core_clk"]
    if clock.startswith("rx_lane_clk_"):
        return limits["rx_lane_clk"]
    return None


def clock_order(name):
    """core_clk first, then the lanes by number, then the rest, and the whole test_clk tree last."""
    lane = re.fullmatch(r"rx_lane_clk_(\d+)", name)
    if name == "core_clk":
        return (0, 0, name)
    if lane:
        return (1, int(lane.group(1)), name)
    return (3 if name == "all" else 2, 0, name)


def tightened(text, clock):
    """Limits given on the command line, which may only be tighter than the specification's."""
    try:
        skew, insertion = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not SKEW,INSERTION in ps")
    if skew > LIMITS[clock][0] or insertion > LIMITS[clock][1]:
        raise argparse.ArgumentTypeError(f"{clock} limits may only be tightened below "
                                         f"{LIMITS[clock][0]:.0f},{LIMITS[clock][1]:.0f}")
    return skew, insertion


def scopes(args):
    """Each scope: name, tool, settings without corner, the parasitics of each corner, the level
    whose constraints it reads, and the inputs that are missing. A partition folder without a
    netlist is read from its DEF, as before the trees are built."""
    partition = args.partition_layout
    netlist = os.path.join(partition, "member_rx.v")
    spef = {corner: os.path.join(partition, f"member_rx.{name}.spef") for corner, name in CORNERS.items()}
    layout_def = os.path.join(partition, "member_rx.def")
    found = []
    missing = [path for path in [netlist] + list(spef.values()) if not os.path.exists(path)]
    if args.scope in ("all", "partition"):
        if missing and not os.path.exists(netlist) and os.path.exists(layout_def):
            found.append(("member_rx", "openroad", {"CHECK_TOP": "member_rx", "CHECK_DEF": layout_def},
                          {corner: "" for corner in spef}, "member_rx", []))
        else:
            found.append(("member_rx", "sta", {"CHECK_TOP": "member_rx", "CHECK_NETLISTS": netlist},
                          {corner: f"{path} -" for corner, path in spef.items()}, "member_rx", missing))

    if args.scope in ("all", "flat"):
        top = args.top_layout or ""
        top_netlist = os.path.join(top, "realigner.v")
        top_spef = {corner: os.path.join(top, f"realigner.{name}.spef") for corner, name in CORNERS.items()}
        missing_flat = missing + [path for path in [top_netlist] + list(top_spef.values())
                                  if not os.path.exists(path)]
        if not args.top_layout:
            missing_flat = missing + ["the top's layout (--top-layout)"]
        flat_spefs = {corner: " ".join([f"{top_spef[corner]} -"] + [f"{spef[corner]} {instance}"
                                                                    for instance in PARTITIONS])
                      for corner in spef}
        found.append(("realigner flat", "sta", {"CHECK_TOP": "realigner", "CHECK_NETLISTS": f"{netlist} {top_netlist}",
                                                "CHECK_SRAM": "1"}, flat_spefs, "realigner", missing_flat))
    return found


def group_of(pin):
    first = pin.split("/")[0]
    return first if first in PARTITIONS and "/" in pin else "top"


def tree_groups(scope, sinks):
    """The registers of one tree over all levels, then per level at the top, then its macro pins."""
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    groups = [("all", registers)]
    if scope != "member_rx":
        split = {}
        for sink in registers:
            split.setdefault(group_of(sink["pin"]), []).append(sink)
        if len(split) == 1:
            groups = [(f"all, in {next(iter(split))}", registers)]
        else:
            groups += [(group, split[group]) for group in ["top"] + PARTITIONS if group in split]
    macros = [sink for sink in sinks if sink["kind"] == "macro"]
    if macros:
        groups.append(("SRAM clock pins", macros))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-layout", required=True, help="member_rx's final folder")
    parser.add_argument("--top-layout", help="realigner's final folder")
    parser.add_argument("--scope", choices=["all", "partition", "flat"], default="all",
                        help="both levels, the partition alone, or the top with its partitions")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True, help="folder of the session logs and arrival tables")
    parser.add_argument("--report-dir", help=f"folder of {REPORT_NAME}; default --out")
    parser.add_argument("--edit", help="a Tcl file sourced after the design is read, to plant a fault")
    parser.add_argument("--core-clk-limits", type=lambda text: tightened(text, "core_clk"),
                        default=LIMITS["core_clk"], metavar="SKEW,INSERTION", help="tighter core_clk limits in ps")
    parser.add_argument("--lane-clk-limits", type=lambda text: tightened(text, "rx_lane_clk"),
                        default=LIMITS["rx_lane_clk"], metavar="SKEW,INSERTION", help="tighter lane clock limits in ps")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    limits = {"core_clk": args.core_clk_limits, "rx_lane_clk": args.lane_clk_limits}

    # A report left from an earlier run must not stand for this one
    report_dir = args.report_dir or args.out
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(report_dir, exist_ok=True)
    report_path = os.path.join(report_dir, REPORT_NAME)
    if os.path.exists(report_path):
        os.remove(report_path)

    faults = []
    rows = []
    sessions = []
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_trees.tcl")
    for scope, tool, settings, spefs, sdc_level, missing in scopes(args):
        if missing:
            faults.append(f"{scope}: cannot run, missing {', '.join(missing)}")
            rows.append((scope, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "FAIL no input"))
            continue

        # The functional sessions come first: their clock at each pin gives the domain of the
        # same pin under test_clk.
        domains = {}
        for mode in MODES:
            for corner in CORNERS:
                tag = f"{scope.replace(' ', '_')}_{mode}_{corner}"
                table = os.path.join(args.out, f"clock_{tag}.tsv")
                if os.path.exists(table):
                    os.remove(table)
                session = dict(settings, CHECK_CORNER=corner, CHECK_SPEFS=spefs[corner], CHECK_OUT=table,
                               CHECK_SDC=os.path.join(args.constraints, f"{sdc_level}.{mode}.sdc"),
                               CHECK_EDIT=args.edit or "")
                start = time.monotonic()
                failure = run(tool, script, session, os.path.join(args.out, f"clock_{tag}.log"),
                              args.timeout, args.threads)
                sessions.append((scope, mode, corner, time.monotonic() - start))
                if failure:
                    faults.append(f"{scope} {mode} {corner}: {failure}")
                    rows.append((scope, mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL"))
                    continue
                try:
                    sinks = read_table(table, COLUMNS)
                    for sink in sinks:
                        try:
                            sink["arrival"] = number(sink["arrival_ps"])
                        except ValueError:
                            raise ValueError(f"{table}: arrival '{sink['arrival_ps']}' at {sink['pin']} "
                                             "is not a number")
                except (OSError, ValueError) as error:
                    faults.append(f"{scope} {mode} {corner}: {error}")
                    rows.append((scope, mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL unread"))
                    continue

                registers = [sink for sink in sinks if sink["kind"] == "register"]
                if mode == JUDGED_MODE:
                    absent = functional_clocks(scope) - {sink["clock"] for sink in registers}
                    for sink in sinks:
                        domains.setdefault(sink["pin"], set()).add(sink["clock"])
                else:
                    absent = {"test_clk"} - {sink["clock"] for sink in registers}
                if absent:
                    faults.append(f"{scope} {mode} {corner}: no registers on {', '.join(sorted(absent))}")

                # Trees: each clock in the functional mode, each domain of test_clk in shift
                trees = {}
                if mode == JUDGED_MODE:
                    for sink in sinks:
                        trees.setdefault((sink["clock"], sink["clock"]), []).append(sink)
                else:
                    if not domains:
                        faults.append(f"{scope} {mode} {corner}: no functional session, so the test_clk "
                                      "sinks cannot be split into domains")
                    unknown = []
                    for sink in sinks:
                        domain = "+".join(sorted(domains.get(sink["pin"], [])))
                        if not domain:
                            unknown.append(sink["pin"])
                            domain = "unknown"
                        trees.setdefault((sink["clock"], domain), []).append(sink)
                        trees.setdefault((sink["clock"], "all"), []).append(sink)
                    if domains and unknown:
                        faults.append(f"{scope} {mode} {corner}: {len(unknown)} test_clk sinks have no clock in "
                                      f"the functional mode, such as {unknown[0]}")
                    missing_domains = functional_clocks(scope) - {domain for _, domain in trees}
                    if domains and missing_domains:
                        faults.append(f"{scope} {mode} {corner}: no test_clk registers in the domains of "
                                      f"{', '.join(sorted(missing_domains, key=clock_order))}")

                for (clock, domain) in sorted(trees, key=lambda key: (clock_order(key[0]), clock_order(key[1]))):
                    sinks_of_tree = trees[(clock, domain)]

                    # Sinks off any tree
                    bare = [sink for sink in sinks_of_tree if sink["kind"] == "register"
                            and not TREE_CELL.match(sink["driver"])]
                    if bare and domain != "all":
                        drivers = sorted({sink["driver"] for sink in bare})
                        faults.append(f"{scope} {mode} {corner}: no tree, {len(bare)} registers of {clock} "
                                      f"{'' if domain == clock else f'in the {domain} domain '}"
                                      f"hang on {', '.join(drivers)}")

                    limit = limits_of(domain, limits) if mode == JUDGED_MODE else None
                    limit_text = f"{limit[0]:.0f}/{limit[1]:.0f}" if limit else "-"
                    for group, members in tree_groups(scope, sinks_of_tree):
                        if not members:
                            continue
                        arrivals = [sink["arrival"] for sink in members]
                        skew = max(arrivals) - min(arrivals)
                        insertion = max(arrivals)
                        whole = group.startswith("all")
                        if bare and whole:
                            verdict = "FAIL no tree"
                        elif group == "SRAM clock pins":
                            verdict = "macro pins, not judged"
                        elif not whole:
                            verdict = "part of all"
                        elif limit:
                            missed = [f"{name} {value:.1f} ps over {bound:.0f}" for name, value, bound in
                                      (("skew", skew, limit[0]), ("insertion", insertion, limit[1])) if value > bound]
                            verdict = "FAIL" if missed else "ok"
                            if missed:
                                faults.append(f"{scope} {mode} {corner} {clock}: {', '.join(missed)}")
                        else:
                            verdict = "reported, not judged"
                        rows.append((scope, mode, corner, clock, domain, group, len(members), f"{min(arrivals):.1f}",
                                     f"{insertion:.1f}", f"{skew:.1f}", limit_text if whole else "-", verdict))

    # Printed table and the report file
    title = "Clock trees: latest arrival of the rising edge at each register and macro clock pin, " \
        "extracted parasitics, 5% OCV"
    notes = [
        f"limits: core_clk skew {limits['core_clk'][0]:.0f} ps and insertion {limits['core_clk'][1]:.0f} ps over "
        f"both levels, each lane clock skew {limits['rx_lane_clk'][0]:.0f} ps and insertion "
        f"{limits['rx_lane_clk'][1]:.0f} ps from its port, judged in the {JUDGED_MODE} mode at SS and FF",
        "the specification states no skew or insertion figure for test_clk: in the shift mode each domain's "
        "tree under test_clk is reported, not judged, and so is apb_clk in the functional mode",
        "a shift domain is the clock that the same pin has in the functional mode",
    ]
    if limits != LIMITS:
        notes.append("the limits were tightened on the command line, so this is no sign-off verdict")
    if args.edit:
        notes.append(f"a fault was planted by {args.edit}, so this is no sign-off verdict")
    print(title)
    for line in format_table(HEADER, rows):
        print(line)
    for note in notes:
        print(f"note: {note}")
    for scope, mode, corner, seconds in sessions:
        print(f"session {scope} {mode} {corner}: {seconds:.0f} s")
    for fault in faults:
        print(f"fault: {fault}")

    lines = [title, "",
             f"partition layout: {args.partition_layout}",
             f"top layout: {args.top_layout or '-'}",
             f"constraints: {args.constraints}",
             f"scopes: {'member_rx alone and realigner flat' if args.scope == 'all' else args.scope}", ""]
    lines += [f"note: {note}" for note in notes]
    for mode in MODES:
        for corner in CORNERS:
            selected = [row for row in rows if row[1:3] == (mode, corner) or row[1] == "-"]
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
