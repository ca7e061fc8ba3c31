#!/usr/bin/env python3
"""End-to-end delay and bit-to-bit skew of every lane FIFO Gray pointer bus, per mode and corner."""

import argparse
import os
import sys

from timing_session import print_table, read_table, run

DELAY_LIMIT_PS = 800.0
SKEW_LIMIT_PS = 200.0
LANES = 4
BITS = 4
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "FF": "fast"}
COLUMNS = ["bus", "bit", "launch_pin", "launch_clock_ps", "arrival_ps", "startpoints"]


def design_settings(level, layout):
    """The level's netlist with each corner's parasitics when the stage wrote them, else its DEF."""
    netlist = os.path.join(layout, f"{level}.v")
    if os.path.exists(netlist) and os.path.exists(os.path.join(layout, f"{level}.slow.spef")):
        return "sta", {corner: {"CHECK_NETLISTS": netlist,
                                "CHECK_SPEFS": f"{os.path.join(layout, f'{level}.{name}.spef')} -"}
                       for corner, name in CORNERS.items()}, f"{netlist} with its SPEF"
    layout_def = os.path.join(layout, f"{level}.def")
    if os.path.exists(layout_def):
        return "openroad", {corner: {"CHECK_DEF": layout_def} for corner in CORNERS}, \
            f"{layout_def} with placement estimates"
    return None, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="member_rx")
    parser.add_argument("--layout", required=True, help="a stage folder of the level: final, route, cts or place")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="a Tcl file sourced after the design is read, to plant a fault")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    faults = []
    tool, designs, described = design_settings(args.level, args.layout)
    if tool is None:
        print(f"Gray pointer buses of {args.level}: no netlist with parasitics and no DEF in {args.layout}")
        print("FAIL")
        return 1
    print(f"Gray pointer buses of {args.level} from {described}")

    # One session per mode and corner
    buses = {}
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gray_buses.tcl")
    for mode in MODES:
        for corner in CORNERS:
            table = os.path.join(args.out, f"gray_{mode}_{corner}.tsv")
            if os.path.exists(table):
                os.remove(table)
            settings = dict(designs[corner], CHECK_CORNER=corner, CHECK_TOP=args.level,
                            CHECK_SDC=os.path.join(args.constraints, f"{args.level}.{mode}.sdc"),
                            CHECK_OUT=table, CHECK_EDIT=args.edit or "")
            failure = run(tool, script, settings, os.path.join(args.out, f"gray_{mode}_{corner}.log"),
                          args.timeout, args.threads)
            if failure:
                faults.append(f"{mode} {corner}: {failure}")
                continue
            try:
                rows = read_table(table, COLUMNS)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            for row in rows:
                buses.setdefault(row["bus"], {}).setdefault((mode, corner), []).append(row)

    # Figures per bus
    report = []
    if len(buses) != 2 * LANES:
        faults.append(f"{len(buses)} Gray pointer buses found, {2 * LANES} expected")
    for bus in sorted(buses):
        direction = "write pointer into core_clk" if "u_write_gray" in bus else "read pointer into the lane clock"
        for mode in MODES:
            for corner in CORNERS:
                bits = buses[bus].get((mode, corner))
                if not bits:
                    report.append((bus, direction, mode, corner, "-", "-", "-", "FAIL not timed"))
                    faults.append(f"{bus} {mode} {corner}: not timed")
                    continue
                if sorted(int(bit["bit"]) for bit in bits) != list(range(BITS)):
                    faults.append(f"{bus} {mode} {corner}: bits {[bit['bit'] for bit in bits]}")
                branched = [bit["bit"] for bit in bits if bit["startpoints"] != "1"]
                if branched:
                    report.append((bus, direction, mode, corner, len(bits), "-", "-", "FAIL start points"))
                    faults.append(f"{bus} {mode} {corner}: bits {branched} are not driven by one register alone")
                    continue
                delays = [float(bit["arrival_ps"]) - float(bit["launch_clock_ps"]) for bit in bits]
                arrivals = [float(bit["arrival_ps"]) for bit in bits]
                delay = max(delays)
                skew = max(arrivals) - min(arrivals)
                verdict = "ok"
                if min(delays) <= 0:
                    verdict = "FAIL"
                    faults.append(f"{bus} {mode} {corner}: a bit arrives before its launch, so the clock and "
                                  "data arrivals do not belong together")
                elif delay > DELAY_LIMIT_PS or skew > SKEW_LIMIT_PS:
                    verdict = "FAIL"
                    faults.append(f"{bus} {mode} {corner}: delay {delay:.1f} ps, skew {skew:.1f} ps")
                report.append((bus, direction, mode, corner, len(bits), f"{delay:.1f}", f"{skew:.1f}", verdict))

    print_table(("bus", "crossing", "mode", "corner", "bits", "delay ps", "skew ps",
                 f"limits {DELAY_LIMIT_PS:.0f}/{SKEW_LIMIT_PS:.0f}"), report)
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
