#!/usr/bin/env python3
"""Gathers the hand-off views of the partition and the top into one folder, checks each file for
what chip integration relies on, and writes MANIFEST.tsv."""

import argparse
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys

LEVELS = ["member_rx", "realigner"]
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
SCENES = [(mode, name, corner) for mode in ("func", "shift") for name, corner in CORNERS if corner != "TT"]
SRAM = "fakeram7_256x256"
ESTIMATE_NOTE = (f"/* Estimate: the deskew buffer SRAMs ({SRAM}) have a typical view only, which stands at every "
                 "corner with a 10% derate, so arcs that pass through them are estimates. Line added by "
                 "flow/handoff.py. */")
MANIFEST_COLUMNS = ["file", "level", "kind", "mode", "corner", "bytes", "md5", "commit", "note"]

# Commands that a written constraints file may hold, and the object queries inside them
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_operating_conditions", "group_path", "set_ideal_network", "set_sense",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}


# Products of the layout stages and the build files each must have been made from
FRESHNESS = {
    ("member_rx", "gds", "member_rx/final/member_rx.gds"): ["member_rx/final/member_rx.def"],
    ("member_rx", "views", "member_rx/views/member_rx_slow.lib"): ["member_rx/final/member_rx.def"],
    ("realigner", "final", "realigner/final/realigner.def"):
        [f"member_rx/views/member_rx_{name}.lib" for name, _ in CORNERS] + ["member_rx/views/member_rx.lef"],
    ("realigner", "gds", "realigner/final/realigner.gds"):
        ["realigner/final/realigner.def", "member_rx/final/member_rx.gds"],
}


class HandoffError(Exception):
    pass


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(root):
    """HEAD of the repository, marked +changes when the work tree differs from it."""
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                              text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True, capture_output=True,
                                text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no commit for the manifest: {error}")
    return head + ("+changes" if status.strip() else "")


def stage_mismatch(build, level, stage, product, source):
    """Why the product does not come from the source as it is now, or nothing. A stage's stamp of
    an input is rewritten before the stage runs, so the product must also be newer than it."""
    stamps = os.path.join(build, "layout_stamps", level, stage)
    found = [os.path.join(folder, name) for folder, _, names in os.walk(stamps) for name in names
             if os.path.join(folder, name).endswith(f"/{source}.md5")]
    if len(found) != 1:
        raise HandoffError(f"{len(found)} stamps of {source} under {stamps}, expected one")
    with open(found[0]) as stamp:
        recorded = stamp.read().split()[0]
    problems = []
    if recorded != md5_of(os.path.join(build, source)):
        problems.append(f"{product} was made from another {source}")
    if os.path.getmtime(os.path.join(build, product)) < os.path.getmtime(found[0]):
        problems.append(f"{product} is older than the {level} {stage} stage's stamp of {source}")
    return problems


# File checks. Each returns a note for the manifest, or raises HandoffError.

def check_gds(path, level):
    """Every library and structure date of the stream is zero, and the top cell is there."""
    with open(path, "rb") as source:
        data = source.read()
    offset = 0
    dated = 0
    names = set()
    while offset < len(data):
        if offset + 4 > len(data):
            raise HandoffError(f"{path}: stream ends inside a record header")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise HandoffError(f"{path}: record of length {length} at byte {offset}")
        if record in (0x0102, 0x0502):
            dated += 1
            if any(data[offset + 4:offset + length]):
                raise HandoffError(f"{path}: time stamp in the record at byte {offset}")
        elif record == 0x0606:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        elif record == 0x0400:
            break
        offset += length
    else:
        raise HandoffError(f"{path}: no end of library record")
    if level not in names:
        raise HandoffError(f"{path}: no structure {level}")
    return f"{len(names)} structures, merged with the cells' own layouts, {dated} dates all zero"


def check_lef(path, level):
    with open(path) as source:
        text = source.read()
    macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}$", text, re.M | re.S)
    if not macro:
        raise HandoffError(f"{path}: no macro {level}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if not size or not pins or not obstruction:
        raise HandoffError(f"{path}: macro {level} lacks its size, pins or obstructions")
    unshaped = [name for name, pin in pins if not re.search(r"LAYER \S+ ;\s+RECT", pin)]
    if unshaped:
        raise HandoffError(f"{path}: pins without shapes, first {unshaped[:3]}")
    metals = [layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if re.match(r"M\d+$", layer)]
    if not metals:
        raise HandoffError(f"{path}: no metal obstruction")
    supplies = sorted(name for name, pin in pins if re.search(r"USE (POWER|GROUND) ;", pin))
    return (f"{size.group(1)} x {size.group(2)} um, {len(pins)} pins ({', '.join(supplies)} among them), "
            f"obstructions on {' '.join(metals)}")


def check_netlist(path, level, power):
    with open(path) as source:
        text = source.read()
    if not re.search(rf"^module {level}\b", text, re.M):
        raise HandoffError(f"{path}: no module {level}")
    has_power = re.search(r"\.VDD\(", text) is not None
    if has_power != power:
        raise HandoffError(f"{path}: power pins {'missing' if power else 'present'}")
    return "with power and ground pins" if power else "without power pins"


def liberty_arcs(path):
    """Library name, cell name and the set of related pins of the model's timing groups."""
    with open(path) as source:
        text = source.read()
    library = re.search(r"^library\s*\((\w+)\)", text, re.M)
    cells = re.findall(r'^\s*cell\s*\("?([^")]+)"?\)', text, re.M)
    if not library or len(cells) != 1:
        raise HandoffError(f"{path}: expected one library with one cell")
    return library.group(1), cells[0], set(re.findall(r'related_pin\s*:\s*"([^"]+)"', text)), text


def check_liberty(path, level, library_name, mode):
    library, cell, related, _ = liberty_arcs(path)
    if library != library_name or cell != level:
        raise HandoffError(f"{path}: library {library} with cell {cell}, expected {library_name} with {level}")
    functional = bool(related & {"core_clk", "apb_clk"} or any(pin.startswith("rx_lane_clk_") for pin in related))
    shift = "test_clk" in related
    expected = {"func": (True, False), "shift": (False, True), "both": (True, True)}[mode]
    if (functional, shift) != expected:
        raise HandoffError(f"{path}: arcs of {'func ' if functional else ''}{'shift' if shift else ''} mode, "
                           f"expected {mode}")
    lanes = sorted(int(pin.rsplit("_", 1)[1]) for pin in related if re.match(r"rx_lane_clk_\d+$", pin))
    named = sorted(pin for pin in related if not re.match(r"rx_lane_clk_\d+$", pin))
    if lanes:
        named.append(f"rx_lane_clk_{lanes[0]} to {lanes[-1]}")
    return f"arcs from {', '.join(named)}"


def add_estimate_note(path):
    """Puts the estimate line after the generated header comments, ahead of the library group."""
    with open(path) as source:
        lines = source.read().split("\n")
    for index, line in enumerate(lines):
        if re.match(r"^library\s*\(", line):
            break
        if not line.startswith("/*"):
            raise HandoffError(f"{path}: line {index + 1} ahead of the library group is no comment")
    else:
        raise HandoffError(f"{path}: no library group")
    lines.insert(index, ESTIMATE_NOTE)
    with open(path, "w") as target:
        target.write("\n".join(lines))


def check_spef(path, level):
    with open(path) as source:
        head = source.read(4096)
    if not re.search(rf'^\*DESIGN "{level}"', head, re.M):
        raise HandoffError(f"{path}: no *DESIGN \"{level}\" in its header")
    return "one set of extraction rules serves every corner"


def check_sdc(path, level):
    """The file stands alone: known commands and object queries only, no variables, no sourced
    file and no helper proc. Returns the port-budget reference pin of each clock."""
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    references = {}
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise HandoffError(f"{path} line {number}: {command} is no constraint command")
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare or ";" in bare:
            raise HandoffError(f"{path} line {number}: variable or second command in {line[:80]}")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                raise HandoffError(f"{path} line {number}: {query} is no object query")
        found = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if found:
            references.setdefault(found.group(1), set()).add(found.group(2))
    if not re.search(rf"^current_design {level}$", text, re.M):
        raise HandoffError(f"{path}: no current_design {level}")
    return references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with LEVEL/final and LEVEL/views")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--repository", default=".", help="the repository whose commit the manifest names")
    args = parser.parse_args()

    try:
        commit = commit_of(args.repository)
    except HandoffError as error:
        print(f"handoff: FAIL {error}")
        return 1

    # What each level ships: source, shipped name, kind, mode, corner
    files = []
    for level in LEVELS:
        final = os.path.join(args.build, level, "final")
        views = os.path.join(args.build, level, "views")
        files += [
            (os.path.join(final, f"{level}.gds"), f"{level}.gds", "gds", "-", "-"),
            (os.path.join(views, f"{level}.lef"), f"{level}.lef", "lef", "-", "-"),
            (os.path.join(final, f"{level}.v"), f"{level}.v", "netlist", "-", "-"),
            (os.path.join(final, f"{level}.pg.v"), f"{level}.pg.v", "netlist_power", "-", "-"),
        ]
        for name, corner in CORNERS:
            files.append((os.path.join(views, f"{level}_{name}.lib"), f"{level}_{name}.lib", "liberty", "both",
                          corner))
            for mode in ("func", "shift"):
                files.append((os.path.join(views, f"{level}_{mode}_{name}.lib"), f"{level}_{mode}_{name}.lib",
                              "liberty", mode, corner))
        for name, corner in CORNERS:
            files.append((os.path.join(final, f"{level}.{name}.spef"), f"{level}.{name}.spef", "spef", "-", corner))
        for mode, name, corner in SCENES:
            files.append((os.path.join(final, f"{level}.{mode}_{name}.sdc"), f"{level}.{mode}_{name}.sdc", "sdc",
                          mode, corner))

    missing = [source for source, *_ in files if not os.path.isfile(source)]
    reports = os.path.join(args.out, "reports")
    shipped_reports = sorted(os.listdir(reports)) if os.path.isdir(reports) else []
    for name in ("clock_trees.rpt", "gray_buses.rpt"):
        if name not in shipped_reports:
            missing.append(os.path.join(reports, name))
    if missing:
        print("handoff: FAIL missing inputs:")
        for path in missing:
            print(f"  {path}")
        return 1

    # Each product must come from the files that are there now: the stamps that the layout rules
    # keep hold the md5 of each input that a stage last ran with.
    stale = []
    for (level, stage, product), sources in FRESHNESS.items():
        for source in sources:
            try:
                stale += stage_mismatch(args.build, level, stage, product, source)
            except HandoffError as error:
                stale.append(str(error))
    if stale:
        print("handoff: FAIL inputs that do not belong together:")
        for line in stale:
            print(f"  {line}")
        return 1

    # Copy and check
    rows = []
    faults = []
    digests = {}
    for level in LEVELS:
        os.makedirs(os.path.join(args.out, level), exist_ok=True)
    for source, name, kind, mode, corner in files:
        level = "realigner" if name.startswith("realigner") else "member_rx"
        target = os.path.join(args.out, level, name)
        shutil.copyfile(source, target)
        try:
            if kind == "gds":
                note = check_gds(target, level)
            elif kind == "lef":
                note = check_lef(target, level)
            elif kind.startswith("netlist"):
                note = check_netlist(target, level, kind == "netlist_power")
            elif kind == "liberty":
                library = f"{level}_{name.split('_')[-1][:-4]}" if mode == "both" else name[:-4]
                note = check_liberty(target, level, library, mode)
                if level == "realigner":
                    add_estimate_note(target)
                    note += ", estimate through the SRAMs' typical view (see its head)"
                if mode == "both":
                    note += ", functional and shift arcs joined"
            elif kind == "spef":
                note = check_spef(target, level)
            else:
                references = check_sdc(target, level)
                if not references:
                    raise HandoffError(f"{target}: no port budget names a reference pin")
                note = f"stands alone; port budgets against reference registers chosen at {corner}: " + \
                    "; ".join(f"{clock} {' '.join(sorted(pins))}" for clock, pins in sorted(references.items()))
        except (OSError, HandoffError) as error:
            faults.append(str(error))
            continue
        digest = md5_of(target)
        same = [other for other, value in digests.items() if value == digest]
        if same:
            note += f"; same content as {same[0]}"
        relative = os.path.relpath(target, args.out)
        digests[relative] = digest
        rows.append([relative, level, kind, mode, corner, str(os.path.getsize(target)), digest, commit, note])

    for name in shipped_reports:
        path = os.path.join(reports, name)
        kind = name.split(".")[0]
        rows.append([os.path.relpath(path, args.out), "both", f"report_{kind}", "both", "SS FF",
                     str(os.path.getsize(path)), md5_of(path), commit, "per mode and corner, see its tables"])

    if faults:
        print("handoff: FAIL")
        for fault in faults:
            print(f"  {fault}")
        return 1

    manifest = os.path.join(args.out, "MANIFEST.tsv")
    with open(manifest, "w") as target:
        target.write("\t".join(MANIFEST_COLUMNS) + "\n")
        for row in rows:
            target.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files in {args.out}, listed in {manifest}, from commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
