#!/usr/bin/env python3
# ============================================================================
# scan_shift_bench.py : scan shift testbench for a stitched netlist
# ============================================================================
"""Write a self-checking scan shift testbench for a stitched netlist.

Exit 0 when the testbench is written, 2 when an input is missing or
unreadable. The testbench itself ends with $fatal on any mismatch.
"""

import argparse
import re
import sys
from pathlib import Path

FLUSH = [0, 0, 1, 1]
PLACE_CHECKS = 32


class InputError(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "input": fields[2], "output": fields[3],
                           "length": int(fields[5]), "flops": []})
        elif line.strip():
            if not chains:
                raise InputError(f"{path}:{number}: flop before the first chain")
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
    if not chains:
        raise InputError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise InputError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"its header {chain['length']}")
    indexes = sorted(chain["index"] for chain in chains)
    if indexes != list(range(len(chains))):
        raise InputError(f"{path}: chains {indexes} are not numbered from 0")
    return sorted(chains, key=lambda chain: chain["index"])


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise InputError(f"{netlist}: no module {top}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def map_threshold(netlist, out, suffix):
    text = Path(netlist).read_text()
    Path(out).write_text(re.sub(r"_ASAP7_75t_(?:L|R|SL)\b", f"_ASAP7_75t_{suffix}", text))


# Three streams shift through every chain at once: the flush pattern, a
# pseudo-random pattern one chain long, and the flush pattern again. Every
# scan flop of the kit drives QN only, so a bit leaves a chain inverted once
# for each flop. In the last cycles of loading, each flop is also compared
# with the bit that its place in the chain file gives it, which finds a flop
# in another chain or place than the file says.
def bench(top, chains, ports, clock, enable, period):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    flush = longest + 2 * len(FLUSH)
    total = flush + 2 * longest + len(FLUSH)
    half = period / 2

    lines = [
        "`timescale 1ns / 1ps",
        "",
        f"module {top}_scan_tb;",
        "",
        f"  localparam int CHAINS  = {count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int FLUSH   = {flush};",
        f"  localparam int TOTAL   = {total};",
        f"  localparam int LOADED  = FLUSH + LONGEST - 1;",
        f"  localparam int CHECKS  = {PLACE_CHECKS};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "",
    ]

    # Ports
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        initial = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {width + ' ' if width else ''}{name}{initial};")
    lines += ["", f"  {top} dut (.*);", ""]

    # Streams and comparison
    lines += [
        "  bit stream [CHAINS][TOTAL];",
        "  int compared;",
        "  int mismatches;",
        "",
        "  task automatic compare(input string what, input logic actual, input bit expected);",
        "    compared++;",
        "    if (actual !== expected) begin",
        "      mismatches++;",
        "      if (mismatches <= 20) $display(\"MISMATCH %s reads %b, expected %b\", what, actual, expected);",
        "    end",
        "  endtask",
        "",
        "  function automatic bit held(int chain, int place, int cycle);",
        "    return stream[chain][cycle - place] ^ !place[0];",
        "  endfunction",
        "",
    ]

    # Loaded flops
    lines.append("  task automatic check_places(int cycle);")
    for chain in chains:
        for place, flop in enumerate(chain["flops"]):
            lines.append(f"    compare($sformatf(\"chain {chain['index']} flop {place} {flop} in cycle %0d\", cycle), "
                         f"dut.\\{flop} .QN, held({chain['index']}, {place}, cycle));")
    lines += ["  endtask", ""]

    # Shift
    flush_bits = ", ".join(str(bit) for bit in FLUSH)
    lines += [
        f"  bit flush [{len(FLUSH)}] = '{{{flush_bits}}};",
        "  bit [15:0] lfsr;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      lfsr = 16'hace1 ^ 16'(chain);",
        "      for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        "        if (cycle >= FLUSH && cycle < FLUSH + LONGEST) begin",
        "          stream[chain][cycle] = lfsr[0];",
        "          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};",
        "        end else begin",
        f"          stream[chain][cycle] = flush[cycle % {len(FLUSH)}];",
        "        end",
        "      end",
        "    end",
        "",
        f"    {enable} = 1'b1;",
        f"    {clock} = 1'b0;",
        f"    #{period};",
        "    for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];",
        f"      #{half} {clock} = 1'b1;",
        f"      #{half - 1} ;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1)",
        "          compare($sformatf(\"scan_out[%0d] in cycle %0d\", chain, cycle), scan_out[chain],",
        "                  stream[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0]);",
        "      end",
        "      if (cycle > LOADED - CHECKS && cycle <= LOADED) check_places(cycle);",
        f"      #1 {clock} = 1'b0;",
        "    end",
        "",
        "    $display(\"scan shift: %0d chains, %0d cycles, %0d comparisons, %0d mismatches\",",
        "             CHAINS, TOTAL, compared, mismatches);",
        "    if (mismatches != 0 || compared == 0) $fatal(1, \"scan shift FAILED\");",
        "    $display(\"scan shift PASSED\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the stitching step")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--model-threshold", default="R", help="threshold suffix that the models carry")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period", type=int, default=10, help="shift clock period in ns")
    parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        ports = read_ports(args.netlist, args.top)
        names = {name for _, _, name in ports}
        for needed in (args.clock, args.enable, "scan_in", "scan_out"):
            if needed not in names:
                raise InputError(f"{args.netlist}: {args.top} has no port {needed}")
        for model in args.models:
            if not Path(model).is_file():
                raise InputError(f"{model}: no such model file")
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    map_threshold(args.netlist, out / "netlist.v", args.model_threshold)
    (out / "scan_tb.sv").write_text(bench(args.top, chains, ports, args.clock, args.enable, args.period))
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str((out / "netlist.v").resolve()), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"longest {max(c['length'] for c in chains)}: {out / 'scan_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
