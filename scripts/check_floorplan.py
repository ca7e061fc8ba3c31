#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan targets."""

import argparse
import math
import os
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from layout_settings import read_settings  # noqa: E402

LANE_PORT = re.compile(r"^rx_lane_(clk|rst_n|data|valid)_(\d+)(\[\d+\])?$")
# DEF orientation, and which edge of the drawn macro each edge becomes
EDGE_AFTER = {
    "N": {"west": "west", "east": "east"},
    "FN": {"west": "east", "east": "west"},
    "S": {"west": "east", "east": "west"},
    "FS": {"west": "west", "east": "east"},
}
LIMITS = {
    "member_rx": {"aspect": 1.7, "routing_top": "M6", "power_pins": "M6"},
    "realigner": {"aspect": 3.0, "routing_top": "M7", "power_pins": "M9"},
}
# Partition utilization, 62% on the final layout. The clock trees, repair and hold cells add 2 to 4
# points after placement (58.4% placed and 61.6% final in release 1.3, whose placement leaves
# buffering to the repairs after it).
UTILIZATION = {"placed": (57.5, 61.0), "final": (61.0, 63.0)}
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 8.0
PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SPARE = re.compile(r"^spare_(\d+)_\d+$")
SPARE_TIE = re.compile(r"^spare_tie_(\d+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Layout:
    def __init__(self, path):
        self.die = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.read(Path(path).read_text())

    def read(self, text):
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
                section = words[0]
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif section == "COMPONENTS" and words[0] == "-":
                self.read_component(words)
            elif section == "PINS" and words[0] == "-":
                self.read_pin(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.read_blockage(words)
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.regions[words[1]] = tuple(numbers[:4])
        if self.units is None or self.die is None:
            raise ValueError("DEF has no UNITS or DIEAREA")
        self.die = tuple(value / self.units for value in self.die)
        self.regions = {name: tuple(value / self.units for value in box) for name, box in self.regions.items()}

    def point_after(self, words, keys):
        for index, word in enumerate(words):
            if word in keys:
                return float(words[index + 2]) / self.units, float(words[index + 3]) / self.units, words[index + 5]
        return None

    def read_component(self, words):
        place = self.point_after(words, ("PLACED", "FIXED"))
        status = next((word for word in words if word in ("PLACED", "FIXED")), None)
        self.components[words[1].replace("\\", "")] = {"master": words[2], "place": place, "status": status}

    def read_pin(self, words):
        name = words[1].replace("\\", "")
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        self.pins[name] = {"place": self.point_after(words, ("PLACED", "FIXED")), "layers": layers, "use": use}

    def read_blockage(self, words):
        numbers = [float(w) / self.units for w in words if re.fullmatch(r"-?\d+", w)]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else "placement"
        self.blockages.append((layer, tuple(numbers[:4])))


def lef_macros(paths):
    """Size and signal-pin edge (as drawn) of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_x": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif name and words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif name and words[0] == "RECT" and pin_use == "SIGNAL":
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and words[0] == "OBS":
                pin_use = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for macro in macros.values():
        if macro["size"] and macro["pin_x"]:
            width = macro["size"][0]
            near_west = sum(1 for x in macro["pin_x"] if x < width / 2)
            macro["pin_edge"] = "west" if near_west > len(macro["pin_x"]) / 2 else "east"
    return macros


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def side_of(point, die):
    x, y = point[0], point[1]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def box_of(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def member_of(name, members):
    found = [member for member in members if member in name.lower()]
    return found[0] if len(found) == 1 else None


def check_common(report, level, layout, settings, macros, stage):
    limits = LIMITS[level]
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]

    aspect = width / height
    target = limits["aspect"]
    report.check("outline aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                 f"{width:.2f} x {height:.2f} um is {aspect:.2f}:1, target {target}:1")

    report.check("routing layers", settings["max_routing_layer"] == limits["routing_top"],
                 f"flow routes up to {settings['max_routing_layer']}, target {limits['routing_top']}")
    signal_layers = {layer for pin in layout.pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]}
    top_number = int(limits["routing_top"][1:])
    high = sorted(layer for layer in signal_layers if int(layer[1:]) > top_number)
    report.check("pin layers", not high and signal_layers,
                 f"signal pins on {sorted(signal_layers)}" + (f", above {limits['routing_top']}: {high}" if high else ""))
    supply_layers = {layer for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")
                     for layer in pin["layers"]}
    report.check("power pins", supply_layers == {limits["power_pins"]},
                 f"supply pins on {sorted(supply_layers)}, target {limits['power_pins']}")

    unplaced = [name for name, c in layout.components.items() if c["place"] is None]
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in macros})
    report.check("views", not unknown, f"masters without a LEF size: {unknown[:5]}" if unknown else
                 f"{len(layout.components)} instances with sizes")
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced")
    if unknown or unplaced:
        return None

    core_area = settings_core_area(layout, settings)
    used = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
               for c in layout.components.values()
               if not c["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    if level == "member_rx":
        low, high = UTILIZATION[stage]
        report.check("utilization", low <= utilization <= high,
                     f"{utilization:.2f}% of {core_area:.1f} um2 core on the {stage} layout, "
                     f"target 62% on the final one ({low} to {high} here)")
    else:
        print(f"NOTE utilization: {utilization:.2f}% of {core_area:.1f} um2 core, no target at this level")
    return utilization


def settings_core_area(layout, settings):
    margin = settings["core_space"]
    die = layout.die
    return (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)


def check_partition(report, layout, settings):
    die = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    misplaced = []
    lane_spans = {}
    for name, pin in signal.items():
        side = side_of(pin["place"], die)
        match = LANE_PORT.match(name)
        expected = "south" if match else "north"
        if side != expected:
            misplaced.append(f"{name} on {side}")
        if match:
            lane_spans.setdefault(int(match.group(2)), []).append(pin["place"][0])
    report.check("pin sides", not misplaced and signal,
                 f"{len(misplaced)} of {len(signal)} pins on the wrong edge {misplaced[:5]}")

    spans = [(lane, min(xs), max(xs)) for lane, xs in sorted(lane_spans.items())]
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    report.check("lane groups", len(spans) == 4 and ordered,
                 "lanes " + ", ".join(f"{lane}: {low:.1f} to {high:.1f} um" for lane, low, high in spans))


def check_top(report, layout, settings, macros):
    die = layout.die
    members = settings["partition_order"]

    # Pin sides, lanes in member order
    misplaced = []
    member_spans = {}
    for name, pin in layout.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        side = side_of(pin["place"], die)
        match = LANE_PORT.match(name)
        if match:
            expected = "south"
            member_spans.setdefault(int(match.group(2)) // 4, []).append(pin["place"][0])
        elif name.startswith("odu_"):
            expected = "north"
        elif re.match(r"^(apb_|signal_fail|core_clk$|core_rst_n$|test_clk$|scan_)", name):
            expected = "west"
        else:
            expected = None
        if side != expected:
            misplaced.append(f"{name} on {side}")
    report.check("pin sides", not misplaced, f"{len(misplaced)} pins on the wrong edge {misplaced[:5]}")
    spans = [(m, min(xs), max(xs)) for m, xs in sorted(member_spans.items())]
    ordered = len(spans) == len(members) and all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    report.check("lane order", ordered, ", ".join(f"{members[m]}: {lo:.1f} to {hi:.1f} um" for m, lo, hi in spans))

    # Partitions in a row along the south edge, member order, narrow channels
    partitions = {}
    for name, component in layout.components.items():
        if component["master"] == settings["partition_master"]:
            partitions[member_of(name, members)] = (name, box_of(component, macros), component["place"][2])
    found = sorted(m for m in partitions if m)
    report.check("partitions", found == sorted(members), f"members {found}")
    if found != sorted(members):
        return
    boxes = [partitions[m][1] for m in members]
    in_order = all(boxes[i][0] < boxes[i + 1][0] for i in range(len(boxes) - 1))
    one_row = len({round(box[1], 3) for box in boxes}) == 1
    south = boxes[0][1] - die[1] <= settings["core_space"] + settings["lane_rows_height"] + 1.0
    report.check("partition row", in_order and one_row and south,
                 f"west to east {[partitions[m][0] for m in members]}, bottom at {boxes[0][1]:.2f} um")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report.check("channel width", all(0 <= c <= CHANNEL_MAX_UM for c in channels),
                 f"channels {[round(c, 3) for c in channels]} um, at most {CHANNEL_MAX_UM}")

    # M1 to M6 kept free over every partition
    missing = []
    for member in members:
        box = partitions[member][1]
        for layer in PARTITION_LAYERS:
            covered = any(kind == layer and rect[0] <= box[0] + 1e-3 and rect[1] <= box[1] + 1e-3
                          and rect[2] >= box[2] - 1e-3 and rect[3] >= box[3] - 1e-3
                          for kind, rect in layout.blockages)
            if not covered:
                missing.append(f"{member}/{layer}")
    report.check("partition keep-out", not missing,
                 f"routing blockages over {len(members)} partitions on {PARTITION_LAYERS}"
                 + (f", missing {missing[:6]}" if missing else ""))

    # SRAMs above their partition, pin edges facing each other across the member's channel
    faults = []
    srams = {m: [] for m in members}
    for name, component in layout.components.items():
        if component["master"] == settings["sram_master"]:
            owner = member_of(name, members)
            if owner is None:
                faults.append(f"{name} belongs to no member")
                continue
            srams[owner].append((name, box_of(component, macros), component["place"][2]))
    drawn_edge = macros[settings["sram_master"]].get("pin_edge")
    for member, pair in srams.items():
        if len(pair) != 2:
            faults.append(f"{member} has {len(pair)} SRAMs")
            continue
        west, east = sorted(pair, key=lambda item: item[1][0])
        partition_box = partitions[member][1]
        if not (partition_box[0] <= west[1][0] and east[1][2] <= partition_box[2]):
            faults.append(f"{member} SRAMs not above their partition")
        if EDGE_AFTER[west[2]][drawn_edge] != "east" or EDGE_AFTER[east[2]][drawn_edge] != "west":
            faults.append(f"{member} pin edges face away ({west[2]}, {east[2]})")
        if min(west[1][1], east[1][1]) < partition_box[3]:
            faults.append(f"{member} SRAMs overlap the partition row")
    report.check("macro orientation", not faults,
                 f"{sum(len(p) for p in srams.values())} SRAMs, pins facing their member's channel"
                 + (f": {faults}" if faults else ""))

    # Prefetch registers, those that take an SRAM's read data, near their SRAM's pin edge
    name_part = settings.get("prefetch_register_name")
    if name_part is not None:
        reach = settings["prefetch_register_reach"]
        far = []
        count = 0
        worst = 0.0
        for name, component in layout.components.items():
            if component["master"] != settings["sram_master"]:
                continue
            prefix = name.split(".u_sram")[0]
            x0, y0, x1, y1 = box_of(component, macros)
            edge_x = x1 if EDGE_AFTER[component["place"][2]][drawn_edge] == "east" else x0
            for register, part in layout.components.items():
                if not register.startswith(prefix + name_part) or not part["master"].startswith(("SDF", "DFF")):
                    continue
                count += 1
                rx0, ry0, rx1, ry1 = box_of(part, macros)
                cx, cy = (rx0 + rx1) / 2, (ry0 + ry1) / 2
                distance = abs(cx - edge_x) + max(0.0, y0 - cy, cy - y1)
                worst = max(worst, distance)
                if distance > reach:
                    far.append(f"{register} {distance:.1f} um")
        report.check("prefetch registers", count > 0 and not far,
                     f"{count - len(far)} of {count} within {reach} um of their SRAM's pin edge, "
                     f"farthest {worst:.1f} um" + (f"; farther: {far[:3]}" if far else ""))

    # No cell inside a macro's halo
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    keepouts = []
    for name, component in layout.components.items():
        if component["master"] in (settings["sram_master"], settings["partition_master"]):
            x0, y0, x1, y1 = box_of(component, macros)
            keepouts.append((x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3))
    intruders = []
    for name, component in layout.components.items():
        if component["master"] in (settings["sram_master"], settings["partition_master"]):
            continue
        x0, y0, x1, y1 = box_of(component, macros)
        for k in keepouts:
            if x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1:
                intruders.append(name)
                break
    report.check("macro halos", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro {intruders[:3]}")

    # Output registers inside their region in the channel below the SRAMs
    region = layout.regions.get("output_registers")
    patterns = settings["output_register_pattern"]
    patterns = patterns if isinstance(patterns, list) else [patterns]
    registers = [(name, component) for name, component in layout.components.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                 and component["master"].startswith(("SDF", "DFF"))]
    outside = []
    for name, component in registers:
        x0, y0, x1, y1 = box_of(component, macros)
        if region is None or not (region[0] - 1e-3 <= x0 and x1 <= region[2] + 1e-3
                                  and region[1] - 1e-3 <= y0 and y1 <= region[3] + 1e-3):
            outside.append(name)
    report.check("output registers", region is not None and registers and not outside,
                 f"{len(registers) - len(outside)} of {len(registers)} inside region {region} "
                 + (f", outside {outside[:3]}" if outside else ""))


def centre_of(component, macros):
    x0, y0, x1, y1 = box_of(component, macros)
    return (x0 + x1) / 2, (y0 + y1) / 2


def check_spares(report, layout, settings, macros):
    """Spare clusters of one mix, fixed, in RVT, with every logic cell within the level's reach."""
    reach = settings.get("spare_reach")
    if reach is None:
        report.check("spare cells", False, "the level's settings give no spare_reach")
        return
    clusters = {}
    ties = {}
    logic = []
    for name, component in layout.components.items():
        spare = SPARE.match(name)
        tie = SPARE_TIE.match(name)
        if spare:
            clusters.setdefault(int(spare.group(1)), []).append(component)
        elif tie:
            ties[int(tie.group(1))] = component
        elif STANDARD_CELL.search(component["master"]) and not PHYSICAL_CELL.match(component["master"]):
            logic.append(component)
    spares = [component for cells in clusters.values() for component in cells]
    mixes = {tuple(sorted(Counter(c["master"] for c in cells).items())) for cells in clusters.values()}
    loose = [c["master"] for c in spares + list(ties.values()) if c["status"] != "FIXED"]
    other_vt = sorted({c["master"] for c in spares if not c["master"].endswith("_R")})
    untied = sorted(set(clusters) - set(ties))
    mix_text = ", ".join(f"{count} {master.split('_')[0]}" for master, count in next(iter(mixes))) if mixes else "none"
    report.check("spare cells",
                 spares and len(mixes) == 1 and not loose and not other_vt and not untied,
                 f"{len(spares)} spare cells in {len(clusters)} clusters of one mix ({mix_text}), "
                 f"{100.0 * len(spares) / max(1, len(logic)):.2f}% of {len(logic)} logic cells"
                 + (f", {len(mixes)} different mixes" if len(mixes) > 1 else "")
                 + (f", {len(loose)} not fixed" if loose else "")
                 + (f", not RVT: {other_vt[:3]}" if other_vt else "")
                 + (f", clusters without a tie cell: {untied[:3]}" if untied else ""))
    if not spares:
        report.check("spare reach", False, f"no spare cell, so no logic cell is within {reach} um of one")
        return

    # Nearest spare of every logic cell, by buckets one reach wide
    buckets = {}
    for component in spares:
        x, y = centre_of(component, macros)
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    farthest = 0.0
    outside = []
    for component in logic:
        x, y = centre_of(component, macros)
        column, row = int(x // reach), int(y // reach)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in buckets.get((column + dx, row + dy), [])]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=None)
        if distance is None or distance > reach:
            distance = min(math.hypot(x - px, y - py) for points in buckets.values() for px, py in points)
            outside.append(f"{component['master']} at ({x:.1f}, {y:.1f}) {distance:.1f} um")
        farthest = max(farthest, distance)
    report.check("spare reach", not outside,
                 f"every logic cell within {farthest:.1f} um of a spare cell, target {reach} um" if not outside else
                 f"{len(outside)} of {len(logic)} logic cells farther than {reach} um from a spare: {outside[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--layout", help="stage folder holding LEVEL.def")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings")
    parser.add_argument("--partition-lef")
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="placed")
    args = parser.parse_args()

    def_path = args.def_path or (args.layout and os.path.join(args.layout, f"{args.level}.def"))
    if not def_path:
        sys.exit("check_floorplan: give --layout or --def")
    settings = read_settings(args.settings or ROOT / "flow" / args.level / "settings.tcl")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    if args.level == "realigner":
        if not args.partition_lef:
            sys.exit("check_floorplan: the top needs --partition-lef")
        lefs += [platform / f"{settings['sram_master']}.lef", Path(args.partition_lef)]
    macros = lef_macros(lefs)
    layout = Layout(def_path)

    print(f"check_floorplan {args.level}: {def_path}")
    report = Report()
    check_common(report, args.level, layout, settings, macros, args.stage)
    check_spares(report, layout, settings, macros)
    if args.level == "member_rx":
        check_partition(report, layout, settings)
    else:
        check_top(report, layout, settings, macros)
    print("NOTE scan chains: not checked here; the scan shift simulation flushes every chain")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
