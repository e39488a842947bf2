#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : tile layout against floorplan and scan targets
# ============================================================================
"""Hold a placed tile and its flow settings to the floorplan and scan plan.

Exit 0 when every check passes, 1 when one fails, 2 when an input is
missing or unreadable.
"""

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.68
ASPECT = 2.0 / 3.0
ASPECT_TOLERANCE = 0.07
CHAIN_LIMIT = 300
SLVT_SHARE_MAX = 0.32
TOP_LAYER = "M5"
PIN_LAYERS = {"M3", "M5"}
SOUTH_ORDER = [
    ("token bus", r"tok_"),
    ("weight bus", r"wbus_"),
    ("clock, reset, scan enable", r"(clk|reset|scan_en)$"),
    ("export bus", r"exp_"),
]
NORTH = r"scan_(in|out)\b"
PHYSICAL_CLASSES = {"CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "CORE SPACER"}
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size and class of every macro."""
    macros = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = read(path)
    design = {"components": [], "pins": {}, "rows": [], "special_layers": set(),
              "net_layers": set(), "blockages": []}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)

    components = section("COMPONENTS")
    if components:
        for entry in components.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                status, x, y, orient = place.groups()
                location = (int(x) / scale, int(y) / scale)
            else:
                status, location, orient = "UNPLACED", None, None
            design["components"].append((name, master, status, location, orient))

    pins = section("PINS")
    if pins:
        for entry in pins.group(1).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            design["pins"][name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            }

    special = section("SPECIALNETS")
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)))
    nets = section("NETS")
    if nets:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(1)))

    blockages = section("BLOCKAGES")
    if blockages:
        for block in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
            design["blockages"].append(tuple(int(value) / scale for value in block.groups()))
    return design


def read_tcl_settings(path):
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", read(path), re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_package(path):
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", read(path)))
    if "TILE_SCAN_CHAINS" not in values:
        raise InputError(f"{path}: no TILE_SCAN_CHAINS")
    return {name: int(value) for name, value in values.items()}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failed += 1


def layer_index(name):
    match = LAYER_NUMBER.match(name or "")
    return int(match.group(1)) if match else None


def core_box(design):
    rows = design["rows"]
    height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0.0
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def cell_area(design, macros, physical):
    area = 0.0
    for name, master, status, location, orient in design["components"]:
        if master not in macros or macros[master]["size"] is None:
            raise InputError(f"no LEF size for {master}")
        if (macros[master]["class"] in PHYSICAL_CLASSES) == physical:
            width, height = macros[master]["size"]
            area += width * height
    return area


def check_outline(report, design, macros, floorplan):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"width/height {aspect:.3f}, target {ASPECT:.3f}, die {x1 - x0:.2f} x {y1 - y0:.2f} um")

    cx0, cy0, cx1, cy1 = core_box(design)
    core = (cx1 - cx0) * (cy1 - cy0)
    if floorplan is not None:
        planned = cell_area(floorplan, macros, False) / core
        report.check("floorplan utilization", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * planned:.1f}% of the core with scan flops, target {100 * UTILIZATION:.0f}%")
    placed = (cell_area(design, macros, False) + cell_area(design, macros, True)) / core
    report.check("placed utilization", placed <= PLACED_UTILIZATION_MAX,
                 f"{100 * placed:.1f}% with taps and repair, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")


def check_keepouts(report, design, macros):
    cx0, cy0, cx1, cy1 = core_box(design)
    outside, overlapping, unplaced = [], [], []
    for name, master, status, location, orient in design["components"]:
        if location is None or status == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = macros[master]["size"]
        if orient and orient.lstrip("F") in ("E", "W"):
            width, height = height, width
        x, y = location
        if x < cx0 - 1e-6 or y < cy0 - 1e-6 or x + width > cx1 + 1e-6 or y + height > cy1 + 1e-6:
            outside.append(name)
        for bx0, by0, bx1, by1 in design["blockages"]:
            if x < bx1 and x + width > bx0 and y < by1 and y + height > by0:
                overlapping.append(name)
    report.check("placed cells", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("core keep-out", not outside, f"{len(outside)} cells outside the core rows {outside[:3]}")
    report.check("blockages", not overlapping,
                 f"{len(overlapping)} cells on {len(design['blockages'])} placement blockages {overlapping[:3]}")


def pin_side(location, die):
    x0, y0, x1, y1 = die
    x, y = location
    gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(gaps, key=gaps.get)


def check_pins(report, design):
    pins = design["pins"]
    die = design["die"]
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    placed = {name: pin for name, pin in pins.items() if pin["location"] is not None}

    layers = sorted({pin["layer"] for pin in placed.values()})
    report.check("pin layers", set(layers) <= PIN_LAYERS, f"{', '.join(layers)}; allowed {', '.join(sorted(PIN_LAYERS))}")

    wrong = []
    for name, pin in placed.items():
        wanted = "north" if re.match(NORTH, name) else "south"
        if pin_side(pin["location"], die) != wanted:
            wrong.append(f"{name} on {pin_side(pin['location'], die)}, wanted {wanted}")
    report.check("pin sides", not wrong, f"{len(wrong)} pins on a wrong edge {wrong[:3]}")

    south = sorted((pin["location"][0], name) for name, pin in placed.items() if not re.match(NORTH, name))
    groups = []
    for x, name in south:
        group = next((index for index, (label, pattern) in enumerate(SOUTH_ORDER) if re.match(pattern, name)), None)
        groups.append(group)
    out_of_order = [south[index][1] for index in range(1, len(groups))
                    if groups[index] is None or groups[index - 1] is None or groups[index] < groups[index - 1]]
    report.check("south pin order", not out_of_order,
                 " then ".join(label for label, pattern in SOUTH_ORDER) +
                 (f"; out of order: {out_of_order[:3]}" if out_of_order else ""))

    if "clk" in placed:
        x = placed["clk"]["location"][0]
        share = (x - die[0]) / (die[2] - die[0])
        report.check("clock pin", 1 / 3 <= share <= 2 / 3, f"clk at {100 * share:.0f}% of the south edge")
    else:
        report.check("clock pin", False, "no clk pin")


def check_layers(report, design, settings):
    top = layer_index(TOP_LAYER)
    used = design["special_layers"] | design["net_layers"] | {pin["layer"] for pin in design["pins"].values()}
    above = sorted(layer for layer in used if layer_index(layer) is None or layer_index(layer) > top)
    report.check("layers used", not above, f"{', '.join(sorted(used))}; nothing above {TOP_LAYER} {above}")

    def highest(value):
        return value.split("-")[-1]
    wanted = {"top_layer": TOP_LAYER, "signal_layers": TOP_LAYER, "clock_layers": TOP_LAYER}
    found = {key: highest(settings.get(key, ["missing"])[0]) for key in wanted}
    report.check("layer settings", found == wanted,
                 ", ".join(f"{key} up to {value}" for key, value in found.items()))
    pin_layer = settings.get("pin_layer", ["missing"])[0]
    report.check("pin layer setting", pin_layer in PIN_LAYERS, f"pin_layer {pin_layer}")


def check_thresholds(report, design, macros):
    cells = [master for name, master, status, location, orient in design["components"]
             if macros[master]["class"] not in PHYSICAL_CLASSES]
    fast = sum(1 for master in cells if master.endswith("_SL"))
    share = fast / len(cells)
    report.check("SLVT share", share <= SLVT_SHARE_MAX,
                 f"{100 * share:.1f}% of {len(cells)} cells, at most {100 * SLVT_SHARE_MAX:.0f}%")


def check_scan(report, design, settings, package):
    flops = [master for name, master, status, location, orient in design["components"]
             if re.match(r"(DFF|SDF)", master)]
    plain = [master for master in flops if not master.startswith("SDF")]
    report.check("scan flops", bool(flops) and not plain,
                 f"{len(flops) - len(plain)} scan flops, {len(plain)} without scan")

    chains = package["TILE_SCAN_CHAINS"]
    planned = int(settings.get("scan_chains", ["0"])[0])
    report.check("chain count", planned == chains,
                 f"flow plans {planned} chains, the package {chains}")
    ports = [name for name in design["pins"] if re.match(r"scan_in\[", name)]
    report.check("scan ports", len(ports) == chains, f"{len(ports)} scan inputs for {chains} chains")
    longest = math.ceil(len(flops) / chains) if chains else len(flops)
    limit = int(settings.get("chain_limit", ["0"])[0])
    report.check("chain length", longest <= CHAIN_LIMIT and limit <= CHAIN_LIMIT,
                 f"{longest} flops in the longest of {chains} chains, at most {CHAIN_LIMIT} (flow limit {limit})")

    target = float(settings.get("utilization", ["0"])[0])
    report.check("utilization setting", abs(target - UTILIZATION) < 1e-9, f"utilization {target}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    """Flops of each stitched chain, in order."""
    chains = []
    for line in read(path).splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            if not chains:
                raise InputError(f"{path}: flop before the first chain")
            chains[-1].append(unescape(line.strip()))
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def check_stitching(report, design, package, chains):
    flops = {unescape(name) for name, master, status, location, orient in design["components"]
             if re.match(r"SDF", master)}
    listed = [flop for chain in chains for flop in chain]
    missing = sorted(flops - set(listed))
    extra = sorted(set(listed) - flops)
    twice = sorted({flop for flop in listed if listed.count(flop) > 1}) if len(listed) != len(set(listed)) else []
    report.check("chains stitched", not missing and not extra and not twice,
                 f"{len(listed)} flops in {len(chains)} chains; {len(missing)} scan flops on none "
                 f"{missing[:3]}, {len(extra)} not scan flops {extra[:3]}, {len(twice)} on two {twice[:3]}")
    longest = max(len(chain) for chain in chains)
    report.check("stitched chain length", len(chains) == package["TILE_SCAN_CHAINS"] and longest <= CHAIN_LIMIT,
                 f"{len(chains)} chains, longest {longest} flops, at most {CHAIN_LIMIT}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for its utilization")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    parser.add_argument("--package", required=True, help="the RTL package with TILE_SCAN_CHAINS")
    parser.add_argument("--chains", help="chain file of the stitching step")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan) if args.floorplan else None
        settings = read_tcl_settings(args.setup)
        package = read_package(args.package)
        if not design["rows"] or not design["components"]:
            raise InputError(f"{args.def_file}: no rows or components")
        check_outline(report, design, macros, floorplan)
        check_keepouts(report, design, macros)
        check_pins(report, design)
        check_layers(report, design, settings)
        check_thresholds(report, design, macros)
        check_scan(report, design, settings, package)
        if args.chains:
            check_stitching(report, design, package, read_chains(args.chains))
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    print(f"{report.failed} failed" if report.failed else "all floorplan and scan checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
