#!/usr/bin/env python3
# ============================================================================
# fr_splice.py : routed touched nets joined to the changed design
# ============================================================================
"""Copy the wiring of the touched nets from the scratch route into the
changed DEF. Every other line of the changed DEF is kept as it is."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
from splice_ties import net_blocks  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    blocks = net_blocks(args.routed)
    routed = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        lines = blocks.get(name) or blocks.get(key)
        if lines is None:
            sys.exit(f"fr_splice: {name} is not in {args.routed}")
        if not any("ROUTED" in line for line in lines):
            sys.exit(f"fr_splice: {name} has no wiring in {args.routed}")
        routed[lines[0].split()[1]] = lines

    spliced = 0
    inside = False
    skipping = False
    with open(args.out, "w") as out:
        for line in open(args.changed):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            stripped = line.strip()
            if inside and stripped.startswith("- ") and stripped.split()[1] in routed:
                out.writelines(routed.pop(stripped.split()[1]))
                spliced += 1
                skipping = not stripped.endswith(";")
                continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            out.write(line)
    if routed:
        sys.exit(f"fr_splice: {len(routed)} touched nets missing from {args.changed}")
    print(f"touched nets spliced: {spliced}")


if __name__ == "__main__":
    main()
