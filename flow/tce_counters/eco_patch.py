#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : logic patch between the released and patched netlists
# ============================================================================
"""Compares the synthesized netlists of the released and the patched RTL
endpoint by endpoint, and writes the cells of every changed endpoint's
fan-in cone, as the patched netlist builds it, for eco.tcl to add to the
routed database. Registers, ports and macro pins carry the same names in
both netlists and in the layout; gate and net names do not, so each cone is
copied back to those boundaries."""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict



def read_liberty(paths):
    """Output pins of every cell in the Liberty files, with their functions"""
    outputs = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin, direction = found.group(1), None
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].setdefault(pin, None)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and found and pin in outputs[cell]:
                    outputs[cell][pin] = found.group(1)
    return outputs


def bit_name(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net.replace(" ", "")


STATEMENT_PORT = re.compile(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
STATEMENT_CELL = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = {}
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/|//[^\n]*", "", text.read(), flags=re.S)
        for statement in source.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                if statement.startswith("endmodule"):
                    statement = statement[len("endmodule"):].strip()
                if not statement or statement.startswith(("module", "wire")):
                    continue
            found = STATEMENT_PORT.match(statement)
            if found:
                direction, _, high, low, names = found.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for index in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                            self.ports[f"{name}[{index}]"] = direction
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_patch: {path} has an assign, which is not read: {statement[:80]}")
            found = STATEMENT_CELL.match(statement)
            if not found:
                raise SystemExit(f"eco_patch: {path}: statement not read: {statement[:80]}")
            master, name, body = found.groups()
            pins = {}
            for pin, value in CONNECTION.findall(body):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [bit_name(item) for item in value.strip("{} ").split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = bit_name(value)
            self.cells[bit_name(name)] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs.get(master, {}):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG"))


def is_boundary(master, macros):
    return is_register(master) or master in macros


class Simulation:
    """Bit-parallel random simulation of the logic between registers, ports
    and macros. Each boundary gets the same random word in both netlists."""

    def __init__(self, netlist, functions, macros, words):
        self.netlist = netlist
        self.functions = functions
        self.macros = macros
        self.words = words
        self.mask = (1 << words) - 1
        self.memo = {}

    def random_word(self, seed):
        digest = hashlib.sha512(seed.encode()).digest()
        while len(digest) * 8 < self.words:
            digest += hashlib.sha512(digest).digest()
        return int.from_bytes(digest, "little") & self.mask

    def boundary(self, key):
        # Patterns come in eight bands of ones' density, from about 1/64 to
        # 63/64, so that wide decodes and enables are reached too.
        band = self.words // 8
        value = 0
        for index, depth in enumerate((1, 2, 4, 6, -1, -2, -4, -6)):
            word = self.mask
            for draw in range(abs(depth)):
                word &= self.random_word(f"{key}/{index}/{draw}")
            if depth < 0:
                word = ~word & self.mask
            segment = ((1 << band) - 1) << (index * band)
            value |= word & segment
        return value

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                raise SystemExit(f"eco_patch: net {top} has no driver")
            name, pin = driver
            if name == "port":
                self.memo[top] = self.boundary(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if is_boundary(master, self.macros):
                self.memo[top] = self.boundary(f"cell:{name}:{pin}")
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.memo[top] = self.mask
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.memo[top] = 0
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if (name, p) in self.netlist.loads.get(n, ())}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[master][pin]
            if function is None:
                raise SystemExit(f"eco_patch: {master}/{pin} has no function")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[top] = eval(expression, {"__builtins__": {}}, values) & self.mask
            stack.pop()
        return self.memo[net]


def write_blif(path, netlist, functions, macros, ends, names, all_inputs):
    """The logic between boundaries as BLIF, boundaries and endpoints named
    alike in both netlists through names"""

    def boundary_key(net):
        name, pin = netlist.driver[net]
        if name == "port":
            return f"port:{pin}"
        master = netlist.cells[name][0]
        if is_boundary(master, macros):
            return f"cell:{name}:{pin}"
        return None

    def signal(net):
        key = boundary_key(net)
        if key is not None:
            return names.setdefault(key, f"b{len(names)}")
        return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    inputs = set()
    gates = []
    cone = set()
    stack = [net for _, net in ends]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if netlist.driver.get(net) is None:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        if boundary_key(net) is not None:
            inputs.add(signal(net))
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        loads = {p: n for p, n in pins.items() if (name, p) in netlist.loads.get(n, ())}
        gates.append((master, pin, loads, net))
        stack.extend(loads.values())
    with open(path, "w") as blif:
        blif.write(".model logic\n")
        blif.write(".inputs " + " ".join(sorted(all_inputs)) + "\n")
        blif.write(".outputs " + " ".join(f"e{index}" for index in range(len(ends))) + "\n")
        for master, pin, loads, net in gates:
            order = sorted(loads)
            out = signal(net)
            if master.startswith("TIEHI"):
                blif.write(f".names {out}\n1\n")
                continue
            if master.startswith("TIELO"):
                blif.write(f".names {out}\n")
                continue
            blif.write(".names " + " ".join(signal(loads[p]) for p in order) + f" {out}\n")
            for product in functions[master][pin].split("+"):
                row = dict.fromkeys(order, "-")
                for literal in product.strip(" ()").split("*"):
                    literal = literal.strip()
                    if literal.startswith("!"):
                        row[literal[1:]] = "0"
                    else:
                        row[literal] = "1"
                blif.write("".join(row[p] for p in order) + " 1\n")
        for index, (_, net) in enumerate(ends):
            blif.write(f".names {signal(net)} e{index}\n1 1\n")
        blif.write(".end\n")
    return inputs


def differences(work, released, patched, functions, macros, released_ends, patched_ends, keys, abc):
    """Indices into keys of endpoints that differ, none when all are equal"""
    names = {}
    inputs = set()
    for _ in range(2):
        inputs |= write_blif(f"{work}/released.blif", released, functions, macros,
                             [(key, released_ends[key]) for key in keys], names, inputs)
        inputs |= write_blif(f"{work}/patched.blif", patched, functions, macros,
                             [(key, patched_ends[key]) for key in keys], names, inputs)
    result = subprocess.run([abc, "-c", f"cec {work}/released.blif {work}/patched.blif"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    found = re.search(r"Verification failed for at least \d+ outputs:([^\n]*)", text)
    failing = sorted({int(index) for index in re.findall(r"\be(\d+)\b", found.group(1))}) if found else []
    failing += [int(index) for index in re.findall(r"^Output e(\d+):", text, re.M)]
    if failing:
        return sorted(set(failing))
    raise SystemExit(f"eco_patch: the equivalence run gave no verdict:\n{text[-2000:]}")


def endpoints(netlist, macros):
    """Register data pins, macro inputs and output ports, with their nets"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_boundary(master, macros):
            continue
        for pin, net in pins.items():
            if (name, pin) in netlist.loads.get(net, ()) and pin not in ("CLK", "clk"):
                found[f"pin:{name}:{pin}"] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            found[f"port:{name}"] = name
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", default=["tce_tile", "fakeram_256x128"])
    parser.add_argument("--words", type=int, default=8192, help="random patterns")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_liberty(args.liberty)
    macros = set(args.macros)
    released = Netlist(args.released, outputs)
    patched = Netlist(args.patched, outputs)

    released_logic = Simulation(released, outputs, macros, args.words)
    patched_logic = Simulation(patched, outputs, macros, args.words)
    released_ends = endpoints(released, macros)
    patched_ends = endpoints(patched, macros)

    # Changed endpoints: new, or with another function of the boundaries.
    # Random patterns find most; a combinational equivalence run proves the
    # rest equal, and each counterexample it finds joins the changed ones.
    changed = []
    same = []
    for end, net in sorted(patched_ends.items()):
        if end not in released_ends:
            changed.append(end)
        elif patched_logic.value(net) != released_logic.value(released_ends[end]):
            changed.append(end)
        else:
            same.append(end)
    rounds = 0
    while True:
        rounds += 1
        failing = differences(args.work, released, patched, outputs, macros, released_ends,
                              patched_ends, same, args.abc)
        if not failing:
            break
        changed.extend(same[index] for index in failing)
        same = [end for index, end in enumerate(same) if index not in set(failing)]
        if rounds > 20:
            raise SystemExit("eco_patch: endpoints still differ after 20 equivalence rounds")
    changed.sort()
    removed = sorted(set(released_ends) - set(patched_ends))
    new_registers = sorted(name for name, (master, _) in patched.cells.items()
                           if is_register(master) and name not in released.cells)
    if any(not patched.cells[name][0].startswith("DFF") for name in new_registers):
        sys.exit("eco_patch: a new register is not a plain flop")
    gone_registers = sorted(name for name, (master, _) in released.cells.items()
                            if is_register(master) and name not in patched.cells)
    if gone_registers or removed and any(not e.startswith("pin:") for e in removed):
        sys.exit(f"eco_patch: registers or ports removed: {gone_registers[:5]} {removed[:5]}")

    # Fan-in cones of the changed endpoints, in the patched netlist
    cone = set()
    stack = [patched_ends[end] for end in changed]
    for name in new_registers:
        stack.extend(net for pin, net in patched.cells[name][1].items() if pin not in ("CLK", "QN"))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, pin = driver
        if name == "port":
            continue
        master, pins = patched.cells[name]
        if is_boundary(master, macros):
            continue
        cone.add(name)
        stack.extend(n for p, n in pins.items() if p != pin and (name, p) in patched.loads.get(n, ()))

    # Net references: a net inside the patch, or a boundary of the layout
    def reference(net):
        name, pin = patched.driver[net]
        if name == "port":
            return f"port {pin}"
        if name in cone:
            return f"new {net}"
        if name in new_registers:
            return f"new {net}"
        return f"cell {{{name}}} {pin}"

    with open(args.out, "w") as tcl:
        tcl.write("# Generated by flow/tce_counters/eco_patch.py from the released and patched netlists\n")
        tcl.write("set eco_gates {\n")
        for name in sorted(cone):
            master, pins = patched.cells[name]
            links = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items())
                             if (name, pin) in patched.loads.get(net, ()))
            output = [(pin, net) for pin, net in pins.items() if patched.driver.get(net) == (name, pin)]
            outs = " ".join(f"{{{pin} {net}}}" for pin, net in output)
            tcl.write(f"    {{{name}}} {master} {{{links}}} {{{outs}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_flops {\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            tcl.write(f"    {{{name}}} {master} {{D {reference(pins['D'])}}} {{QN {pins['QN']}}}"
                      f" {pins['CLK']}\n")
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for end in changed:
            if end.startswith("pin:"):
                _, name, pin = end.split(":", 2)
                if name in new_registers:
                    continue
                tcl.write(f"    pin {{{name}}} {pin} {{{reference(patched_ends[end])}}}\n")
            else:
                port = end.split(":", 1)[1]
                tcl.write(f"    port {{{port}}} - {{{reference(patched_ends[end])}}}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"released netlist: {len(released.cells)} cells\n")
        report.write(f"patched netlist:  {len(patched.cells)} cells\n")
        report.write(f"changed endpoints: {len(changed)}, the others proved equal in {rounds} rounds\n")
        for end in changed:
            report.write(f"  {end}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        report.write(f"cone gates: {len(cone)}\n")
        counts = defaultdict(int)
        for name in cone:
            counts[patched.cells[name][0]] += 1
        for master, count in sorted(counts.items(), key=lambda item: -item[1]):
            report.write(f"  {master} {count}\n")
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(cone)} gates")


if __name__ == "__main__":
    main()
