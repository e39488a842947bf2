#!/usr/bin/env python3
# ============================================================================
# tile_floorplan.py : tile utilization and channels of the top
# ============================================================================
"""Read the tile's utilization from its layout and the channels around the
tiles from the top's layout.

The tile is sized for 58% of its core with the synthesized netlist, and
taps, the clock tree and repair may add up to 10 points, so its layout
must lie between the planned value less the floorplan's tolerance and
68%. Fill and decap cells are left out, taps are counted.

In each tile row the channel between neighbouring tiles, and between each
row and the spine, is at most 12 um. The spine is the 100 um band of the
plan between the rows, so each row channel is half of what the rows leave
beside it.

Exit 0 when every figure is met, 1 when one is missed, 2 when an input is
missing or unreadable.
"""

import argparse
import re
import sys

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.5
UTILIZATION_MAX = 68.0
CHANNEL_MAX = 12.0
SPINE_HEIGHT = 100.0
TILES = 16
TILE = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_lef(paths):
    """Size and class of every macro and site."""
    macros = {}
    for path in paths:
        for block in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1\b", read(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", block.group(2), re.M)
            if size:
                macros[block.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                          "class": kind.group(1).strip() if kind else ""}
    return macros


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = [(site, int(count_x) * int(count_y))
            for site, count_x, count_y in re.findall(
                r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None}
    return rows, components


# ----------------------------------------------------------------------------
# Tile utilization
# ----------------------------------------------------------------------------
def utilization(def_path, lef):
    rows, components = read_def(def_path)
    core = 0.0
    for site, count in rows:
        if site not in lef:
            raise InputError(f"{def_path}: site {site} is in no LEF")
        width, height = lef[site]["size"]
        core += count * width * height
    cells = 0.0
    for name, component in components.items():
        master = lef.get(component["master"])
        if master is None:
            raise InputError(f"{def_path}: {name} is a {component['master']}, which is in no LEF")
        if master["class"] == "CORE SPACER":
            continue
        cells += master["size"][0] * master["size"][1]
    if core <= 0:
        raise InputError(f"{def_path}: no rows")
    return 100.0 * cells / core, cells, core


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def tile_boxes(def_path, lef):
    _, components = read_def(def_path)
    boxes = {}
    for name, component in components.items():
        index = TILE.match(name)
        if not index:
            continue
        if component["location"] is None:
            raise InputError(f"{def_path}: {name} is not placed")
        width, height = lef[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        boxes[int(index.group(1))] = (x, y, x + width, y + height)
    if len(boxes) != TILES:
        raise InputError(f"{def_path}: {len(boxes)} tiles, expected {TILES}")
    return boxes


def channels(boxes):
    """Largest gap between neighbours of a row, and each row's channel to
    the spine."""
    rows = {}
    for box in boxes.values():
        rows.setdefault(round(box[1], 3), []).append(box)
    if len(rows) != 2:
        raise InputError(f"tiles stand in {len(rows)} rows, expected 2")
    south, north = (sorted(rows[key]) for key in sorted(rows))
    gaps = [right[0] - left[2] for row in (south, north) for left, right in zip(row, row[1:])]
    between = min(box[1] for box in north) - max(box[3] for box in south)
    return gaps, (between - SPINE_HEIGHT) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the tile's LEF")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        if "tce_tile" not in lef:
            raise InputError("no LEF gives tce_tile")
        percent, cells, core = utilization(args.tile_def, lef)
        gaps, spine = channels(tile_boxes(args.top_def, lef))
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    low = UTILIZATION - UTILIZATION_TOLERANCE
    results = [
        ("tile_utilization", low <= percent <= UTILIZATION_MAX,
         f"{percent:.1f}% of the core ({cells:,.1f} of {core:,.1f} um2, planned {UTILIZATION:.0f}%, "
         f"range {low:.1f} to {UTILIZATION_MAX:.0f}%)"),
        ("tile_channels", all(0 <= gap <= CHANNEL_MAX for gap in gaps),
         f"{min(gaps):.2f} to {max(gaps):.2f} um between tiles (limit {CHANNEL_MAX:.0f} um)"),
        ("spine_channels", 0 <= spine <= CHANNEL_MAX,
         f"{spine:.2f} um between each tile row and the {SPINE_HEIGHT:.0f} um spine (limit {CHANNEL_MAX:.0f} um)"),
    ]
    for key, met, text in results:
        print(f"{key:<26} {text}{'' if met else ', missed'}")
    return 0 if all(met for _, met, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
