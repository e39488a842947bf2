#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py : placed top against its floorplan plan
# ============================================================================
"""Hold the placed top and its flow settings to the floorplan plan.

Exit 0 when every check passes, 1 when one fails, 2 when an input is
missing or unreadable.
"""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ASPECT = 2.0
ASPECT_TOLERANCE = 0.3
CHANNEL_MAX = 12.0
TILES = 16
COLUMNS = 8
TOP_CHAINS = 20
CHAIN_LIMIT = 320
FABRIC_CHAIN = 19
FABRIC_UNITS = ("u_regfile.",)
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SYNCHRONIZER_STAGE = re.compile(r"sync\.stage\[\d+\]")
TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
REGION_UTILIZATION_MAX = 0.60
SEQUENCER_OFFSET_MAX = 60.0
UNIT_SHARE_MIN = 0.95
TOLERANCE = 0.01
WEST_PORTS = re.compile(r"^(act_|wgt_|ahb_|clk$|hclk$|rst_n$|hresetn$|scan_en$)")
EAST_PORTS = re.compile(r"^res_")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
UNITS_AT_END = {
    "west_end": ("u_regfile.", "u_feeder.", "u_loader.", "u_control.", "u_reset_sync."),
    "east_end": ("u_result.",),
}
SPINE_BUS_REGISTERS = ("u_feeder.tok_", "u_loader.wbus_")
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
    """Size, class and signal pin boxes of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        use = "SIGNAL"
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": []}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use, layer = words[1], "SIGNAL", None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].append((pin, layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif name and words[1] == name:
                    name = None
    return macros


def read_def(path):
    text = read(path)
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "special_layers": set(),
              "net_layers": set(), "supply_pin_layers": set()}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    for track in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"][(layer, axis)] = (int(start) / scale, int(step) / scale, int(count))

    def section(name):
        return re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)

    components = section("COMPONENTS")
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        design["components"][name.replace("\\", "")] = {
            "master": master, "location": location, "orient": place.group(4) if place else None}

    pins = section("PINS")
    if not pins:
        raise InputError(f"{path}: no PINS")
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        if "+ SPECIAL" in entry:
            design["supply_pin_layers"] |= layers
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1).replace("\\", "")] = {
            "layers": layers,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    design["connections"] = {}
    nets = section("NETS")
    if nets:
        for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(1), re.M | re.S):
            head = entry.group(2).split(" + ")[0]
            design["connections"][entry.group(1).replace("\\", "")] = [
                (component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    special = section("SPECIALNETS")
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)))
    nets = section("NETS")
    if nets:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(1)))
    return design


def read_tcl_settings(path):
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", read(path), re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_plan(path):
    try:
        plan = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ("die", "west_end", "spine", "east_end", "signal_layers"):
        if key not in plan:
            raise InputError(f"{path}: no {key}")
    return plan


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def layer_index(name):
    match = LAYER_NUMBER.match(name or "")
    return int(match.group(1)) if match else None


def layer_range(text):
    """Highest layer of a range such as M2-M7, or of a single layer."""
    indexes = [layer_index(part) for part in text.split("-")]
    if None in indexes:
        raise InputError(f"layer range {text} is not understood")
    return max(indexes)


def placed_box(design, macros, name):
    component = design["components"].get(name)
    if component is None or component["location"] is None:
        return None
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def transform(design, macros, name, point):
    """A point of a macro's own frame in die coordinates."""
    component = design["components"][name]
    width, height = macros[component["master"]]["size"]
    x, y = point
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "FS", "S"):
        raise InputError(f"{name} is turned ({orient}), which this check does not follow")
    origin_x, origin_y = component["location"]
    return (origin_x + x, origin_y + y)


def pin_edge_x(design, macros, name):
    """Die x of the edge that holds the SRAM's pins, and of the edge opposite."""
    master = macros[design["components"][name]["master"]]
    width = master["size"][0]
    centres = [(box[0] + box[2]) / 2 for _, _, box in master["pins"]]
    if not centres:
        raise InputError(f"{design['components'][name]['master']} has no signal pins in its LEF")
    own = 0.0 if sum(centres) / len(centres) < width / 2 else width
    near = transform(design, macros, name, (own, 0.0))[0]
    far = transform(design, macros, name, (width - own, 0.0))[0]
    return near, far


def inside(point, box):
    x, y = point
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failed += 1


def tile_name(tile):
    return f"g_tile[{tile}].u_tile"


def bank_name(bank):
    return f"g_bank[{bank}].u_bank.u_sram.u_macro"


def weight_sram_name(sram):
    return f"u_loader.g_sram[{sram}].u_sram.u_macro"


def check_outline(report, design, plan):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, width/height {aspect:.2f}, "
                 f"planned {ASPECT:.1f} within {ASPECT_TOLERANCE:.1f}")
    planned = plan["die"]
    report.check("outline against plan", abs(planned[0] - x1) < TOLERANCE and abs(planned[1] - y1) < TOLERANCE,
                 f"plan {planned[0]:.2f} x {planned[1]:.2f} um")


def check_tiles(report, design, macros, settings):
    boxes = {}
    for tile in range(TILES):
        box = placed_box(design, macros, tile_name(tile))
        if box is None:
            report.check("tiles", False, f"{tile_name(tile)} is missing or unplaced")
            return None
        boxes[tile] = box

    north = [design["components"][tile_name(tile)]["orient"] for tile in range(COLUMNS)]
    south = [design["components"][tile_name(tile)]["orient"] for tile in range(COLUMNS, TILES)]
    report.check("tile orientation", set(north) == {"N"} and set(south) == {"FS"},
                 f"north row {sorted(set(north))}, south row {sorted(set(south))}, planned N and FS")

    north_y = {round(boxes[tile][1], 3) for tile in range(COLUMNS)}
    south_y = {round(boxes[tile][1], 3) for tile in range(COLUMNS, TILES)}
    rows_ok = len(north_y) == 1 and len(south_y) == 1 and min(north_y) > max(south_y)
    report.check("tile rows", rows_ok, f"north row at y {sorted(north_y)}, south row at y {sorted(south_y)}")

    order_ok = all(boxes[tile][0] < boxes[tile + 1][0] for tile in range(COLUMNS - 1))
    above_ok = all(abs(boxes[tile][0] - boxes[tile + COLUMNS][0]) < TOLERANCE for tile in range(COLUMNS))
    report.check("tile columns", order_ok and above_ok,
                 "west to east by index, each tile t above tile t+8" if order_ok and above_ok
                 else "tiles out of index order or columns not aligned")

    gaps = [boxes[tile + 1][0] - boxes[tile][2] for tile in range(COLUMNS - 1)]
    gaps += [boxes[tile + 1][0] - boxes[tile][2] for tile in range(COLUMNS, TILES - 1)]
    report.check("tile channels", all(0 <= gap <= CHANNEL_MAX for gap in gaps),
                 f"{min(gaps):.2f} to {max(gaps):.2f} um between tiles, at most {CHANNEL_MAX:.0f}")

    spine_height = float(settings["spine_height"][0])
    north_bottom = min(boxes[tile][1] for tile in range(COLUMNS))
    south_top = max(boxes[tile][3] for tile in range(COLUMNS, TILES))
    channel = (north_bottom - south_top - spine_height) / 2
    report.check("spine channels", 0 <= channel <= CHANNEL_MAX,
                 f"{channel:.2f} um between each tile row and the {spine_height:.0f} um spine, "
                 f"at most {CHANNEL_MAX:.0f}")
    return boxes


def check_tile_tracks(report, design, macros):
    missing = [layer for layer in ("M5",) if ("M5", "X") not in design["tracks"]]
    if missing:
        report.check("tile pins on tracks", False, "the DEF has no M5 tracks")
        return
    start, step, count = design["tracks"][("M5", "X")]
    off = []
    for tile in range(TILES):
        master = macros[design["components"][tile_name(tile)]["master"]]
        for _, layer, box in master["pins"]:
            if layer != "M5":
                continue
            x, _ = transform(design, macros, tile_name(tile), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            offset = (x - start) / step
            if abs(offset - round(offset)) > 0.01:
                off.append(tile)
                break
    report.check("tile pins on tracks", not off,
                 "every tile's M5 pins on the M5 tracks" if not off else f"tiles {off} off the M5 tracks")


def check_banks(report, design, macros, tiles, plan):
    spine = plan["spine"]
    pitch = tiles[1][0] - tiles[0][0]
    bad_place, bad_face = [], []
    for column in range(COLUMNS):
        names = (bank_name(column), bank_name(column + COLUMNS))
        boxes = [placed_box(design, macros, name) for name in names]
        if None in boxes:
            report.check("banks", False, f"{names[0]} or {names[1]} is missing or unplaced")
            return
        tile = tiles[column]
        reach = (tile[0] - pitch / 2, spine[1], tile[2] + pitch / 2, spine[3])
        upright = all(design["components"][name]["orient"] in ("N", "FN") for name in names)
        if not upright or not all(inside(box[:2], reach) and inside(box[2:], reach) for box in boxes):
            bad_place.append(column)
        if not facing(design, macros, *names):
            bad_face.append(column)
    report.check("banks under tiles", not bad_place,
                 "banks t and t+8 upright in the spine within half a column of tile column t" if not bad_place
                 else f"columns {bad_place} have a bank beyond half a column of its tile, or turned")
    report.check("bank pin edges", not bad_face,
                 "the two banks of each column face the logic between them" if not bad_face
                 else f"columns {bad_face} have a bank whose pins face away from the logic")


def facing(design, macros, first, second):
    """Whether two SRAMs stand side by side with their pin edges facing."""
    west, east = sorted((first, second), key=lambda name: placed_box(design, macros, name)[0])
    west_pins, west_back = pin_edge_x(design, macros, west)
    east_pins, east_back = pin_edge_x(design, macros, east)
    return west_back < west_pins <= east_pins < east_back


def check_weight_srams(report, design, macros, plan):
    names = [weight_sram_name(sram) for sram in range(4)]
    boxes = [placed_box(design, macros, name) for name in names]
    if None in boxes:
        report.check("weight SRAMs", False, "a weight SRAM is missing or unplaced")
        return
    spine = plan["spine"]
    in_spine = all(inside(box[:2], spine) and inside(box[2:], spine) for box in boxes)
    in_order = all(boxes[sram][0] < boxes[sram + 1][0] for sram in range(3))
    report.check("weight SRAMs in spine", in_spine and in_order,
                 "in the spine in index order" if in_spine and in_order
                 else "not inside the spine in index order")
    pairs = all(facing(design, macros, names[first], names[first + 1]) for first in (0, 2))
    report.check("weight SRAM pin edges", pairs,
                 "pairs 0-1 and 2-3 face the loader logic between them" if pairs
                 else "a weight SRAM's pins face away from its partner")


def check_macros(report, design, macros):
    x0, y0, x1, y1 = design["die"]
    boxes, wrong = {}, []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        box = placed_box(design, macros, name)
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        if not (x0 - TOLERANCE <= box[0] and box[2] <= x1 + TOLERANCE
                and y0 - TOLERANCE <= box[1] and box[3] <= y1 + TOLERANCE):
            wrong.append(f"{name} outside the die")
        boxes[name] = box
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap_area(boxes[first], boxes[second]) > TOLERANCE:
                wrong.append(f"{first} overlaps {second}")
    report.check("macros legal", not wrong and len(boxes) == TILES + 20,
                 f"{len(boxes)} macros placed inside the die, none overlapping" if not wrong
                 else "; ".join(wrong[:5]))


def trace_chain(design, chain):
    """Flops of one chain from its scan input port to its scan output port,
    through any repeaters on the way, or an error text."""
    driven_by = {}
    loads_of = {}
    for net, pins in design["connections"].items():
        for component, pin in pins:
            loads_of.setdefault(net, []).append((component, pin))
            driven_by[(component, pin)] = net
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    net = next((name for name, pins in design["connections"].items() if ("PIN", start) in pins), None)
    if net is None:
        return None, f"{start} drives no net"
    flops = []
    seen = set()
    while True:
        found, frontier = [], [net]
        ends_here = False
        while frontier:
            current = frontier.pop()
            if current in seen:
                return None, f"loop at net {current}"
            seen.add(current)
            for component, pin in loads_of.get(current, []):
                if component == "PIN":
                    ends_here |= pin == end
                    continue
                master = design["components"].get(component, {}).get("master", "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(component)
                elif REPEATER.match(master) and pin == "A":
                    frontier.append(driven_by.get((component, "Y")))
        frontier = [name for name in frontier if name]
        if ends_here and not found:
            return flops, None
        if len(found) != 1 or ends_here:
            return None, f"forks or stops after {len(flops)} flops"
        flops.append(found[0])
        net = driven_by.get((found[0], "QN"))
        if net is None:
            return None, f"{found[0]} drives nothing"


def check_chains(report, design):
    lengths, wrong, fabric_flops = [], [], set()
    for chain in range(TOP_CHAINS):
        flops, error = trace_chain(design, chain)
        if error:
            wrong.append(f"chain {chain}: {error}")
            continue
        lengths.append(len(flops))
        fabric = [flop.startswith(FABRIC_UNITS) for flop in flops]
        if chain == FABRIC_CHAIN:
            fabric_flops = set(flops)
            if not all(fabric):
                wrong.append(f"chain {chain} holds core clock flops")
        elif any(fabric):
            wrong.append(f"chain {chain} holds fabric clock flops")
        if flops and SYNCHRONIZER_STAGE.search(flops[-1]):
            wrong.append(f"chain {chain} ends on {flops[-1]}")
        if len(flops) > CHAIN_LIMIT:
            wrong.append(f"chain {chain} holds {len(flops)} flops")
    scan_flops = [name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])]
    fabric_total = sum(name.startswith(FABRIC_UNITS) for name in scan_flops)
    if fabric_total != len(fabric_flops):
        wrong.append(f"chain {FABRIC_CHAIN} holds {len(fabric_flops)} of {fabric_total} fabric clock flops")
    stitched = sum(lengths)
    if not wrong and stitched != len(scan_flops):
        wrong.append(f"{stitched} of {len(scan_flops)} scan flops on the chains")
    detail = (f"{len(lengths)} chains, {stitched} flops, {min(lengths)} to {max(lengths)} a chain, "
              f"at most {CHAIN_LIMIT}, chain {FABRIC_CHAIN} on the fabric clock") if lengths and not wrong \
        else "; ".join(wrong[:5])
    report.check("top scan chains", not wrong, detail)


def edge_of(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, design, tiles):
    scan_ports = [name for name in design["pins"] if SCAN_PORT.match(name)]
    chains = len([name for name in scan_ports if name.startswith("scan_in")])
    tile_chains = (chains - TOP_CHAINS) // TILES
    if tile_chains < 1 or TOP_CHAINS + TILES * tile_chains != chains:
        report.check("pin edges", False, f"{chains} scan chains do not split into {TOP_CHAINS} and {TILES} tiles")
        return

    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(design, pin["location"])
        counts[edge] += 1
        scan = SCAN_PORT.match(name)
        if WEST_PORTS.match(name) or (scan and int(scan.group(2)) < TOP_CHAINS):
            expected, span = "west", None
        elif EAST_PORTS.match(name):
            expected, span = "east", None
        elif scan:
            tile = (int(scan.group(2)) - TOP_CHAINS) // tile_chains
            column = tile % COLUMNS
            expected = "north" if tile < COLUMNS else "south"
            span = (tiles[column][0], tiles[column][2])
        else:
            wrong.append(f"{name} belongs to no edge")
            continue
        if edge != expected:
            wrong.append(f"{name} on the {edge} edge")
        elif span and not span[0] - TOLERANCE <= pin["location"][0] <= span[1] + TOLERANCE:
            wrong.append(f"{name} not beside its tile")
    detail = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    report.check("pin edges", not wrong, detail if not wrong else f"{detail}; {'; '.join(wrong[:5])}")


def check_layers(report, design, plan, settings):
    pin_layers = set().union(*(pin["layers"] for pin in design["pins"].values()))
    too_high = sorted(layer for layer in pin_layers if (layer_index(layer) or 0) > TOP_LAYER)
    report.check("signal pin layers", not too_high,
                 f"signal pins on {sorted(pin_layers)}" if not too_high else f"signal pins on {too_high}")

    ranges = {"plan": plan["signal_layers"][-1]}
    for key in ("signal_layers", "clock_layers", "side_pin_layer", "edge_pin_layer"):
        if key not in settings:
            raise InputError(f"the setup has no {key}")
        ranges[key] = settings[key][0]
    high = {key: layer_range(value) for key, value in ranges.items()}
    report.check("routing layer settings", max(high.values()) <= TOP_LAYER,
                 ", ".join(f"{key} {value}" for key, value in ranges.items()) + f", up to M{TOP_LAYER}")

    signal_high = sorted(layer for layer in design["net_layers"] if (layer_index(layer) or 0) > TOP_LAYER)
    report.check("signal wires", not signal_high,
                 "no signal wire above M7" if not signal_high else f"signal wires on {signal_high}")
    supply = SUPPLY_LAYERS <= design["special_layers"] and design["supply_pin_layers"] == {"M9"}
    report.check("supply layers", supply,
                 f"grid on {sorted(design['special_layers'])}, supply pins on {sorted(design['supply_pin_layers'])}")


def check_regions(report, design, macros, plan):
    regions = {name: plan[name] for name in ("west_end", "spine", "east_end")}
    row_height = None
    rows = sorted(design["rows"], key=lambda row: row[1])
    for first, second in zip(rows, rows[1:]):
        if second[1] > first[1]:
            row_height = second[1] - first[1]
            break
    if row_height is None:
        raise InputError("the DEF has too few rows")

    free = dict.fromkeys(regions, 0.0)
    used = dict.fromkeys(regions, 0.0)
    unit_cells = {name: [0, 0] for name in UNITS_AT_END}
    sequencer_x = []
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + row_height)
        for name, region in regions.items():
            free[name] += overlap_area(box, region)
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise InputError(f"no LEF size for {component['master']}")
        if master["class"].startswith("BLOCK") or master["class"] in PHYSICAL_CLASSES:
            continue
        if component["location"] is None:
            continue
        width, height = master["size"]
        box = (*component["location"], component["location"][0] + width, component["location"][1] + height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for region_name, region in regions.items():
            if inside(centre, region):
                used[region_name] += width * height
                break
        if name.startswith("u_sequencer."):
            sequencer_x.append(centre[0])
        for region_name, prefixes in UNITS_AT_END.items():
            if name.startswith(prefixes) and not name.startswith(SPINE_BUS_REGISTERS):
                unit_cells[region_name][0] += 1
                unit_cells[region_name][1] += inside(centre, regions[region_name])

    for name in regions:
        share = used[name] / free[name] if free[name] else 1.0
        report.check(f"utilization {name}", share <= REGION_UTILIZATION_MAX,
                     f"{100 * share:.1f}% of {free[name]:.0f} um2 of rows ({used[name]:.0f} um2 of cells), "
                     f"at most {100 * REGION_UTILIZATION_MAX:.0f}%")
    middle = (regions["spine"][0] + regions["spine"][2]) / 2
    if sequencer_x:
        offset = sum(sequencer_x) / len(sequencer_x) - middle
        report.check("sequencer at mid-length", abs(offset) <= SEQUENCER_OFFSET_MAX,
                     f"{len(sequencer_x)} named cells centred {offset:+.1f} um from the middle of the spine, "
                     f"within {SEQUENCER_OFFSET_MAX:.0f}")
    else:
        report.check("sequencer at mid-length", False, "no cell of u_sequencer is placed")
    for name, (total, held) in unit_cells.items():
        share = held / total if total else 0.0
        report.check(f"units in {name}", total > 0 and share >= UNIT_SHARE_MIN,
                     f"{held} of {total} named cells of {' '.join(UNITS_AT_END[name])} inside, "
                     f"at least {100 * UNIT_SHARE_MIN:.0f}%")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--plan", required=True, help="plan record of the floorplan stage")
    parser.add_argument("--setup", required=True, help="layout settings of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        plan = read_plan(args.plan)
        settings = read_tcl_settings(args.setup)
        for key in ("spine_height",):
            if key not in settings:
                raise InputError(f"{args.setup}: no {key}")

        report = Report()
        check_outline(report, design, plan)
        tiles = check_tiles(report, design, macros, settings)
        if tiles is not None:
            check_tile_tracks(report, design, macros)
            check_banks(report, design, macros, tiles, plan)
            check_pins(report, design, tiles)
        check_weight_srams(report, design, macros, plan)
        check_macros(report, design, macros)
        check_chains(report, design)
        check_layers(report, design, plan, settings)
        check_regions(report, design, macros, plan)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    print(f"{report.failed} failed" if report.failed else "all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
