#!/usr/bin/env python3
# ============================================================================
# splice_ties.py : routed tie nets joined to the placed design
# ============================================================================
"""Copy the wiring of the tie nets from the scratch route into the placed DEF.

Every other line of the placed DEF is kept as it is.
"""

import argparse
import sys


def net_blocks(path):
    blocks = {}
    inside = False
    name = None
    lines = []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = []
        lines.append(line)
        if stripped.endswith(";"):
            blocks[name] = lines
            name = None
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = {name: lines for name, lines in net_blocks(args.routed).items() if name.startswith(args.prefix)}
    if not routed:
        sys.exit(f"splice_ties: no {args.prefix} nets in {args.routed}")
    for name, lines in routed.items():
        if not any("ROUTED" in line for line in lines):
            sys.exit(f"splice_ties: {name} has no wiring in {args.routed}")

    spliced = 0
    inside = False
    skipping = False
    with open(args.out, "w") as out:
        for line in open(args.placed):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and stripped.startswith("- ") and stripped.split()[1] in routed:
                name = stripped.split()[1]
                out.writelines(routed.pop(name))
                spliced += 1
                skipping = not stripped.endswith(";")
                continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            out.write(line)
    if routed:
        sys.exit(f"splice_ties: {len(routed)} tie nets missing from {args.placed}")
    print(f"tie nets spliced: {spliced}")


if __name__ == "__main__":
    main()
