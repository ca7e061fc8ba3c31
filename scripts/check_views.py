#!/usr/bin/env python3
"""Timing of the top with its partitions standing as their timing models, against the same top
with its partitions read flat, per mode at the slow and the fast corner, in sta."""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import sys

from check_flat_timing import CORNERS, LANES_PER_PARTITION, MODES, PARTITIONS, exceptions, required_clocks
from timing_session import format_table, read_table, run

COLUMNS = ["class", "group", "side", "worst_ps", "endpoint"]
CLASSES = ["top", "from_partitions", "into_partitions"]
LANE_GROUP = re.compile(r"^rx_lane_clk_\d+$")
REPORTED_PS = 5.0


def scene_name(mode, corner):
    return f"{mode}_{corner}"


def session_inputs(args, mode, corner, liberty):
    """Settings of the flat and the model session of one scene, their exception sources, and the
    inputs that must exist."""
    name = CORNERS[corner]
    partition_netlist = os.path.join(args.partition_layout, "member_rx.v")
    partition_spef = os.path.join(args.partition_layout, f"member_rx.{name}.spef")
    partition_sdc = os.path.join(args.partition_layout, f"member_rx.{mode}_{name}.sdc")
    top_netlist = os.path.join(args.top_layout, "realigner.v")
    top_spef = os.path.join(args.top_layout, f"realigner.{name}.spef")
    top_sdc = os.path.join(args.top_layout, f"realigner.{mode}_{name}.sdc")
    sdc = os.path.join(args.constraints, f"realigner.{mode}.sdc")
    common = {"CHECK_TOP": "realigner", "CHECK_SRAM": "1", "CHECK_CORNER": corner, "CHECK_SDC": sdc}
    flat = dict(common, CHECK_NETLISTS=f"{partition_netlist} {top_netlist}",
                CHECK_SPEFS=" ".join([f"{top_spef} -"] + [f"{partition_spef} {instance}" for instance in PARTITIONS]))
    model = dict(common, CHECK_NETLISTS=top_netlist, CHECK_SPEFS=f"{top_spef} -", CHECK_LIBERTY=liberty)
    flat_sources = [(top_sdc, "", 0)] + [(partition_sdc, f"{instance}/", LANES_PER_PARTITION * position)
                                         for position, instance in enumerate(PARTITIONS)]
    model_sources = [(top_sdc, "", 0)]
    needed = [partition_netlist, partition_spef, partition_sdc, top_netlist, top_spef, top_sdc, sdc, liberty]
    return {"flat": (flat, flat_sources), "model": (model, model_sources)}, needed


def write_exceptions(path, mode, sources):
    """The timing exceptions of each level's written constraints at each copy's path, as the flat
    timing check takes them."""
    with open(path, "w") as out:
        out.write(f"# Timing exceptions of the written {mode} constraints at each copy's path, "
                  "from scripts/check_views.py\n")
        for source, prefix, first_lane in sources:
            kept, _ = exceptions(source, prefix, first_lane)
            out.write("\n".join(kept) + "\n")


def read_references(log):
    """{clock: (reference pin, the flat run's own choice or the same pin)} from a session's log."""
    chosen = {}
    with open(log, errors="replace") as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["CHECK-REFERENCE"]:
                if len(fields) == 3:
                    chosen[fields[1]] = (fields[2], fields[2])
                elif len(fields) == 5 and fields[3] == "own":
                    chosen[fields[1]] = (fields[2], fields[4])
                else:
                    raise ValueError(f"{log}: unparsed line {line.strip()}")
    if not chosen:
        raise ValueError(f"{log}: no port budget took a reference register")
    return chosen


def read_explained(path):
    """(scene, class, group, largest difference in ps, reason) from a tab-separated file, the first
    three as patterns; # starts a comment."""
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].rstrip()
            if not line.strip():
                continue
            fields = [field.strip() for field in line.split("\t") if field.strip()]
            try:
                fields[3] = float(fields[3])
            except (IndexError, ValueError):
                fields = []
            if len(fields) != 5:
                raise ValueError(f"{path} line {number}: expected scene, class, group, largest difference "
                                 "in ps and reason")
            entries.append(tuple(fields))
    return entries


def explanation(entries, scene, path_class, group):
    for entry in entries:
        if fnmatch.fnmatchcase(scene, entry[0]) and fnmatch.fnmatchcase(path_class, entry[1]) \
                and fnmatch.fnmatchcase(group, entry[2]):
            return entry
    return None


def worst_by_group(rows):
    """{(class, group, side): (slack, endpoint)} with the worst path of each group."""
    worst = {}
    for row in rows:
        key = (row["class"], row["group"], row["side"])
        slack = float(row["worst_ps"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, row["endpoint"])
    return worst


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-layout", required=True, help="member_rx's final folder")
    parser.add_argument("--top-layout", required=True, help="realigner's final folder")
    parser.add_argument("--partition-views", required=True, help="folder of member_rx_{slow,fast}.lib")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="another partition model for one corner (SS or FF)")
    parser.add_argument("--scene", action="append", default=[], metavar="MODE_CORNER",
                        help="run only these scenes (func_SS, shift_FF, ...)")
    parser.add_argument("--constraints", default="constraints", help="folder of realigner.MODE.sdc")
    # A block's own hold reads 4 to 6 ps worse flat than alone, and slews at the block pins differ a
    # little between the two runs, so 10 ps passes that and still fails a model of the wrong corner
    # or mode, which moves slack by tens of ps.
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="largest difference in ps between model and flat slack that passes")
    parser.add_argument("--explained", help="known differences: scene, class and group patterns, the largest "
                        "difference in ps and the reason, separated by tabs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2, help="threads per session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    args = parser.parse_args()

    faults = []
    notes = []
    libraries = {corner: os.path.join(args.partition_views, f"member_rx_{name}.lib") for corner, name in CORNERS.items()}
    for item in args.liberty:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--liberty {item}: expected SS=FILE or FF=FILE")
        libraries[corner] = path
        notes.append(f"partition model at {corner}: {path}")
    scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.scene:
        unknown = set(args.scene) - {scene_name(*scene) for scene in scenes}
        if unknown:
            parser.error(f"unknown scenes {', '.join(sorted(unknown))}")
        scenes = [scene for scene in scenes if scene_name(*scene) in args.scene]
        notes.append(f"only {', '.join(scene_name(*scene) for scene in scenes)} run")
    explained = []
    if args.explained:
        try:
            explained = read_explained(args.explained)
        except (OSError, ValueError) as error:
            print(f"fault: {error}")
            print("FAIL")
            return 1

    # Sessions
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")
    sessions = []
    for mode, corner in scenes:
        scene = scene_name(mode, corner)
        inputs, needed = session_inputs(args, mode, corner, libraries[corner])
        missing = [path for path in needed if not os.path.exists(path)]
        if missing:
            faults.append(f"{scene}: cannot run, missing {', '.join(missing)}")
            continue
        for kind, (settings, sources) in inputs.items():
            tag = f"{kind}_{scene}"
            extra = os.path.join(args.out, f"exceptions_{tag}.sdc")
            try:
                write_exceptions(extra, mode, sources)
            except (OSError, ValueError) as error:
                faults.append(f"{scene} {kind}: {error}")
                continue
            table = os.path.join(args.out, f"timing_{tag}.tsv")
            if os.path.exists(table):
                os.remove(table)
            session = dict(settings, CHECK_EXTRA_SDC=extra, CHECK_OUT=table,
                           CHECK_REPORT=os.path.join(args.out, f"timing_{tag}.rpt"))
            sessions.append((scene, mode, kind, table, session, os.path.join(args.out, f"timing_{tag}.log")))

    # The model sessions go first, since each flat session takes the port references that its
    # scene's model session chose.
    results = {}
    references = {}
    for phase in ("model", "flat"):
        batch = []
        for scene, mode, kind, table, session, log in sessions:
            if kind != phase:
                continue
            if kind == "flat":
                if scene not in references:
                    faults.append(f"{scene} flat: not run, since the model run gave no reference registers")
                    continue
                session = dict(session, CHECK_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin
                                                                  in sorted(references[scene].items())))
            batch.append((scene, kind, table, session, log))
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {pool.submit(run, "sta", script, session, log, args.timeout, args.threads):
                       (scene, kind, table, log) for scene, kind, table, session, log in batch}
            for future in concurrent.futures.as_completed(futures):
                scene, kind, table, log = futures[future]
                failure = future.result()
                if failure:
                    faults.append(f"{scene} {kind}: {failure}")
                    continue
                try:
                    results[(scene, kind)] = worst_by_group(read_table(table, COLUMNS))
                    chosen = read_references(log)
                except (OSError, ValueError) as error:
                    faults.append(f"{scene} {kind}: {error}")
                    continue
                if kind == "model":
                    references[scene] = {clock: pins[0] for clock, pins in chosen.items()}
                for clock, pins in sorted(chosen.items()):
                    if kind == "flat" and pins[0] != pins[1]:
                        notes.append(f"{scene}: {clock} budgets against {pins[0]} in both runs; read flat, the "
                                     f"constraints would take {pins[1]}")

    # Comparison, model against flat, per scene, class and path group
    rows = []
    used = set()

    def explain(message, entry, difference=None):
        if entry and (difference is None or abs(difference) <= entry[3]):
            used.add(entry)
            notes.append(f"{message}, explained below")
        elif entry:
            faults.append(f"{message}, beyond the {entry[3]:g} ps that the explanation allows")
        else:
            faults.append(message)

    for mode, corner in scenes:
        scene = scene_name(mode, corner)
        if (scene, "flat") not in results or (scene, "model") not in results:
            continue
        flat = results[(scene, "flat")]
        model = results[(scene, "model")]
        for kind, worst in (("flat", flat), ("model", model)):
            clocks = {group.split("/")[0] for _, group, _ in worst}
            absent = required_clocks("flat", mode) - clocks
            if absent:
                faults.append(f"{scene} {kind}: no paths of {', '.join(sorted(absent))}")

        folded = {}
        for path_class, group in sorted({key[:2] for key in flat} | {key[:2] for key in model}):
            figures = []
            for side, label in (("max", "setup"), ("min", "hold")):
                key = (path_class, group, side)
                flat_slack = flat[key][0] if key in flat else None
                model_slack = model[key][0] if key in model else None
                if flat_slack is None and model_slack is None:
                    figures.append((None, None, None))
                    continue
                where = f"{scene} {path_class} {group} {label}"
                entry = explanation(explained, scene, path_class, group)
                if flat_slack is None or model_slack is None:
                    message = f"{where}: paths only {'flat' if model_slack is None else 'in the model'} " \
                              f"({cell(flat_slack)} flat, {cell(model_slack)} model)"
                    explain(message, None)
                    figures.append((flat_slack, model_slack, None))
                    continue
                difference = model_slack - flat_slack
                figures.append((flat_slack, model_slack, difference))
                if abs(difference) > args.tolerance:
                    message = f"{where}: model {model_slack:.1f} ps against flat {flat_slack:.1f} ps, " \
                              f"difference {difference:+.1f} ps over {args.tolerance:g} ps " \
                              f"(model {model[key][1]}, flat {flat[key][1]})"
                    explain(message, entry, difference)
                elif abs(difference) > REPORTED_PS:
                    notes.append(f"{where}: difference {difference:+.1f} ps (model {model_slack:.1f}, "
                                 f"flat {flat_slack:.1f})")

            # The lane clocks share one row, which shows the worst slack over the lanes and the
            # largest difference of any one lane.
            shown = "rx_lane_clk_*" if LANE_GROUP.match(group) else group
            if shown != group and (path_class, shown) in folded:
                merged = []
                for before, now in zip(folded[(path_class, shown)], figures):
                    flat_worst = min((value for value in (before[0], now[0]) if value is not None), default=None)
                    model_worst = min((value for value in (before[1], now[1]) if value is not None), default=None)
                    differences = [value for value in (before[2], now[2]) if value is not None]
                    largest = max(differences, key=abs) if differences else None
                    merged.append((flat_worst, model_worst, largest))
                figures = merged
            folded[(path_class, shown)] = figures
        for (path_class, group), figures in sorted(folded.items(), key=lambda item: (CLASSES.index(item[0][0]),
                                                                                      item[0][1])):
            line = [scene, path_class, group]
            for flat_slack, model_slack, difference in figures:
                line += [cell(flat_slack), cell(model_slack), "-" if difference is None else f"{difference:+.1f}"]
            rows.append(line)

    for entry in explained:
        if entry in used:
            notes.append(f"explained, {' '.join(entry[:3])} up to {entry[3]:g} ps: {entry[4]}")
        elif any(fnmatch.fnmatchcase(scene_name(*scene), entry[0]) for scene in scenes):
            notes.append(f"explained difference not seen: {' '.join(entry[:3])}")

    lines = [f"Partition models against flat timing of realigner, one corner a session, tolerance "
             f"{args.tolerance:g} ps (difference = model - flat slack)"]
    lines += format_table(("scene", "class", "group", "setup flat", "setup model", "diff",
                           "hold flat", "hold model", "diff"), rows)
    lines += [f"note: {note}" for note in notes]
    lines += [f"fault: {fault}" for fault in faults]
    lines.append("FAIL" if faults or not rows else "PASS")
    if not rows and not faults:
        lines.insert(-1, "fault: no scene was compared")
    with open(os.path.join(args.out, "views.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
