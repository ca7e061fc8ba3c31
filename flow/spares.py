#!/usr/bin/env python3
"""Places the spare cell clusters of a level over its standard-cell area.

The placement stage writes the rows of the core (in um) and the level's figures; this script
answers with the centre of each cluster. Every point of every row must lie within the reach of a
cluster centre, less the room that a cluster takes once legalized, so that every logic cell,
wherever later steps put it, has spares near by. The clusters are chosen greedily: each time the
candidate that covers the most points not yet covered. Where that gives fewer clusters than the
level's share of spares asks for, the rest go to the points farthest from every cluster.

Input (one item a line):
    reach UM            greatest distance from a cell to a cluster
    room UM             distance that a cluster's cells may lie from its centre
    clusters N          number of clusters that the share asks for
    step UM             grid of the points and candidates
    row X0 Y0 X1 Y1     one row of the core
Output: one line 'X Y' a cluster, then 'covered_um R' with the farthest distance from a row point
to its nearest centre.
"""

import heapq
import math
import sys


def read(path):
    figures = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "row":
                rows.append(tuple(float(word) for word in words[1:5]))
            else:
                figures[words[0]] = float(words[1])
    for key in ("reach", "room", "clusters", "step"):
        if key not in figures:
            sys.exit(f"spares: FAIL no '{key}' in {path}")
    if not rows:
        sys.exit(f"spares: FAIL no rows in {path}")
    return figures, rows


def row_points(rows, step):
    """Points on a grid of the given step along the middle of rows about one step apart, the
    lowest and the highest row included, ends of each row too."""
    heights = sorted({round((y0 + y1) / 2, 3) for x0, y0, x1, y1 in rows})
    kept = {heights[0], heights[-1]}
    last = heights[0]
    for y in heights:
        if y - last >= step:
            kept.add(y)
            last = y
    points = set()
    for x0, y0, x1, y1 in rows:
        y = round((y0 + y1) / 2, 3)
        if y not in kept:
            continue
        count = max(1, int(math.ceil((x1 - x0) / step)))
        for index in range(count + 1):
            points.add((round(min(x1, x0 + index * step), 3), y))
    return sorted(points)


def choose(figures, rows):
    step = figures["step"]
    radius = figures["reach"] - figures["room"]
    if radius <= step:
        sys.exit("spares: FAIL the reach leaves no room for a cluster")
    points = row_points(rows, step)
    # The candidates are the points themselves
    candidates = points
    cell = radius
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // cell), int(y // cell)), []).append(index)

    def near(x, y):
        found = []
        bx, by = int(x // cell), int(y // cell)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((bx + dx, by + dy), []):
                    px, py = points[index]
                    if (px - x) ** 2 + (py - y) ** 2 <= radius * radius:
                        found.append(index)
        return found

    covers = [set(near(x, y)) for x, y in candidates]
    uncovered = set(range(len(points)))
    centres = []
    # Lazy greedy: a candidate's gain only falls as points are covered, so the head of the queue,
    # once its gain is brought up to date and still leads, is the best one.
    queue = [(-len(cover), index) for index, cover in enumerate(covers)]
    heapq.heapify(queue)
    while uncovered:
        if not queue:
            sys.exit(f"spares: FAIL {len(uncovered)} row points are out of reach of every candidate")
        stale, index = heapq.heappop(queue)
        gain = len(covers[index] & uncovered)
        if gain == 0:
            continue
        if queue and -queue[0][0] > gain:
            heapq.heappush(queue, (-gain, index))
            continue
        centres.append(candidates[index])
        uncovered -= covers[index]
    # A centre whose points all lie within reach of later ones is dropped, the earliest first
    chosen = [candidates.index(centre) for centre in centres]
    for index in list(chosen):
        others = set().union(*(covers[other] for other in chosen if other != index))
        if covers[index] <= others:
            chosen.remove(index)
    centres = [candidates[index] for index in chosen]

    # The share asks for more clusters: each goes to the row point farthest from every centre
    def nearest(x, y):
        return min(math.hypot(x - cx, y - cy) for cx, cy in centres)

    while len(centres) < int(figures["clusters"]):
        farthest = max(points, key=lambda p: (nearest(*p), -p[0], -p[1]))
        centres.append(farthest)
    covered = max(nearest(x, y) for x, y in points)
    return centres, covered


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spares.py INPUT OUTPUT")
    figures, rows = read(sys.argv[1])
    centres, covered = choose(figures, rows)
    with open(sys.argv[2], "w") as handle:
        for x, y in centres:
            handle.write(f"{x:.3f} {y:.3f}\n")
        handle.write(f"covered_um {covered:.3f}\n")
    print(f"spares: {len(centres)} clusters, every row point within {covered:.1f} um of one")


if __name__ == "__main__":
    main()
