#!/usr/bin/env python3
"""Places the top's partitions and deskew buffer SRAMs, written as place_macro commands."""

import argparse
import math
import sys

from layout_settings import read_settings, read_table

# Partitions go on a grid that suits both the M5 pin tracks (0.048) and the sites (0.054),
# and on pairs of rows, so their pins stay on the top's tracks.
PARTITION_X_GRID = 0.432
PARTITION_Y_GRID = 0.54
# SRAM pins are on M4, whose tracks step by 0.048 in y.
SRAM_GRID = 0.048


def floor_to(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def ceil_to(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def member_of(instance, members):
    found = [member for member in members if member in instance.lower()]
    if len(found) != 1:
        sys.exit(f"macros.py: cannot tell the member of {instance} (matches {found})")
    return found[0]


def command(instance, x, y, orientation):
    return (f"place_macro -macro_name {{{instance}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation} -exact")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--core-space", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die_width, die_height = args.die
    core_left = core_bottom = args.core_space
    core_right = die_width - args.core_space
    core_top = die_height - args.core_space
    members = settings["partition_order"]

    partitions = {}
    srams = {member: [] for member in members}
    for row in read_table(args.macros):
        row["width"] = float(row["width"])
        row["height"] = float(row["height"])
        if row["master"] == settings["partition_master"]:
            member = member_of(row["instance"], members)
            if member in partitions:
                sys.exit(f"macros.py: two partitions for member {member}")
            partitions[member] = row
        elif row["master"] == settings["sram_master"]:
            srams[member_of(row["instance"], members)].append(row)
        else:
            sys.exit(f"macros.py: no place planned for {row['instance']} ({row['master']})")
    if sorted(partitions) != sorted(members):
        sys.exit(f"macros.py: expected partitions {members}, found {sorted(partitions)}")
    for member, pair in srams.items():
        if len(pair) != 2:
            sys.exit(f"macros.py: member {member} has {len(pair)} SRAMs, the plan has two")

    lines = []

    # Partitions in member order along the south edge, lane rows below them
    x = ceil_to(core_left + settings["west_region_width"], PARTITION_X_GRID)
    y = ceil_to(core_bottom + settings["lane_rows_height"], PARTITION_Y_GRID)
    centres = {}
    previous_right = None
    for member in members:
        partition = partitions[member]
        if previous_right is not None:
            x = ceil_to(previous_right + settings["partition_channel"], PARTITION_X_GRID)
            if x - previous_right > 8.0:
                sys.exit(f"macros.py: channel before {member} is {x - previous_right:.3f} um")
        lines.append(command(partition["instance"], x, y, "R0"))
        centres[member] = x + partition["width"] / 2
        previous_right = x + partition["width"]
        top_of_partitions = y + partition["height"]
    if previous_right > core_right:
        sys.exit(f"macros.py: partitions end at {previous_right:.3f} um, the core at {core_right:.3f} um")

    # Each member's SRAMs above its partition, pin edges facing the channel between them.
    # The macro's pins are on its west edge as drawn, so the west one is mirrored (MY).
    for member in members:
        west, east = sorted(srams[member], key=lambda row: row["instance"])
        gap = settings["sram_channel"] / 2
        sram_y = floor_to(core_top - west["height"], SRAM_GRID)
        if sram_y < top_of_partitions + 2.0:
            sys.exit(f"macros.py: SRAMs of {member} reach down to the partitions")
        west_x = floor_to(centres[member] - gap - west["width"], SRAM_GRID)
        east_x = ceil_to(centres[member] + gap, SRAM_GRID)
        lines.append(command(west["instance"], west_x, sram_y, "MY"))
        lines.append(command(east["instance"], east_x, sram_y, "R0"))

    with open(args.out, "w") as out:
        out.write("# Written by flow/macros.py\n")
        out.write("\n".join(lines) + "\n")
    print(f"macros.py: {len(lines)} macros planned")


if __name__ == "__main__":
    main()
