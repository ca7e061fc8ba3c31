#!/usr/bin/env python3
"""Skew and insertion delay of core_clk and the lane clocks, for the partition alone and for the top
with its four partitions, per mode."""

import argparse
import os
import re
import sys

from timing_session import print_table, read_table, run

# (skew, insertion) in ps, judged at the slow corner in the functional mode
LIMITS = {"core_clk": (100.0, 595.0), "rx_lane_clk": (80.0, 350.0)}
PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
COLUMNS = ["clock", "kind", "pin", "net", "driver", "arrival_ps"]
# A sink is on a tree when the net at its clock pin is driven by a buffer, an inverter or a
# clock gate of the tree.
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
# Sessions: mode, corner, judged
SESSIONS = [("func", "SS", True), ("func", "FF", False), ("shift", "SS", False)]


def required_clocks(scope, mode):
    if mode == "shift":
        return {"test_clk"}
    lanes = 4 if scope == "member_rx" else 16
    return {"core_clk"} | {f"rx_lane_clk_{lane}" for lane in range(lanes)}


def limits_of(clock):
    if clock == "core_clk":
        return LIMITS["core_clk"]
    if clock.startswith("rx_lane_clk_"):
        return LIMITS["rx_lane_clk"]
    return None


def scopes(args):
    """Each scope: name, tool, settings without corner, the parasitics of each corner, the level
    whose constraints it reads, and the inputs that are missing. A partition folder without a
    netlist is read from its DEF, as before the trees are built."""
    partition = args.partition_layout
    netlist = os.path.join(partition, "member_rx.v")
    spef = {corner: os.path.join(partition, f"member_rx.{name}.spef") for corner, name in (("SS", "slow"), ("FF", "fast"))}
    layout_def = os.path.join(partition, "member_rx.def")
    found = []
    missing = [path for path in [netlist] + list(spef.values()) if not os.path.exists(path)]
    if missing and not os.path.exists(netlist) and os.path.exists(layout_def):
        found.append(("member_rx", "openroad", {"CHECK_TOP": "member_rx", "CHECK_DEF": layout_def},
                      {corner: "" for corner in spef}, "member_rx", []))
    else:
        found.append(("member_rx", "sta", {"CHECK_TOP": "member_rx", "CHECK_NETLISTS": netlist},
                      {corner: f"{path} -" for corner, path in spef.items()}, "member_rx", missing))

    top = args.top_layout
    top_netlist = os.path.join(top, "realigner.v")
    top_spef = {corner: os.path.join(top, f"realigner.{name}.spef") for corner, name in (("SS", "slow"), ("FF", "fast"))}
    missing_flat = missing + [path for path in [top_netlist] + list(top_spef.values()) if not os.path.exists(path)]
    flat_spefs = {corner: " ".join([f"{top_spef[corner]} -"] + [f"{spef[corner]} {instance}" for instance in PARTITIONS])
                  for corner in spef}
    found.append(("realigner flat", "sta", {"CHECK_TOP": "realigner", "CHECK_NETLISTS": f"{netlist} {top_netlist}",
                                            "CHECK_SRAM": "1"}, flat_spefs, "realigner", missing_flat))
    return found


def group_of(pin, scope):
    if scope == "member_rx":
        return "member_rx"
    first = pin.split("/")[0]
    return first if first in PARTITIONS else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-layout", required=True, help="member_rx's final folder")
    parser.add_argument("--top-layout", required=True, help="realigner's final folder")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    faults = []
    rows = []
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_trees.tcl")
    for scope, tool, settings, spefs, sdc_level, missing in scopes(args):
        if missing:
            faults.append(f"{scope}: cannot run, missing {', '.join(missing)}")
            rows.append((scope, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL no input"))
            continue
        for mode, corner, judged in SESSIONS:
            tag = f"{scope.replace(' ', '_')}_{mode}_{corner}"
            table = os.path.join(args.out, f"clock_{tag}.tsv")
            if os.path.exists(table):
                os.remove(table)
            session = dict(settings, CHECK_CORNER=corner, CHECK_SPEFS=spefs[corner], CHECK_OUT=table,
                           CHECK_SDC=os.path.join(args.constraints, f"{sdc_level}.{mode}.sdc"))
            failure = run(tool, script, session, os.path.join(args.out, f"clock_{tag}.log"),
                          args.timeout, args.threads)
            if failure:
                faults.append(f"{scope} {mode} {corner}: {failure}")
                rows.append((scope, mode, corner, "-", "-", "-", "-", "-", "-", "FAIL"))
                continue
            try:
                sinks = read_table(table, COLUMNS)
            except (OSError, ValueError) as error:
                faults.append(f"{scope} {mode} {corner}: {error}")
                continue

            absent = required_clocks(scope, mode) - {sink["clock"] for sink in sinks if sink["kind"] == "register"}
            if absent:
                faults.append(f"{scope} {mode} {corner}: no registers on {', '.join(sorted(absent))}")

            # Sinks off any tree
            treeless = set()
            for clock in sorted({sink["clock"] for sink in sinks}):
                bare = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == "register"
                        and not TREE_CELL.match(sink["driver"])]
                if bare:
                    treeless.add(clock)
                    drivers = sorted({sink["driver"] for sink in bare})
                    faults.append(f"{scope} {mode} {corner}: no tree, {len(bare)} registers of {clock} "
                                  f"hang on {', '.join(drivers)}")

            # Figures per clock, over every register and per group
            by_clock = {}
            for sink in sinks:
                by_clock.setdefault(sink["clock"], []).append(sink)
            for clock in sorted(by_clock, key=lambda name: (not name.startswith("core"), len(name), name)):
                registers = [sink for sink in by_clock[clock] if sink["kind"] == "register"]
                groups = {"all": registers}
                if scope != "member_rx" and clock in ("core_clk", "test_clk"):
                    for sink in registers:
                        groups.setdefault(group_of(sink["pin"], scope), []).append(sink)
                    groups["SRAM clock pins"] = [sink for sink in by_clock[clock] if sink["kind"] == "macro"]
                for group, members in groups.items():
                    if not members:
                        continue
                    arrivals = [float(sink["arrival_ps"]) for sink in members]
                    skew = max(arrivals) - min(arrivals)
                    insertion = max(arrivals)
                    limit = limits_of(clock)
                    verdict = "not judged"
                    limit_text = "-"
                    if limit:
                        limit_text = f"{limit[0]:.0f}/{limit[1]:.0f}"
                    if clock in treeless and group == "all":
                        verdict = "FAIL no tree"
                    elif limit and judged and group == "all":
                        verdict = "ok"
                        if skew > limit[0] or insertion > limit[1]:
                            verdict = "FAIL"
                            faults.append(f"{scope} {mode} {corner} {clock}: skew {skew:.1f} ps, "
                                          f"insertion {insertion:.1f} ps against {limit_text}")
                    rows.append((scope, mode, corner, clock, group, len(members), f"{min(arrivals):.1f}",
                                 f"{insertion:.1f}", f"{skew:.1f}", f"{limit_text} {verdict}"))

    print("Clock trees: latest arrival of the rising edge at each register and macro clock pin, 5% OCV")
    print_table(("scope", "mode", "corner", "clock", "sinks", "count", "min ps", "insertion ps", "skew ps",
                 "limits skew/insertion"), rows)
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
