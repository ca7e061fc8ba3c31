#!/usr/bin/env python3
"""Joins the functional and the shift timing model of one block at one corner into one library.

Each mode's model is written in a session of its own, from that mode's constraints. The shift
model's arcs all start at test_clk, which the functional model holds at 0, so its timing groups
are added to the functional model's pins, with their table templates renamed apart."""

import argparse
import re
import sys

PIN_START = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING_START = re.compile(r"^\s*timing\(\)\s*\{\s*$")
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TEMPLATE_START = re.compile(r"^\s*lu_table_template\((\w+)\)\s*\{\s*$")
LIBRARY_START = re.compile(r"^\s*library\s*\((\w+)\)\s*\{\s*$")
CELL_START = re.compile(r'^\s*cell\s*\("([^"]+)"\)\s*\{\s*$')


class LibertyError(Exception):
    pass


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise LibertyError(f"group opened on line {start + 1} is never closed")


def read_library(path):
    with open(path) as source:
        lines = source.read().split("\n")
    library = None
    cells = []
    templates = {}
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if library is None and LIBRARY_START.match(line):
            library = index
        elif TEMPLATE_START.match(line):
            end = group_end(lines, index)
            templates[TEMPLATE_START.match(line).group(1)] = (index, end)
            index = end
        elif CELL_START.match(line):
            cells.append(index)
        elif PIN_START.match(line):
            end = group_end(lines, index)
            pins[PIN_START.match(line).group(1)] = (index, end)
            index = end
        index += 1
    if library is None or len(cells) != 1:
        raise LibertyError(f"{path}: expected one library with one cell, found {len(cells)} cells")
    return lines, templates, pins, cells[0]


def timing_groups(lines, first, last):
    """(start, end, related pin or None) of each timing group between two line indices."""
    groups = []
    index = first
    while index <= last:
        if TIMING_START.match(lines[index]):
            end = group_end(lines, index)
            related = None
            for line in lines[index:end]:
                found = RELATED_PIN.match(line)
                if found:
                    related = found.group(1)
            groups.append((index, end, related))
            index = end
        index += 1
    return groups


def table_text(lines, start, end, source, templates):
    """A timing group's text with each template name replaced by the template's own lines, so that
    groups of two libraries compare equal when their tables are equal."""
    def body(found):
        first, last = templates[found.group(1)]
        return " ".join(line.strip() for line in source[first + 1:last])
    return "\n".join(re.sub(r"\b(template_\d+)\b", body, line.strip()) for line in lines[start:end + 1])


def merge(functional_path, shift_path, output_path, library_name, test_clock):
    base, base_templates, base_pins, base_cell = read_library(functional_path)
    extra, extra_templates, extra_pins, _ = read_library(shift_path)
    if set(base_pins) != set(extra_pins):
        raise LibertyError("the two models do not have the same pins")

    # Template names of the shift model, renamed apart from the functional model's
    renamed = {name: f"shift_{name}" for name in extra_templates}
    if set(renamed.values()) & set(base_templates):
        raise LibertyError("renamed shift templates collide with functional ones")

    def rename(line):
        return re.sub(r"\b(template_\d+)\b", lambda found: renamed.get(found.group(1), found.group(1)), line)

    # Combinational arcs of the functional model, by pin and related pin, with their tables
    functional_arcs = {}
    for pin, (first, last) in base_pins.items():
        for start, end, related in timing_groups(base, first, last):
            functional_arcs.setdefault((pin, related), []).append(
                table_text(base, start, end, base, base_templates))

    # Timing groups of the shift model, by pin
    additions = {}
    added = 0
    for pin, (first, last) in extra_pins.items():
        for start, end, related in timing_groups(extra, first, last):
            # A combinational arc that neither mode's clocks touch (apb_penable to apb_pready at the
            # top) stands in both models with the same tables, and is kept once.
            if related != test_clock and related is not None and \
                    table_text(extra, start, end, extra, extra_templates) in functional_arcs.get((pin, related), []):
                continue
            # A clock pin's own insertion groups (min and max clock tree path) name no related pin.
            if related != test_clock and not (related is None and pin == test_clock):
                raise LibertyError(f"shift model arc {related} -> {pin} does not start at {test_clock}")
            additions.setdefault(pin, []).extend(rename(line) for line in extra[start:end + 1])
            added += 1
        if pin == test_clock and any(re.match(r"^\s*clock\s*:\s*true\s*;", line) for line in extra[first:last]):
            additions.setdefault(pin, []).insert(0, "      clock : true;")
    for pin, (first, last) in base_pins.items():
        for start, end, related in timing_groups(base, first, last):
            if related == test_clock or (related is None and pin == test_clock):
                raise LibertyError(f"functional model has an arc from {test_clock} to {pin}")
    if not added:
        raise LibertyError("the shift model has no arc from the test clock")

    # Output: the functional library with the shift templates ahead of its cell and the shift
    # timing groups at the end of each pin group
    template_lines = []
    for name, (first, last) in extra_templates.items():
        template_lines.extend(rename(line) for line in extra[first:last + 1])
    closing = {last: pin for pin, (first, last) in base_pins.items()}
    output = []
    for index, line in enumerate(base):
        found = LIBRARY_START.match(line)
        if found:
            line = line.replace(found.group(1), library_name, 1)
        if index == base_cell:
            output.extend(template_lines)
        if index in closing and closing[index] in additions:
            output.extend(additions[closing[index]])
        output.append(line)
    header = [f"/* {library_name}: functional model joined with the shift model's {added} arcs from "
              f"{test_clock}, by flow/merge_liberty.py */"]
    with open(output_path, "w") as target:
        target.write("\n".join(header + output))
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--functional", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--test-clock", default="test_clk")
    args = parser.parse_args()
    try:
        added = merge(args.functional, args.shift, args.output, args.library, args.test_clock)
    except (LibertyError, OSError) as error:
        print(f"merge_liberty: FAIL {error}", file=sys.stderr)
        return 1
    print(f"merge_liberty: {args.output} with {added} shift arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
