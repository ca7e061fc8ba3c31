#!/usr/bin/env python3
"""Pin plan of member_rx and realigner, written as place_pin commands."""

import argparse
import re
import sys

from layout_settings import read_settings, read_table, snap

# Track offsets and pitches of the platform's make_tracks, in um from the die's corner
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

LANE_PORT = re.compile(r"^rx_lane_(clk|rst_n|data|valid)_(\d+)(?:\[(\d+)\])?$")
BUS_BIT = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


def bit_key(name):
    base, bit = BUS_BIT.match(name).groups()
    return base, int(bit) if bit is not None else -1


def lane_order(names):
    """Clock and reset in the middle of the lane's data, so the lane tree starts central."""
    data = sorted((n for n in names if "_data_" in n), key=bit_key, reverse=True)
    half = len(data) // 2
    middle = [n for n in names if LANE_PORT.match(n).group(1) in ("valid", "clk", "rst_n")]
    middle.sort(key=lambda n: ["valid", "clk", "rst_n"].index(LANE_PORT.match(n).group(1)))
    return data[:half] + middle + data[half:]


def spread(names, start, end, layer):
    """Even spacing over [start, end], each pin on a track of its layer."""
    offset, pitch = TRACKS[layer]
    if not names:
        return []
    step = (end - start) / len(names)
    if step < 2 * pitch:
        sys.exit(f"pins.py: {len(names)} pins do not fit in {end - start:.1f} um on {layer}")
    places = []
    for index, name in enumerate(names):
        places.append((name, layer, snap(start + (index + 0.5) * step, offset, pitch)))
    return places


def edge_commands(places, edge, die_width, die_height):
    lines = []
    for name, layer, position in places:
        if edge == "south":
            location = (position, 0.0)
        elif edge == "north":
            location = (position, die_height)
        elif edge == "west":
            location = (0.0, position)
        else:
            location = (die_width, position)
        lines.append(
            f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary"
        )
    return lines


def take(ports, pattern):
    chosen = sorted((p for p in ports if re.match(pattern, p)), key=bit_key)
    for name in chosen:
        ports.remove(name)
    return chosen


def partition_plan(settings, ports, die_width, die_height):
    keepout = settings["pin_corner_keepout"]
    layer = settings["pin_layer_horizontal_edge"]

    lanes = {}
    for name in list(ports):
        match = LANE_PORT.match(name)
        if match:
            lanes.setdefault(int(match.group(2)), []).append(name)
            ports.remove(name)
    if sorted(lanes) != [0, 1, 2, 3]:
        sys.exit(f"pins.py: member_rx should have lanes 0 to 3, found {sorted(lanes)}")

    south = []
    width = (die_width - 2 * keepout) / len(lanes)
    for lane in sorted(lanes):
        start = keepout + lane * width
        south += spread(lane_order(lanes[lane]), start + 0.5, start + width - 0.5, layer)

    west_part = (take(ports, r"^scan_in") + take(ports, r"^scan_out") + take(ports, r"^test_clk$")
                 + take(ports, r"^scan_mode$") + take(ports, r"^scan_en$") + take(ports, r"^cfg_")
                 + take(ports, r"^stat_") + take(ports, r"^core_rst_n$") + take(ports, r"^core_clk$"))
    beat_part = (take(ports, r"^beat_valid$") + take(ports, r"^beat_locked$")
                 + take(ports, r"^beat_pos") + take(ports, r"^beat_data"))
    east_part = take(ports, r"^oh_")
    if ports:
        sys.exit(f"pins.py: no side planned for {sorted(ports)[:10]}")
    north = spread(west_part + beat_part + east_part, keepout, die_width - keepout, layer)

    return (edge_commands(south, "south", die_width, die_height)
            + edge_commands(north, "north", die_width, die_height))


def lef_pin_centres(path, layer):
    """Centre x of each pin shape on the given layer in a block's LEF."""
    centres = {}
    pin = None
    current_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            current_layer = words[1]
        elif pin and words[0] == "RECT" and current_layer == layer:
            x1, y1, x2, y2 = map(float, words[1:5])
            centres.setdefault(pin, ((x1 + x2) / 2, (y1 + y2) / 2))
    return centres


def top_plan(settings, ports, die_width, die_height, partitions, partition_lef):
    keepout = settings["pin_corner_keepout"]
    horizontal_edge_layer = settings["pin_layer_horizontal_edge"]

    # Lanes sit right under the partition pin they feed
    order = settings["partition_order"]
    placed = {}
    for row in partitions:
        owner = [member for member in order if member in row["instance"].lower()]
        if len(owner) != 1:
            sys.exit(f"pins.py: cannot tell the member of partition {row['instance']}")
        if row["orient"] != "R0":
            sys.exit(f"pins.py: partition {row['instance']} is {row['orient']}, the plan assumes R0")
        placed[order.index(owner[0])] = float(row["x"])
    if sorted(placed) != list(range(len(order))):
        sys.exit("pins.py: partitions missing from the floorplan")
    centres = lef_pin_centres(partition_lef, horizontal_edge_layer)

    south = []
    for name in list(ports):
        match = LANE_PORT.match(name)
        if not match:
            continue
        signal, lane, bit = match.groups()
        member, member_lane = divmod(int(lane), 4)
        inner = f"rx_lane_{signal}_{member_lane}" + (f"[{bit}]" if bit is not None else "")
        if inner not in centres:
            sys.exit(f"pins.py: partition has no {horizontal_edge_layer} pin {inner}")
        south.append((name, horizontal_edge_layer, placed[member] + centres[inner][0]))
        ports.remove(name)

    # Output bus in the middle of the north edge, alternating layers
    outputs = take(ports, r"^odu_data") + take(ports, r"^odu_valid$") + take(ports, r"^odu_mf_start$")
    layers = settings["output_pin_layers"]
    span = settings["output_pin_span"]
    start = (die_width - span) / 2
    step = span / len(outputs)
    north = []
    for index, name in enumerate(outputs):
        layer = layers[index % len(layers)]
        offset, pitch = TRACKS[layer]
        north.append((name, layer, snap(start + (index + 0.5) * step, offset, pitch)))

    # Control, clocks and test on the west edge, from the south up
    west_names = (take(ports, r"^signal_fail") + take(ports, r"^core_rst_n$") + take(ports, r"^core_clk$")
                  + take(ports, r"^apb_clk$") + take(ports, r"^apb_presetn$") + take(ports, r"^apb_")
                  + take(ports, r"^test_clk$") + take(ports, r"^scan_mode$") + take(ports, r"^scan_en$")
                  + take(ports, r"^scan_in") + take(ports, r"^scan_out"))
    if ports:
        sys.exit(f"pins.py: no side planned for {sorted(ports)[:10]}")
    west = spread(west_names, keepout, die_height - keepout, settings["pin_layer_vertical_edge"])

    return (edge_commands(south, "south", die_width, die_height)
            + edge_commands(north, "north", die_width, die_height)
            + edge_commands(west, "west", die_width, die_height))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--partitions")
    parser.add_argument("--partition-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ports = [row["port"] for row in read_table(args.ports)]
    die_width, die_height = args.die
    if args.partitions:
        lines = top_plan(settings, ports, die_width, die_height,
                         read_table(args.partitions), args.partition_lef)
    else:
        lines = partition_plan(settings, ports, die_width, die_height)

    with open(args.out, "w") as out:
        out.write("# Written by flow/pins.py\n")
        out.write("\n".join(lines) + "\n")
    print(f"pins.py: {len(lines)} pins planned")


if __name__ == "__main__":
    main()
