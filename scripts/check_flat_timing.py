#!/usr/bin/env python3
"""Setup and hold of the top with its four partitions read flat, per mode and corner, in sta."""

import argparse
import os
import re
import sys

from timing_session import print_table, read_table, run

PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
LANES_PER_PARTITION = 4
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "FF": "fast"}
COLUMNS = ["clock", "side", "worst_ps", "tns_ps", "failing"]
EXCEPTION = re.compile(r"^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")
OBJECT = re.compile(r"\[get_(cells|pins|nets) (\{[^}]*\}|[^\s\]]+)\]")
PORT_OBJECT = re.compile(r"\s*\[get_ports (\{[^}]*\}|[^\s\]]+)\]")
EMPTIED = re.compile(r"-(from|to|through)(\s+\[list\s*\]|\s*(?=-|\d|$))")
LANE_CLOCK = re.compile(r"\[get_clocks \{?rx_lane_clk_(\d+)\}?\]")


def required_clocks(scope, mode):
    if mode == "shift":
        return {"test_clk"}
    if scope == "partition":
        return {"core_clk"} | {f"rx_lane_clk_{lane}" for lane in range(LANES_PER_PARTITION)}
    return {"core_clk", "apb_clk"} | {f"rx_lane_clk_{lane}" for lane in range(LANES_PER_PARTITION * len(PARTITIONS))}


def exceptions(sdc_path, prefix, first_lane):
    """The timing exceptions on cells, pins and nets of a level's written constraints, moved to one
    copy of the level: each object takes the copy's path, and each lane clock the top's number.
    Ports are taken out of every exception, since the top's own constraints bound the partition's
    pins, and an exception left with no start or end at all is dropped."""
    with open(sdc_path) as source:
        text = source.read().replace("\\\n", " ")
    kept = []
    skipped = 0
    for command in text.split("\n"):
        command = command.strip()
        if not EXCEPTION.match(command):
            continue
        if prefix and re.search(r"\$[A-Za-z_]", re.sub(r"\{[^}]*\}", "", command)):
            raise ValueError(f"{sdc_path} names objects through variables, which cannot be moved to {prefix}")
        without_ports = PORT_OBJECT.sub("", command)
        if without_ports != command:
            skipped += 1
            if EMPTIED.search(without_ports):
                continue
            command = without_ports

        def move(match):
            name = match.group(2).strip("{}")
            return f"[get_{match.group(1)} {{{prefix}{name}}}]"

        command = OBJECT.sub(move, command)
        command = LANE_CLOCK.sub(lambda match: f"[get_clocks {{rx_lane_clk_{first_lane + int(match.group(1))}}}]",
                                 command)
        kept.append(re.sub(r"\s+", " ", command))
    return kept, skipped


def scope_inputs(args, mode):
    """Netlists, parasitics per corner and constraints of the scope, and the inputs that are missing."""
    partition = args.partition_layout
    partition_netlist = os.path.join(partition, "member_rx.v")
    partition_spef = {corner: os.path.join(partition, f"member_rx.{name}.spef") for corner, name in CORNERS.items()}
    partition_sdc = os.path.join(partition, f"member_rx.{mode}.sdc")
    if args.scope == "partition":
        needed = [partition_netlist, partition_sdc] + list(partition_spef.values())
        return {"CHECK_TOP": "member_rx", "CHECK_NETLISTS": partition_netlist}, \
            {corner: f"{path} -" for corner, path in partition_spef.items()}, \
            os.path.join(args.constraints, f"member_rx.{mode}.sdc"), [(partition_sdc, "", 0)], needed

    top = args.top_layout
    top_netlist = os.path.join(top, "realigner.v")
    top_spef = {corner: os.path.join(top, f"realigner.{name}.spef") for corner, name in CORNERS.items()}
    top_sdc = os.path.join(top, f"realigner.{mode}.sdc")
    needed = [partition_netlist, partition_sdc, top_netlist, top_sdc] + list(partition_spef.values()) \
        + list(top_spef.values())
    spefs = {corner: " ".join([f"{top_spef[corner]} -"] + [f"{partition_spef[corner]} {instance}"
                                                            for instance in PARTITIONS])
             for corner in CORNERS}
    sources = [(top_sdc, "", 0)] + [(partition_sdc, f"{instance}/", LANES_PER_PARTITION * position)
                                     for position, instance in enumerate(PARTITIONS)]
    return {"CHECK_TOP": "realigner", "CHECK_NETLISTS": f"{partition_netlist} {top_netlist}", "CHECK_SRAM": "1"}, \
        spefs, os.path.join(args.constraints, f"realigner.{mode}.sdc"), sources, needed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-layout", required=True, help="member_rx's final folder")
    parser.add_argument("--top-layout", required=True, help="realigner's final folder")
    parser.add_argument("--scope", choices=["flat", "partition"], default="flat",
                        help="the top with its partitions, or the partition alone")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    faults = []
    notes = []
    rows = []
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    for mode in MODES:
        settings, spefs, sdc, sources, needed = scope_inputs(args, mode)
        missing = [path for path in needed + [sdc] if not os.path.exists(path)]
        if missing:
            faults.append(f"{mode}: cannot run, missing {', '.join(missing)}")
            rows.append((mode, "-", "-", "-", "-", "-", "-", "-", "-", "FAIL no input"))
            continue

        # Exceptions of every level, each copy at its own path
        extra = os.path.join(args.out, f"exceptions_{mode}.sdc")
        with open(extra, "w") as out:
            out.write(f"# Timing exceptions of each level's written {mode} constraints, at each copy's path, "
                      "from scripts/check_flat_timing.py\n")
            for source, prefix, first_lane in sources:
                try:
                    kept, skipped = exceptions(source, prefix, first_lane)
                except (OSError, ValueError) as error:
                    faults.append(f"{mode}: {error}")
                    continue
                out.write("\n".join(kept) + "\n")
                if skipped:
                    notes.append(f"{mode}: ports taken out of {skipped} exceptions of {source}"
                                 f"{' at ' + prefix if prefix else ''}")

        for corner in CORNERS:
            tag = f"{args.scope}_{mode}_{corner}"
            table = os.path.join(args.out, f"timing_{tag}.tsv")
            report = os.path.join(args.out, f"timing_{tag}.rpt")
            for stale in (table, report):
                if os.path.exists(stale):
                    os.remove(stale)
            session = dict(settings, CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_EXTRA_SDC=extra,
                           CHECK_SPEFS=spefs[corner], CHECK_OUT=table, CHECK_REPORT=report)
            failure = run("sta", script, session, os.path.join(args.out, f"timing_{tag}.log"),
                          args.timeout, args.threads)
            if failure:
                faults.append(f"{mode} {corner}: {failure}")
                rows.append((mode, corner, "-", "-", "-", "-", "-", "-", "-", "FAIL"))
                continue
            try:
                clocks = read_table(table, COLUMNS)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            absent = required_clocks(args.scope, mode) - {row["clock"] for row in clocks}
            if absent:
                faults.append(f"{mode} {corner}: no figures for {', '.join(sorted(absent))}")
            by_clock = {}
            for row in clocks:
                by_clock.setdefault(row["clock"], {})[row["side"]] = row
            for clock in sorted(by_clock, key=lambda name: (len(name), name)):
                sides = by_clock[clock]
                if set(sides) != {"max", "min"}:
                    faults.append(f"{mode} {corner} {clock}: setup or hold missing")
                    continue
                cells = []
                verdict = "ok"
                for side in ("max", "min"):
                    worst = sides[side]["worst_ps"]
                    cells += [worst, sides[side]["tns_ps"], sides[side]["failing"]]
                    if worst != "none" and float(worst) < 0:
                        verdict = "FAIL"
                        faults.append(f"{mode} {corner} {clock}: {'setup' if side == 'max' else 'hold'} "
                                      f"WNS {worst} ps, TNS {sides[side]['tns_ps']} ps, "
                                      f"{sides[side]['failing']} endpoints (see {report})")
                rows.append((mode, corner, clock, *cells, verdict))

    title = "the partition alone" if args.scope == "partition" else "realigner with its four partitions, flat"
    print(f"Timing of {title}, one corner a session, extracted parasitics, 5% OCV")
    print_table(("mode", "corner", "clock", "setup WNS ps", "setup TNS ps", "setup fails",
                 "hold WNS ps", "hold TNS ps", "hold fails", "result"), rows)
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
