#!/usr/bin/env python3
# ============================================================================
# slack_histogram.py : worst setup slack through each cell, by class
# ============================================================================
"""Count the cells of one level by the worst setup slack at SS through
them, for each threshold class and role, with their leakage at SS.

The table is read from the cells file that the swap stage writes before
any swap. Exit 0 when the table is written, 2 when the file is missing or
a line cannot be read.
"""

import argparse
import collections
import sys

EDGES = [0.0, 12.0, 20.0, 50.0, 100.0, 200.0, 400.0]
UNCONSTRAINED = 1e29
CLASSES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def bin_name(slack):
    if slack >= UNCONSTRAINED:
        return "untimed"
    if slack < EDGES[0]:
        return f"< {EDGES[0]:.0f}"
    for low, high in zip(EDGES, EDGES[1:]):
        if slack < high:
            return f"{low:.0f} to {high:.0f}"
    return f">= {EDGES[-1]:.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells", help="cells file of the swap stage")
    parser.add_argument("--level", required=True, help="name of the level in the table")
    args = parser.parse_args()

    table = collections.defaultdict(lambda: [0, 0.0])
    try:
        with open(args.cells) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "class", "role", "slack_ps", "leakage_w"]:
                raise ValueError(f"unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[2] not in CLASSES:
                    raise ValueError(f"line {number}: {line.strip()}")
                key = (CLASSES[fields[2]], fields[3], bin_name(float(fields[4])))
                table[key][0] += 1
                table[key][1] += float(fields[5])
    except (OSError, ValueError) as error:
        print(f"ERROR {args.cells}: {error}", file=sys.stderr)
        return 2
    if not table:
        print(f"ERROR {args.cells}: no cells", file=sys.stderr)
        return 2

    bins = [f"< {EDGES[0]:.0f}"] + [f"{low:.0f} to {high:.0f}" for low, high in zip(EDGES, EDGES[1:])] \
        + [f">= {EDGES[-1]:.0f}", "untimed"]
    print(f"{args.level}: cells by worst setup slack at SS (ps), with leakage at SS (uW)")
    print(f"{'class':<6} {'role':<9} " + " ".join(f"{name:>16}" for name in bins))
    for vt in ("SLVT", "LVT", "RVT"):
        for role in ("data", "register", "clock"):
            row = [table.get((vt, role, name), [0, 0.0]) for name in bins]
            if not any(count for count, _ in row):
                continue
            cells = " ".join(f"{count:>7d} {1e6 * leak:>8.2f}" for count, leak in row)
            print(f"{vt:<6} {role:<9} {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
