#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a simulation onto cell pins
# ============================================================================
"""Write a SAIF file that gives every cell pin of the flat macro the
activity of its net.

The simulator writes the activity of nets by scope, while the power
analysis reads it by pin. Each level's netlist gives the net of every pin,
so each pin of a cell takes the record of its net in the scope of that
level. Names are written with every character outside [A-Za-z0-9_]
escaped, which keeps a '/' or '.' inside a name from being read as a
level of the hierarchy.

Exit 0 when the file is written, 2 when an input is missing or a net of
the netlists has no record.
"""

import argparse
import re
import sys

NET_SHARE_MIN = 0.99


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Simulation activity
# ----------------------------------------------------------------------------
def read_activity(path):
    """Duration and the records of each scope, as {scope path: {net: text}}."""
    text = read(path)
    duration = re.search(r"\(DURATION\s+(\S+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", text)
    if not duration or not timescale:
        raise InputError(f"{path}: no DURATION or TIMESCALE")

    scopes = {}
    path_now = []
    depth_of = []
    depth = 0
    token = re.compile(r"\(INSTANCE\s+((?:\\.|[^\s()])+)|\(((?:\\.|[^\s()])+)\s+(\((?:T0|T1|TX|TC|TZ|TB|IG)[^\n]*?)\)\s*$|\(|\)",
                       re.M)
    for match in token.finditer(text):
        if match.group(1) is not None:
            depth += 1
            path_now.append(unescape(match.group(1)))
            depth_of.append(depth)
        elif match.group(2) is not None:
            scopes.setdefault("/".join(path_now), {})[unescape(match.group(2))] = match.group(3)
        elif match.group(0) == "(":
            depth += 1
        else:
            if depth_of and depth_of[-1] == depth:
                depth_of.pop()
                path_now.pop()
            depth -= 1
    return duration.group(1), timescale.group(1).strip(), scopes


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)")


def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_cells(path, module, skip):
    """{cell: [(pin, net)]} of the module's leaf cells, without those in skip."""
    text = read(path)
    body = re.search(rf"^module\s+{re.escape(module)}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise InputError(f"{path}: no module {module}")
    cells = {}
    for match in INSTANCE.finditer(body.group(1)):
        master, name, ports = (identifier(value) for value in match.groups())
        if master in ("module", "input", "output", "inout", "wire", "assign") or master in skip:
            continue
        pins = []
        for connection in CONNECTION.finditer(ports):
            if connection.group(2):
                net = connection.group(2)
                index = re.match(r"^(\S+)\s*(\[\d+\])$", net.strip())
                net = identifier(index.group(1)) + index.group(2) if index else identifier(net)
                pins.append((identifier(connection.group(1)), net))
        cells[name] = pins
    if not cells:
        raise InputError(f"{path}: module {module} has no cells")
    return cells


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_level(out, cells, nets, missing):
    for cell, pins in cells.items():
        records = [(pin, nets[net]) for pin, net in pins if net in nets]
        missing.extend(net for _, net in pins if net not in nets)
        if not records:
            continue
        out.append(f"(INSTANCE {escape(cell)}\n(NET\n")
        out.extend(f"({escape(pin)} {record})\n" for pin, record in records)
        out.append("))\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--activity", required=True, help="SAIF of the simulation, by net")
    parser.add_argument("--scope", required=True, help="scope of the macro in it, such as tce_tb/dut")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-module", default="tce")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--tile-module", default="tce_tile")
    parser.add_argument("--tile-instances", default=r"g_tile\[\d+\]\.u_tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        duration, timescale, scopes = read_activity(args.activity)
        top_cells = read_cells(args.top, args.top_module, {args.tile_module})
        tile_cells = read_cells(args.tile, args.tile_module, set())
        if args.scope not in scopes:
            raise InputError(f"{args.activity}: no scope {args.scope}")

        out = [f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
               f"(DIVIDER / )\n(TIMESCALE {timescale})\n(DURATION {duration})\n"]
        for level in args.scope.split("/"):
            out.append(f"(INSTANCE {escape(level)}\n")
        missing = []
        pins = 0
        write_level(out, top_cells, scopes[args.scope], missing)
        pins += sum(len(value) for value in top_cells.values())
        tiles = sorted(scope for scope in scopes
                       if re.fullmatch(re.escape(args.scope) + "/" + args.tile_instances, scope))
        if not tiles:
            raise InputError(f"{args.activity}: no tile scope under {args.scope}")
        for scope in tiles:
            out.append(f"(INSTANCE {escape(scope.rsplit('/', 1)[1])}\n")
            write_level(out, tile_cells, scopes[scope], missing)
            out.append(")\n")
            pins += sum(len(value) for value in tile_cells.values())
        out.append(")" * len(args.scope.split("/")) + "\n)\n")

        share = 1.0 - len(missing) / max(pins, 1)
        print(f"activity of {pins - len(missing)} of {pins} cell pins ({100 * share:.2f}%), "
              f"{len(tiles)} tiles, duration {duration} x {timescale}")
        if share < NET_SHARE_MIN:
            raise InputError(f"{len(missing)} pins have no net record, such as {sorted(set(missing))[:5]}")
        with open(args.out, "w") as handle:
            handle.writelines(out)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
