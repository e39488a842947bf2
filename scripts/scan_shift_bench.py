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


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Chain headers name the flop count after "flops" and, at the top, the
# clock after "clock". A chain without a clock shifts on the first clock.
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            if "flops" not in fields[2:-1]:
                raise InputError(f"{path}:{number}: chain header without a flop count")
            clock = fields[fields.index("clock") + 1] if "clock" in fields[2:-1] else None
            chains.append({"index": int(fields[1]), "clock": clock,
                           "length": int(fields[fields.index("flops") + 1]), "flops": []})
        elif line.strip():
            if not chains:
                raise InputError(f"{path}:{number}: flop before the first chain")
            chains[-1]["flops"].append(unescape(line.strip()))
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


def module_text(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise InputError(f"{netlist}: no module {top}")
    return module.group(1)


def read_ports(netlist, top):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module_text(netlist, top), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


# Instances of a hardened block, by the index in their names (g_tile[3].u_tile
# is block 3)
def read_instances(netlist, top, module):
    instances = {}
    for name in re.findall(rf"^\s*{re.escape(module)}\s+(\\\S+|\w+)\s*\(", module_text(netlist, top), re.M):
        name = name.lstrip("\\")
        index = re.search(r"\[(\d+)\]", name)
        if not index:
            raise InputError(f"{netlist}: {module} instance {name} has no index in its name")
        if int(index.group(1)) in instances:
            raise InputError(f"{netlist}: {module} instances {instances[int(index.group(1))]} and {name} "
                             "share an index")
        instances[int(index.group(1))] = name
    if sorted(instances) != list(range(len(instances))):
        raise InputError(f"{netlist}: {module} instances {sorted(instances)} are not numbered from 0")
    return [instances[index] for index in sorted(instances)]


def map_threshold(netlist, out, suffix):
    text = Path(netlist).read_text()
    Path(out).write_text(re.sub(r"_ASAP7_75t_(?:L|R|SL)\b", f"_ASAP7_75t_{suffix}", text))


# Every chain of the bench, by its scan port, with its clock and the
# hierarchical path of each flop
def bench_chains(chains, clocks, blocks):
    def clock_of(chain):
        clock = chain["clock"] or clocks[0]
        if clock not in clocks:
            raise InputError(f"chain {chain['index']} shifts on {clock}, which is not a bench clock")
        return clocks.index(clock)

    result = [{"port": chain["index"], "clock": clock_of(chain), "length": chain["length"],
               "flops": chain["flops"]} for chain in chains]
    first = len(chains)
    for instances, block_chains in blocks:
        for number, instance in enumerate(instances):
            for chain in block_chains:
                result.append({"port": first + number * len(block_chains) + chain["index"],
                               "clock": clock_of(chain), "length": chain["length"],
                               "flops": [f"{instance} .\\{flop}" for flop in chain["flops"]]})
        first += len(instances) * len(block_chains)
    return result


def literal(value):
    return f"{value:g}"


# Three streams shift through every chain at once: the flush pattern, a
# pseudo-random pattern one chain long, and the flush pattern again. Every
# scan flop of the kit drives QN only, so a bit leaves a chain inverted once
# for each flop. In the last cycles of loading, each flop is also compared
# with the bit that its place in the chain file gives it, which finds a flop
# in another chain or place than the file says.
#
# With more than one clock, the clocks rise one after another in each cycle
# and every output is compared after each rising edge, so a chain that
# moves on another clock than its own is found.
def bench(top, chains, ports, clocks, enable, period):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    flush = longest + 2 * len(FLUSH)
    total = flush + 2 * longest + len(FLUSH)
    spacing = period / (2 * len(clocks))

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
        "  localparam int PORT [CHAINS]   = '{" + ", ".join(str(c["port"]) for c in chains) + "};",
        "  localparam int CLOCK [CHAINS]  = '{" + ", ".join(str(c["clock"]) for c in chains) + "};",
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
        "  task automatic compare_outputs(int cycle, int clock, string name);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int shifts = cycle + (CLOCK[chain] <= clock);",
        "      if (shifts >= LENGTH[chain])",
        "        compare($sformatf(\"scan_out[%0d] after %s in cycle %0d\", PORT[chain], name, cycle),",
        "                scan_out[PORT[chain]],",
        "                stream[chain][shifts - LENGTH[chain]] ^ LENGTH[chain][0]);",
        "    end",
        "  endtask",
        "",
        "  task automatic compare_flop(int chain, int place, string flop, logic actual, int cycle);",
        "    bit expected = stream[chain][cycle - place] ^ !place[0];",
        "    compared++;",
        "    if (actual !== expected) begin",
        "      mismatches++;",
        "      if (mismatches <= 20)",
        "        $display(\"MISMATCH chain %0d flop %0d %s in cycle %0d reads %b, expected %b\",",
        "                 PORT[chain], place, flop, cycle, actual, expected);",
        "    end",
        "  endtask",
        "",
    ]

    # Loaded flops
    lines.append("  task automatic check_places(int cycle);")
    for number, chain in enumerate(chains):
        for place, flop in enumerate(chain["flops"]):
            shown = flop.replace(" .\\", ".").replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"    compare_flop({number}, {place}, \"{shown}\", dut.\\{flop} .QN, cycle);")
    lines += ["  endtask", ""]

    # Clock edges of one cycle
    events = []
    for index, clock in enumerate(clocks):
        rise = period / 2 - (len(clocks) - 1 - index) * spacing
        events.append((rise, 0, f"{clock} = 1'b1;"))
        events.append((rise + spacing / 2, 1, f"compare_outputs(cycle, {index}, \"{clock}\");"))
        if index == len(clocks) - 1:
            events.append((rise + spacing / 2, 2,
                           "if (cycle > LOADED - CHECKS && cycle <= LOADED) check_places(cycle);"))
        events.append((rise + period / 2, 3, f"{clock} = 1'b0;"))
    cycle_body = []
    now = 0
    for time, _, action in sorted(events):
        delay = f"#{literal(time - now)} " if time > now else ""
        cycle_body.append(f"      {delay}{action}")
        now = time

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
        *[f"    {clock} = 1'b0;" for clock in clocks],
        f"    #{literal(period)};",
        "    for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = stream[chain][cycle];",
        *cycle_body,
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
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block, its netlist and chain file; its chains follow the top's own "
                             "in the scan ports, block by block")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--model-threshold", default="R", help="threshold suffix that the models carry")
    parser.add_argument("--clock", nargs="+", default=["clk"],
                        help="shift clocks, in the order of their edges; the first is the default")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period", type=int, default=10, help="shift clock period in ns")
    parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist, args.top)
        widths = {name: width for _, width, name in ports}
        for needed in (*args.clock, args.enable, "scan_in", "scan_out"):
            if needed not in widths:
                raise InputError(f"{args.netlist}: {args.top} has no port {needed}")
        blocks = [(read_instances(args.netlist, args.top, module), read_chains(chains))
                  for module, _, chains in args.block]
        for (module, netlist, _), (instances, _) in zip(args.block, blocks):
            if not instances:
                raise InputError(f"{args.netlist}: no instance of {module}")
            read_ports(netlist, module)
        chains = bench_chains(read_chains(args.chains), args.clock, blocks)
        width = widths["scan_in"]
        scan_ports = int(width[1:].split(":")[0]) + 1 if width else 1
        if max(chain["port"] for chain in chains) >= scan_ports:
            raise InputError(f"{args.netlist}: {len(chains)} chains need more than {scan_ports} scan ports")
        for model in args.models:
            if not Path(model).is_file():
                raise InputError(f"{model}: no such model file")
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = []
    for name, netlist in [(args.top, args.netlist)] + [(module, path) for module, path, _ in args.block]:
        netlists.append(out / f"{name}.v")
        map_threshold(netlist, netlists[-1], args.model_threshold)
    (out / "scan_tb.sv").write_text(bench(args.top, chains, ports, args.clock, args.enable, args.period))
    files = [str(Path(model).resolve()) for model in args.models]
    files += [str(path.resolve()) for path in netlists] + [str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"longest {max(c['length'] for c in chains)}: {out / 'scan_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
