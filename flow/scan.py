#!/usr/bin/env python3
"""Orders the scan flops of one level into chains by location, and plans the scan_en buffer tree."""

import argparse
import json
import math
import sys

from layout_settings import read_table

# Flops per band of the serpentine, as a band height in um
BAND_HEIGHT = 2.16
# Loads of one scan_en buffer at each level of the tree, leaves first
TREE_FANOUT = [32, 8, 4]
TREE_CELLS = ["BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"]
ROOT_CELL = "BUFx12f_ASAP7_75t_R"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(cells, start):
    """Orders cells in horizontal bands, turning at each band's end, from the corner nearest start."""
    low = min(cell["y"] for cell in cells)
    high = max(cell["y"] for cell in cells)
    left = min(cell["x"] for cell in cells)
    right = max(cell["x"] for cell in cells)
    best = None
    for from_top in (False, True):
        for from_right in (False, True):
            corner = (right if from_right else left, high if from_top else low)
            if best is None or distance(corner, start) < best[0]:
                best = (distance(corner, start), from_top, from_right)
    _, from_top, from_right = best

    bands = {}
    for cell in cells:
        offset = (high - cell["y"]) if from_top else (cell["y"] - low)
        bands.setdefault(int(offset // BAND_HEIGHT), []).append(cell)
    order = []
    rightwards = not from_right
    for band in sorted(bands):
        row = sorted(bands[band], key=lambda cell: (cell["x"], cell["y"], cell["instance"]))
        order.extend(row if rightwards else reversed(row))
        rightwards = not rightwards
    return order


def order_domains(domains, start):
    """Visits the clock domains nearest first, so that each chain crosses few trees."""
    centres = {}
    for clock, cells in domains.items():
        centres[clock] = (sum(c["x"] for c in cells) / len(cells), sum(c["y"] for c in cells) / len(cells))
    order = []
    position = start
    left = set(domains)
    while left:
        clock = min(sorted(left), key=lambda name: distance(centres[name], position))
        order.append(clock)
        left.remove(clock)
        position = centres[clock]
    return order


def split(items, count):
    size, extra = divmod(len(items), count)
    chunks = []
    begin = 0
    for index in range(count):
        end = begin + size + (1 if index < extra else 0)
        chunks.append(items[begin:end])
        begin = end
    return chunks


def keep_stage1_inside(chain):
    """A synchronizer's first stage must feed its second stage alone, so it may not end a chain
    nor the run of flops before a lockup latch, whose input no scan enable holds. Such a flop is
    swapped with the nearest one before it on the same tree that is no first stage."""
    for position in range(len(chain)):
        last_of_run = position == len(chain) - 1 or chain[position + 1]["clock"] != chain[position]["clock"]
        if not last_of_run or not chain[position]["stage1"]:
            continue
        other = position - 1
        while other >= 0 and chain[other]["clock"] == chain[position]["clock"] and chain[other]["stage1"]:
            other -= 1
        if other < 0 or chain[other]["clock"] != chain[position]["clock"]:
            sys.exit("scan.py: a run of a chain holds only synchronizer first stages")
        chain[other], chain[position] = chain[position], chain[other]


def bisect(points, limit):
    """Splits points at the median of their longer side until no group holds more than limit."""
    if len(points) <= limit:
        return [points]
    xs = [p["x"] for p in points]
    ys = [p["y"] for p in points]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    ordered = sorted(points, key=lambda p: (p[axis], p["name"]))
    groups = math.ceil(len(points) / limit)
    cut = len(ordered) * (groups // 2) // groups
    return bisect(ordered[:cut], limit) + bisect(ordered[cut:], limit)


def plan_tree(loads, root_position, prefix):
    """Builds the scan_en tree bottom up: each level groups the level below by location."""
    buffers = []
    assignment = []
    level_points = [{"name": load["pin"], "x": load["x"], "y": load["y"]} for load in loads]
    is_pin = True
    for level, (fanout, cell) in enumerate(zip(TREE_FANOUT, TREE_CELLS)):
        if len(level_points) <= fanout:
            break
        next_points = []
        for index, group in enumerate(bisect(level_points, fanout)):
            name = f"{prefix}_l{level}_{index}"
            x = sum(p["x"] for p in group) / len(group)
            y = sum(p["y"] for p in group) / len(group)
            buffers.append({"name": name, "cell": cell, "x": round(x, 3), "y": round(y, 3)})
            for point in group:
                assignment.append({"load": point["name"], "pin": is_pin, "driver": name})
            next_points.append({"name": name, "x": x, "y": y})
        level_points = next_points
        is_pin = False
    root = f"{prefix}_root"
    buffers.append({"name": root, "cell": ROOT_CELL, "x": round(root_position[0], 3),
                    "y": round(root_position[1], 3)})
    for point in level_points:
        assignment.append({"load": point["name"], "pin": is_pin, "driver": root})
    return buffers, assignment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--enable-loads", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first-chain", type=int, default=0)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    flops = read_table(args.flops)
    for flop in flops:
        flop["x"] = float(flop["x"])
        flop["y"] = float(flop["y"])
        flop["stage1"] = flop["stage1"] == "1"
    ports = {row["port"]: (float(row["x"]), float(row["y"])) for row in read_table(args.ports)}
    if len(flops) < args.chains:
        sys.exit(f"scan.py: {len(flops)} flops for {args.chains} chains")

    # Chains: the other trees nearest first, then the main tree, each in a serpentine. Every chain
    # takes an equal share of each, so that every chain ends in the main tree, whose clock times
    # the scan outputs in the functional mode.
    first_in = ports[f"scan_in[{args.first_chain}]"]
    domains = {}
    for flop in flops:
        domains.setdefault(flop["clock"], []).append(flop)
    main = max(sorted(domains), key=lambda clock: len(domains[clock]))

    # Within a tree, the flops behind each clock gate form a branch of their own, which the tree
    # builder balances only coarsely against the rest. Keeping a branch together keeps the shift
    # paths between branches, and their hold cells, few.
    def walk(clocks, position):
        ordered = []
        for clock in order_domains({clock: domains[clock] for clock in clocks}, position):
            branches = {}
            for flop in domains[clock]:
                branches.setdefault(flop["clock_net"], []).append(flop)
            for branch in order_domains(branches, position):
                part = serpentine(branches[branch], position)
                ordered.extend(part)
                position = (part[-1]["x"], part[-1]["y"])
        return ordered

    others = walk([clock for clock in domains if clock != main], first_in)
    main_flops = walk([main], (others[-1]["x"], others[-1]["y"]) if others else first_in)
    parts = [head + tail for head, tail in zip(split(others, args.chains), split(main_flops, args.chains))]

    chains = []
    lockups = 0
    for offset, flops_of_chain in enumerate(parts):
        index = args.first_chain + offset
        keep_stage1_inside(flops_of_chain)
        cells = []
        for position_in_chain, flop in enumerate(flops_of_chain):
            if position_in_chain and flop["clock"] != flops_of_chain[position_in_chain - 1]["clock"]:
                source = flops_of_chain[position_in_chain - 1]
                cells.append({"kind": "lockup", "instance": f"scan_lockup_{index}_{lockups}",
                              "clock": source["clock"], "clock_net": source["clock_net"],
                              "x": round((source["x"] + flop["x"]) / 2, 3),
                              "y": round((source["y"] + flop["y"]) / 2, 3)})
                lockups += 1
            cells.append({"kind": "flop", "instance": flop["instance"], "clock": flop["clock"],
                          "clock_net": flop["clock_net"], "x": flop["x"], "y": flop["y"]})
        chains.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(flops_of_chain),
            "lockups": sum(1 for cell in cells if cell["kind"] == "lockup"),
            "clocks": sorted({cell["clock"] for cell in cells}),
            "cells": cells,
        })

    # scan_en tree
    loads = read_table(args.enable_loads)
    for load in loads:
        load["x"] = float(load["x"])
        load["y"] = float(load["y"])
    buffers, assignment = plan_tree(loads, ports["scan_en"], "scan_en_tree")

    with open(f"{args.out_dir}/chains.tsv", "w") as out:
        out.write("chain\tkind\tinstance\tclock_net\tx\ty\n")
        for chain in chains:
            for cell in chain["cells"]:
                out.write(f"{chain['index']}\t{cell['kind']}\t{cell['instance']}\t{cell['clock_net']}"
                          f"\t{cell['x']}\t{cell['y']}\n")
    # The record names cells as the netlist does, without the layout's escapes.
    for chain in chains:
        for cell in chain["cells"]:
            cell["instance"] = cell["instance"].replace("\\", "")
            cell["clock"] = cell["clock"].replace("\\", "")
            cell["clock_net"] = cell["clock_net"].replace("\\", "")
        chain["clocks"] = [clock.replace("\\", "") for clock in chain["clocks"]]
    record = {
        "level": args.level,
        "flop_inverts": True,
        "note": "Scan flops capture SI on the rising edge and drive QN, so each flop inverts the "
                "shifted bit. Lockup latches pass it unchanged while their clock is low.",
        "chains": chains,
    }
    with open(f"{args.out_dir}/chains.json", "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")

    with open(f"{args.out_dir}/scan_en_buffers.tsv", "w") as out:
        out.write("name\tcell\tx\ty\n")
        for buffer in buffers:
            out.write(f"{buffer['name']}\t{buffer['cell']}\t{buffer['x']}\t{buffer['y']}\n")
    with open(f"{args.out_dir}/scan_en_loads.tsv", "w") as out:
        out.write("load\tis_pin\tdriver\n")
        for row in assignment:
            out.write(f"{row['load']}\t{int(row['pin'])}\t{row['driver']}\n")

    lengths = [chain["length"] for chain in chains]
    print(f"scan.py: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockup latches, {len(domains)} clock trees, "
          f"scan_en tree of {len(buffers)} buffers")


if __name__ == "__main__":
    main()
