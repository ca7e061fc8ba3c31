#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist: writes the testbench and cell models for the
simulator (prepare), and judges its log against the chain records of the scan stage (judge)."""

import argparse
import json
import os
import random
import re
import sys

# Cycles of pattern beyond the longest chain
PATTERN_CYCLES = 200
# The contract orders the partition chains at the top after its own: eight per partition, W0 to P1
PARTITIONS = ["u_member_w0", "u_member_w1", "u_member_p0", "u_member_p1"]
KIT_MODEL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
THRESHOLDS = ["R", "L", "SL"]
PHYSICAL_CELLS = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                  "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
OUT_LINE = re.compile(r"^SCAN_SHIFT chain (\d+) out ([01xz]+)$")
END_LINE = re.compile(r"^SCAN_SHIFT end (\d+) cycles$")
FAULT_WORDS = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)


# Chains
def read_chains(path):
    with open(path) as source:
        record = json.load(source)
    if record.get("flop_inverts") not in (True, False):
        raise ValueError(f"{path} does not say whether the scan flops invert")
    chains = []
    for chain in record["chains"]:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        lockups = [cell for cell in chain["cells"] if cell["kind"] == "lockup"]
        if len(flops) != chain["length"] or len(lockups) != chain["lockups"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(flops)} flops and "
                             f"{len(lockups)} lockups against {chain['length']} and {chain['lockups']}")
        chains.append({"index": chain["index"], "length": chain["length"], "lockups": chain["lockups"],
                       "inverts": record["flop_inverts"] and chain["length"] % 2 == 1})
    return record["level"], chains


def expected_chains(args):
    """Every chain from scan_in[i] to scan_out[i] of the level, the partition copies' included."""
    _, own = read_chains(args.chains)
    expected = []
    for chain in own:
        expected.append(dict(chain, source=f"own {chain['index']}"))
    if args.partition_chains:
        _, partition = read_chains(args.partition_chains)
        first = len(own)
        for position, instance in enumerate(PARTITIONS):
            for chain in partition:
                index = first + len(partition) * position + chain["index"]
                expected.append(dict(chain, index=index, source=f"{instance} {chain['index']}"))
    indices = [chain["index"] for chain in expected]
    if sorted(indices) != list(range(len(indices))):
        raise ValueError(f"chain numbers are not 0 to {len(indices) - 1}: {sorted(indices)}")
    return sorted(expected, key=lambda chain: chain["index"])


def pattern(index, cycles):
    generator = random.Random(1000 + index)
    return "".join(generator.choice("01") for _ in range(cycles))


# Netlist
def module_ports(path, module):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    body_start = text.index(";", start.end()) + 1
    ports = []
    for line in text[body_start:body_start + 200000].split("\n"):
        match = PORT_DECLARATION.match(line)
        if match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
            ports.append((match.group(1), match.group(5), width))
        elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
            break
    if not ports:
        raise ValueError(f"no ports of {module} in {path}")
    return ports


def count_scan_flops(path, module):
    """Scan flops of the module, and how many of them are spare cells, which stay out of the chains
    (Specification, Spare cells)."""
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    end = text.find("endmodule", start.end())
    names = re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_(?:R|L|SL)\s+(\S+)", text[start.end():end], re.MULTILINE)
    spares = sum(1 for name in names if re.fullmatch(r"spare_\d+_\d+", name))
    return len(names), spares


# Models
def kit_models(kit_dir):
    """The kit's cell models in every threshold, and empty physical cells.

    The platform models the RVT cells only. The LVT and SLVT cells have the same functions, so the
    models are repeated under their names, and each primitive is written once."""
    modules = []
    primitives = {}
    for name in KIT_MODEL_FILES:
        with open(os.path.join(kit_dir, name)) as source:
            text = source.read()
        modules += re.findall(r"^module\s.*?^endmodule", text, re.MULTILINE | re.DOTALL)
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives[block.split()[1]] = block
    if not modules:
        raise ValueError(f"no cell models in {kit_dir}")
    written = list(primitives.values())
    for vt in THRESHOLDS:
        for block in modules:
            written.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", block))
        for cell in PHYSICAL_CELLS:
            written.append(f"module {cell}_ASAP7_75t_{vt};\nendmodule")
    return "`timescale 1ns/10ps\n\n" + "\n\n".join(written) + "\n"


def testbench(top, ports, chains, cycles):
    """Shift mode: scan_mode and scan_en high, resets released, other clocks and inputs low."""
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam string PATTERNS [CHAINS] = '{")
    lines.append(",\n".join(f'    "{pattern(chain["index"], cycles)}"' for chain in chains))
    lines.append("  };")
    lines.append("")
    connections = []
    scan_width = 0
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        if name == "scan_in":
            scan_width = width
            lines.append(f"  logic {vector}scan_in = '0;")
        elif direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name == "test_clk":
            lines.append("  logic test_clk = 1'b0;")
        elif name in ("scan_mode", "scan_en") or re.search(r"rst_n|presetn", name):
            lines.append(f"  logic {vector}{name} = '1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
        connections.append(f"    .{name}({name})")
    if scan_width != len(chains):
        raise ValueError(f"{top} has {scan_width} scan inputs and the records list {len(chains)} chains")
    lines.append("")
    lines.append(f"  {top} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  string observed [CHAINS];

  function automatic string level(logic value);
    if (value === 1'b1) return "1";
    if (value === 1'b0) return "0";
    if (value === 1'bz) return "z";
    return "x";
  endfunction

  // Each cycle drives the next pattern bit, samples every scan output just before the rising
  // edge, and clocks once.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain] = "";
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = PATTERNS[chain][cycle] == "1";
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain] = {observed[chain], level(scan_out[chain])};
      end
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT chain %0d out %s", chain, observed[chain]);
    end
    $display("SCAN_SHIFT end %0d cycles", CYCLES);
    $finish;
  end

endmodule""")
    return "\n".join(lines) + "\n"


def prepare(args):
    chains = expected_chains(args)
    cycles = max(chain["length"] for chain in chains) + PATTERN_CYCLES
    ports = module_ports(args.netlist, args.level)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write(kit_models(args.kit_models))
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as out:
        out.write(testbench(args.level, ports, chains, cycles))
    files = [os.path.join(args.out, "cells.v")] + args.extra + [args.netlist]
    if args.partition_netlist:
        files.append(args.partition_netlist)
    files.append(os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")

    flops, spare_flops = count_scan_flops(args.netlist, args.level)
    own = sum(chain["length"] for chain in chains if chain["source"].startswith("own"))
    record = {"level": args.level, "cycles": cycles, "scan_flops": flops, "spare_flops": spare_flops,
              "own_chain_flops": own,
              "chains": [dict(chain, pattern=pattern(chain["index"], cycles)) for chain in chains]}
    with open(os.path.join(args.out, "expected.json"), "w") as out:
        json.dump(record, out, indent=1)
    print(f"scan shift {args.level}: {len(chains)} chains, {cycles} cycles, testbench in {args.out}")
    return 0


# Judge
def measure(pattern_bits, observed):
    """Cycles from scan_in to scan_out and the inversion that fit every known output bit."""
    for delay in range(len(observed)):
        for inverted in (False, True):
            known = 0
            fits = True
            for cycle in range(delay, len(observed)):
                bit = observed[cycle]
                if bit not in "01":
                    continue
                expected = pattern_bits[cycle - delay]
                if inverted:
                    expected = "1" if expected == "0" else "0"
                if bit != expected:
                    fits = False
                    break
                known += 1
            if fits and known >= PATTERN_CYCLES // 2:
                return delay, inverted
    return None, None


def judge(args):
    faults = []
    try:
        with open(args.expected) as source:
            expected = json.load(source)
    except (OSError, ValueError) as error:
        print(f"scan shift: no expectations: {error}")
        print("FAIL")
        return 1
    try:
        with open(args.log) as log:
            lines = log.read().split("\n")
    except OSError as error:
        print(f"scan shift: no log: {error}")
        print("FAIL")
        return 1
    if args.status == 124:
        faults.append("the simulation timed out")
    elif args.status != 0:
        faults.append(f"the simulator exited with {args.status}")

    observed = {}
    ended = False
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if line.startswith("SCAN_SHIFT"):
            out = OUT_LINE.match(line)
            end = END_LINE.match(line)
            if out:
                observed[int(out.group(1))] = out.group(2)
            elif end and int(end.group(1)) == expected["cycles"]:
                ended = True
            else:
                faults.append(f"unparsed line {number}: {line[:100]}")
        elif FAULT_WORDS.search(line):
            faults.append(f"line {number}: {line[:160]}")
    if not ended:
        faults.append("the run did not reach its end")
    spare_flops = expected.get("spare_flops", 0)
    if expected["scan_flops"] - spare_flops != expected["own_chain_flops"]:
        faults.append(f"the netlist holds {expected['scan_flops']} scan flops, {spare_flops} of them spare, "
                      f"and the chains {expected['own_chain_flops']}")

    rows = []
    for chain in expected["chains"]:
        index = chain["index"]
        bits = observed.get(index)
        length = chain["length"]
        if bits is None or len(bits) != expected["cycles"]:
            rows.append((index, chain["source"], length, chain["lockups"], "-", "-", "-", "FAIL no output"))
            faults.append(f"chain {index}: no complete output")
            continue
        first_known = next((cycle for cycle, bit in enumerate(bits) if bit in "01"), None)
        tail = bits[length:]
        wanted = chain["pattern"][:len(tail)]
        if chain["inverts"]:
            wanted = wanted.translate(str.maketrans("01", "10"))
        errors = sum(1 for got, want in zip(tail, wanted) if got != want)
        delay, inverted = measure(chain["pattern"], bits)
        measured = "-" if delay is None else f"{delay}{' inv' if inverted else ''}"
        if errors == 0 and first_known == length:
            verdict = "ok"
        else:
            verdict = "FAIL"
            faults.append(f"chain {index}: {errors} of {len(tail)} bits wrong, first known bit at cycle "
                          f"{first_known}, shift measured as {measured} against {length}"
                          f"{' inv' if chain['inverts'] else ''}")
        rows.append((index, chain["source"], length, chain["lockups"],
                     "yes" if chain["inverts"] else "no", measured, f"{len(tail) - errors}/{len(tail)}",
                     verdict))

    print(f"Scan shift of {expected['level']}: {len(expected['chains'])} chains, "
          f"{expected['cycles']} test_clk cycles, {expected['scan_flops']} scan flops in the netlist, "
          f"{expected.get('spare_flops', 0)} of them spare flops outside the chains")
    header = ("chain", "record", "flops", "lockups", "inverts", "measured", "bits right", "result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="the level's chains.json from the scan stage")
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partition-chains")
    setup.add_argument("--kit-models", required=True, help="the platform's folder of cell models")
    setup.add_argument("--extra", action="append", default=[], help="more model files, such as the SRAM's")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--expected", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    if args.command == "prepare":
        try:
            return prepare(args)
        except (OSError, ValueError, KeyError) as error:
            print(f"scan shift {args.level}: {error}")
            print("FAIL")
            return 1
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
