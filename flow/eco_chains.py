#!/usr/bin/env python3
"""Scan chain record of a mended level: the scan stage's chains.json with the flops that the
functional ECO stitched in (scan_inserts.tsv of the ECO stage), each just ahead of its anchor."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chains.json of the scan stage")
    parser.add_argument("--inserts", required=True, help="scan_inserts.tsv of the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.load(open(args.chains))
    with open(args.inserts) as source:
        inserts = list(csv.DictReader(source, delimiter="\t"))
    for insert in inserts:
        placed = False
        for chain in record["chains"]:
            for index, cell in enumerate(chain["cells"]):
                if cell["instance"] == insert["ahead_of"]:
                    # The new flop shares its anchor's clock net, so it takes the anchor's clock
                    # record, in the scan stage's names.
                    chain["cells"].insert(index, {"kind": "flop", "instance": insert["instance"],
                                                  "clock": cell["clock"], "clock_net": cell["clock_net"],
                                                  "x": cell["x"], "y": cell["y"]})
                    chain["length"] += 1
                    placed = True
                    break
            if placed:
                break
        if not placed:
            sys.exit(f"eco_chains: anchor {insert['ahead_of']} of {insert['instance']} is on no chain")
    record["note"] = record.get("note", "") + f" Flops stitched in by the functional ECO: {len(inserts)}."
    with open(args.out, "w") as out:
        json.dump(record, out, indent=1)
    print(f"eco_chains: {len(inserts)} flops stitched in, written to {args.out}")


if __name__ == "__main__":
    main()
