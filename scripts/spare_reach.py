#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance from every standard cell to a spare of each kind
# ============================================================================
"""Check that every standard cell of a level lies within a bound of a spare
of each kind of the mix, as the spare map gives them.

Distances are Manhattan, between cell centres. Exits 1 on a miss, a missing
kind or an input it cannot read.
"""

import argparse
import re
import sys

import numpy

KINDS = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "ao22", "flop"]
NOT_LOGIC = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*|fakeram\w*|tce_tile)(_ASAP7_75t_(L|R|SL))?$")


def fail(text):
    print(f"spare reach: {text}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    cells = []
    units = None
    inside = False
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("-"):
            match = component.match(line)
            if not match:
                fail(f"unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if NOT_LOGIC.match(master) or name.startswith("spare_"):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, int(x) / units + width / 2, int(y) / units + height / 2))
    if units is None or not cells:
        fail(f"{path}: no units or no standard cells")
    return cells


def read_map(path):
    spares = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "kind", "group", "x_um", "y_um"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                spares.setdefault(fields[2], []).append((float(fields[4]), float(fields[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed location")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="um")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    cells = read_cells(args.def_path, read_sizes(args.lef))
    spares = read_map(args.map)
    xs = numpy.array([cell[1] for cell in cells])
    ys = numpy.array([cell[2] for cell in cells])

    missed = 0
    for kind in KINDS:
        if kind not in spares:
            print(f"reach {args.level:9s} {kind:6s} no spare of this kind, missed")
            missed += 1
            continue
        nearest = numpy.full(len(cells), numpy.inf)
        points = numpy.array(spares[kind])
        for start in range(0, len(points), 64):
            chunk = points[start:start + 64]
            span = numpy.abs(xs[:, None] - chunk[None, :, 0]) + numpy.abs(ys[:, None] - chunk[None, :, 1])
            nearest = numpy.minimum(nearest, span.min(axis=1))
        worst = int(nearest.argmax())
        beyond = int((nearest > args.bound).sum())
        verdict = "" if beyond == 0 else f", {beyond} cells beyond, missed"
        print(f"reach {args.level:9s} {kind:6s} {len(points):4d} spares, worst {nearest[worst]:6.2f} um "
              f"at {cells[worst][0]} (bound {args.bound} um){verdict}")
        missed += beyond > 0
    print(f"reach {args.level:9s} {len(cells)} standard cells, {'pass' if missed == 0 else 'fail'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
