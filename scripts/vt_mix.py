#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : SLVT share of the standard cells of the flat macro
# ============================================================================
"""Count the standard cells of the top and of every tile instance by
threshold voltage, and hold the SLVT share to its limit.

Taps, fill and decap cells carry no logic and are left out. The tile
netlist counts once for each tile instance in the top netlist.

Exit 0 when the share is met, 1 when it is missed, 2 when an input is
missing or unreadable.
"""

import argparse
import collections
import re
import sys

SLVT_SHARE_MAX = 32.0
TILES = 16
CELL = re.compile(r"^\s*(\S+_ASAP7_75t_(SL|L|R))\s+\S", re.M)
TILE = re.compile(r"^\s*tce_tile\s+\S", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise OSError(f"{path}: {error.strerror}")
    cells = collections.Counter(flavor for master, flavor in CELL.findall(text)
                                if not PHYSICAL.match(master))
    return cells, len(TILE.findall(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    args = parser.parse_args()

    try:
        top, tiles = count(args.top)
        tile, _ = count(args.tile)
    except OSError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if tiles != TILES or not top or not tile:
        print(f"ERROR {tiles} tile instances in {args.top}, expected {TILES}, "
              f"with {sum(top.values())} top and {sum(tile.values())} tile cells", file=sys.stderr)
        return 2

    flat = collections.Counter(top)
    for flavor, number in tile.items():
        flat[flavor] += tiles * number
    total = sum(flat.values())
    share = 100.0 * flat["SL"] / total
    mix = ", ".join(f"{FLAVORS[flavor]} {100.0 * flat[flavor] / total:.1f}%" for flavor in ("SL", "L", "R"))
    met = share <= SLVT_SHARE_MAX
    print(f"{'vt_slvt_share':<26} {share:.1f}% of {total:,} standard cells (limit {SLVT_SHARE_MAX:.0f}%), "
          f"{mix}, tile {100.0 * tile['SL'] / sum(tile.values()):.1f}% SLVT, "
          f"top {100.0 * top['SL'] / sum(top.values()):.1f}%{'' if met else ', missed'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
