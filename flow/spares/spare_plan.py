#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare groups placed into free sites of a routed level
# ============================================================================
"""Write the placement of the spare groups of one level.

Reads the routed DEF and the LEFs, and writes a plan of the fill cells to
take out and of the spare, tie and fill cells to add, one line each.
"""

import argparse
import collections
import re
import sys

import numpy

# Mix of one group, in placement order (widest first within the row search)
GROUP_MIX = [
    ("xor2", "XOR2x2_ASAP7_75t_L"),
    ("ao22", "AO22x1_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"),
    ("oai21", "OAI21x1_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("buf", "BUFx2_ASAP7_75t_L"),
    ("inv", "INVx2_ASAP7_75t_L"),
]
FLOP = ("flop", "SDFHx1_ASAP7_75t_L")
TIE = "TIELOx1_ASAP7_75t_L"

FILL_MASTER = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
OTHER_MASTER = re.compile(r"^(TAPCELL|fakeram|tce_tile)")
DECAP_SITES = [("DECAPx10", 22), ("DECAPx6", 14), ("DECAPx4", 10), ("DECAPx2", 6), ("DECAPx1", 4)]
FILLER_SITES = [("FILLER", 2), ("FILLERxp5", 1)]


def fail(text):
    print(f"spare_plan: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and macro.startswith("fakeram"):
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                pins.setdefault(macro, []).append((x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    units = None
    die = None
    rows = []
    comps = {}
    clock_nets = {}
    wires = []
    section = None
    net = None
    net_text = []
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(VIA\w+))")
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = values[:4]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            continue
        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = component.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                comps[name] = (master, int(x), int(y), orient)
            elif line.strip().startswith("-"):
                fail(f"unparsed component line: {line.strip()}")
            continue
        if section == "nets":
            if line.startswith("END NETS"):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                net_text = [stripped]
            elif net is not None:
                net_text.append(stripped)
            for layer, x1, y1, x2, y2, via in segment.findall(line):
                if via:
                    wires.append((via, int(x1), int(y1), int(x1), int(y1)))
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
            if net is not None and stripped.endswith(";"):
                text = " ".join(net_text)
                if "+ USE CLOCK" in text:
                    clock_nets[net] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                net = None
    if units is None or die is None or not rows:
        fail(f"{path}: units, die or rows missing")
    return units, die, rows, comps, clock_nets, wires


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="group pitch in um")
    parser.add_argument("--control", default="", help="regular expression of control register names")
    parser.add_argument("--control-weight", type=float, default=4.0)
    parser.add_argument("--clock-keepout", type=float, default=1.0, help="um kept free around clock cells")
    parser.add_argument("--sram-keepout", type=float, default=10.0, help="um kept free before an SRAM's pin edge")
    parser.add_argument("--dense", type=float, default=0.5, help="M2 to M4 usage above which a bin is dense")
    parser.add_argument("--dense-bin", type=float, default=5.0)
    parser.add_argument("--flop-reach", type=float, default=8.0, help="um from the group within which a flop seeks a leaf")
    parser.add_argument("--bound", type=float, required=True, help="reach bound in um")
    parser.add_argument("--crossings", type=int, default=0, help="most released M2 wires and vias over a spare")
    parser.add_argument("--avoid", help="boxes in database units that no spare may overlap")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, sram_pins = read_lef_sizes(args.lef)
    units, die, rows, comps, clock_nets, wires = read_def(args.def_path)
    um = float(units)

    for _, master in GROUP_MIX + [FLOP]:
        if master not in sizes:
            fail(f"{master} missing from the LEFs")

    row_height = int(round(sizes[TIE][1] * um))
    site = 54
    rows_by_y = {y: (x, orient, count) for x, y, orient, count, _ in rows}
    if any(step != site for *_, step in rows):
        fail("rows with another site step")

    # Cells by kind
    logic = []
    fills = {}
    blocked = []
    control = re.compile(args.control) if args.control else None
    weights = []
    for name, (master, x, y, orient) in comps.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width = int(round(sizes[master][0] * um))
        height = int(round(sizes[master][1] * um))
        if FILL_MASTER.match(master):
            fills[name] = (master, x, y, width)
            continue
        if name.startswith("spare_"):
            fail(f"{name}: the start already holds spare cells")
        blocked.append((x, y, width, height))
        if OTHER_MASTER.match(master):
            continue
        logic.append((name, x + width / 2, y + height / 2))
        plain = name.replace("\\", "")
        weights.append(args.control_weight if control and control.search(plain) else 1.0)
    if not logic:
        fail("no logic cells")

    # Clock tree cells and leaf drivers
    clock_cells = set()
    leaves = []
    for net, pins in clock_nets.items():
        for inst, pin in pins:
            if inst == "PIN" or inst not in comps:
                continue
            master = comps[inst][0]
            if re.match(r"^(BUF|INV|CKINV|ICG|HB)", master):
                clock_cells.add(inst)
        sinks = [inst for inst, pin in pins if inst in comps and pin == "CLK" and comps[inst][0].startswith("SDF")]
        drivers = [inst for inst, pin in pins if inst in comps and pin in ("Y", "GCLK")]
        if sinks and drivers:
            master, x, y, _ = comps[drivers[0]]
            leaves.append((x + sizes[master][0] * um / 2, y + sizes[master][1] * um / 2))

    # Keep-out boxes, in database units
    keepouts = []
    margin = args.clock_keepout * um
    for inst in clock_cells:
        master, x, y, _ = comps[inst]
        width = sizes[master][0] * um
        keepouts.append((x - margin, y - row_height, x + width + margin, y + 2 * row_height))
    for name, (master, x, y, orient) in comps.items():
        if not master.startswith("fakeram"):
            continue
        width, height = (v * um for v in sizes[master])
        pins_x = [(r[0] + r[2]) / 2 for r in sram_pins.get(master, [])]
        if not pins_x:
            fail(f"{master}: no pin shapes in its LEF")
        west = sum(pins_x) / len(pins_x) < sizes[master][0] / 2
        if orient in ("FN", "S"):
            west = not west
        band = args.sram_keepout * um
        if west:
            keepouts.append((x - band, y, x, y + height))
        else:
            keepouts.append((x + width, y, x + width + band, y + height))

    # Routing density on M2 to M4 in bins, against the tracks of the bin
    bin_size = args.dense_bin * um
    usage = collections.Counter()
    for layer, x1, y1, x2, y2 in wires:
        if layer not in ("M2", "M3", "M4"):
            continue
        length = abs(x2 - x1) + abs(y2 - y1)
        steps = max(1, int(length // bin_size) + 1)
        for step in range(steps):
            fx = x1 + (x2 - x1) * (step + 0.5) / steps
            fy = y1 + (y2 - y1) * (step + 0.5) / steps
            usage[(layer, int(fx // bin_size), int(fy // bin_size))] += length / steps
    capacity = (bin_size / 36.0) * bin_size
    dense = set()
    for (layer, bx, by), length in usage.items():
        if length / capacity > args.dense:
            dense.add((bx, by))

    # Released M2 wires and low vias over a spot shut its pins in
    access_bin = 1000
    access = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in wires:
        if layer in ("M1", "M2", "VIA12", "VIA23"):
            for bx in range(min(x1, x2) // access_bin, max(x1, x2) // access_bin + 1):
                access[(bx, y1 // access_bin)].append((min(x1, x2), y1, max(x1, x2)))
    avoid = []
    if args.avoid:
        for line in open(args.avoid):
            if line.strip():
                avoid.append(tuple(int(v) for v in line.split()))

    def crossings(x1, y, x2):
        x1 -= 80
        x2 += 80
        seen = set()
        for bx in range(int(x1) // access_bin, int(x2) // access_bin + 1):
            for by in range(int(y) // access_bin, int(y + row_height) // access_bin + 1):
                for wx1, wy, wx2 in access.get((bx, by), []):
                    if wx1 <= x2 and wx2 >= x1 and y <= wy <= y + row_height:
                        seen.add((wx1, wy, wx2))
        return len(seen)

    def blocked_at(x1, y, x2):
        for ax1, ay1, ax2, ay2 in avoid:
            if x1 < ax2 and x2 > ax1 and y < ay2 and y + row_height > ay1:
                return True
        if crossings(x1, y, x2) > args.crossings:
            return True
        for kx1, ky1, kx2, ky2 in keepouts:
            if x1 < kx2 and x2 > kx1 and y < ky2 and y + row_height > ky1:
                return True
        for bx in range(int(x1 // bin_size), int(x2 // bin_size) + 1):
            if (bx, int(y // bin_size)) in dense:
                return True
        return False

    # Runs of fill per row: sorted lists of (x, width, name)
    fill_rows = collections.defaultdict(list)
    for name, (master, x, y, width) in fills.items():
        fill_rows[y].append((x, width, name))
    for y in fill_rows:
        fill_rows[y].sort()

    def free_runs(y):
        runs = []
        start = None
        members = []
        end = None
        for x, width, name in fill_rows.get(y, []):
            if start is not None and x == end:
                members.append((x, width, name))
                end = x + width
            else:
                if start is not None:
                    runs.append((start, end, members))
                start, end, members = x, x + width, [(x, width, name)]
        if start is not None:
            runs.append((start, end, members))
        return runs

    removed = []
    added = []

    def take(y, x, width):
        # Fill cells under [x, x + width) go; what they covered outside is refilled
        keep = []
        for fx, fwidth, name in fill_rows[y]:
            if fx < x + width and fx + fwidth > x:
                removed.append(name)
                master = fills[name][0]
                flavor = master.rsplit("_", 1)[1]
                decap = master.startswith("DECAP")
                for start, stop in ((fx, x), (x + width, fx + fwidth)):
                    if stop > start:
                        for piece_x, piece_width, piece_master in refill(start, stop, decap, flavor):
                            keep.append((piece_x, piece_width, None))
                            added.append(("fill", piece_master, piece_x, y))
            else:
                keep.append((fx, fwidth, name))
        fill_rows[y] = sorted(k for k in keep if k[2] is not None)

    def refill(start, stop, decap, flavor):
        pieces = []
        x = start
        choices = (DECAP_SITES if decap else []) + FILLER_SITES
        while x < stop:
            left = (stop - x) // site
            for base, count in choices:
                if count <= left:
                    pieces.append((x, count * site, f"{base}_ASAP7_75t_{flavor}"))
                    x += count * site
                    break
        return pieces

    tie_width = int(round(sizes[TIE][0] * um))

    def place(master, tx, ty, limit):
        # A spare and its own tie cell, which abuts it on the left
        width = int(round(sizes[master][0] * um)) + tie_width
        best = None
        for y in sorted(fill_rows, key=lambda row: abs(row + row_height / 2 - ty)):
            dy = abs(y + row_height / 2 - ty)
            if dy > limit or (best and dy >= best[0]):
                if dy > limit:
                    break
                continue
            for start, end, _ in free_runs(y):
                if end - start < width:
                    continue
                x = int(round((tx - width / 2 - start) / site)) * site + start
                x = min(max(x, start), end - width)
                dist = abs(x + width / 2 - tx) + dy
                if dist > limit or (best and dist >= best[0]):
                    continue
                if blocked_at(x, y, x + width):
                    # Search the run for the nearest open spot
                    spot = None
                    for offset in range(0, end - start - width + 1, site):
                        for candidate in (x - offset, x + offset):
                            if start <= candidate <= end - width and not blocked_at(candidate, y, candidate + width):
                                spot = candidate
                                break
                        if spot is not None:
                            break
                    if spot is None:
                        continue
                    x = spot
                    dist = abs(x + width / 2 - tx) + dy
                    if dist > limit or (best and dist >= best[0]):
                        continue
                best = (dist, x, y)
        if best is None:
            return None
        _, x, y = best
        take(y, x, width)
        return x, y

    # Group targets: the weighted centre of the logic in each pitch bin
    pitch = args.pitch * um
    bins = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for (name, x, y), weight in zip(logic, weights):
        entry = bins[(int(x // pitch), int(y // pitch))]
        entry[0] += weight * x
        entry[1] += weight * y
        entry[2] += weight
    targets = [(sx / w, sy / w) for (_, (sx, sy, w)) in sorted(bins.items())]

    groups = []
    limit = 12 * um

    def build_group(tx, ty):
        index = len(groups)
        prefix = f"spare_g{index:03d}"
        cells = []

        def add(kind, master, x, y):
            spot = place(master, x, y, limit) or place(master, x, y, 2 * limit)
            if spot is None:
                fail(f"{prefix}: no free sites for {kind} within {2 * limit / um:.0f} um of ({x / um:.1f}, {y / um:.1f})")
            cells.append((f"{prefix}_{kind}_tie", TIE, "tie", spot))
            cells.append((f"{prefix}_{kind}", master, kind, (spot[0] + tie_width, spot[1])))
            return spot

        for kind, master in GROUP_MIX:
            add(kind, master, tx, ty)
        # The flop goes toward the nearest clock leaf
        fx, fy = tx, ty
        if leaves:
            lx, ly = min(leaves, key=lambda leaf: abs(leaf[0] - tx) + abs(leaf[1] - ty))
            if abs(lx - tx) + abs(ly - ty) <= args.flop_reach * um:
                fx, fy = lx, ly
        add(*FLOP, fx, fy)
        groups.append((prefix, tx, ty, cells))

    for tx, ty in targets:
        build_group(tx, ty)

    # Cells out of reach get a group of their own, farthest first
    logic_x = numpy.array([x for _, x, _ in logic])
    logic_y = numpy.array([y for _, _, y in logic])

    def reach():
        spots = collections.defaultdict(list)
        for _, _, _, cells in groups:
            for name, master, kind, (x, y) in cells:
                if kind != "tie":
                    spots[kind].append((x + sizes[master][0] * um / 2, y + row_height / 2))
        distance = numpy.zeros(len(logic))
        for kind, points in spots.items():
            points = numpy.array(points)
            nearest = numpy.full(len(logic), numpy.inf)
            for start in range(0, len(points), 64):
                chunk = points[start:start + 64]
                span = numpy.abs(logic_x[:, None] - chunk[None, :, 0]) + numpy.abs(logic_y[:, None] - chunk[None, :, 1])
                nearest = numpy.minimum(nearest, span.min(axis=1))
            distance = numpy.maximum(distance, nearest)
        index = int(distance.argmax())
        worst = (float(distance[index]), logic[index][0])
        far = [(float(distance[i]), logic_x[i], logic_y[i]) for i in numpy.nonzero(distance > args.bound * um)[0]]
        return worst, far

    added_groups = 0
    while True:
        worst, far = reach()
        if not far:
            break
        if added_groups >= 50:
            fail(f"{len(far)} cells still beyond {args.bound} um after 50 added groups")
        _, x, y = max(far)
        build_group(x, y)
        added_groups += 1

    # Plan
    fill_index = 0
    with open(args.out, "w") as out:
        out.write("op\tinstance\tcell\tx\ty\torient\n")
        for name in sorted(removed):
            out.write(f"remove\t{name}\t{fills[name][0]}\t\t\t\n")
        for prefix, tx, ty, cells in groups:
            for name, master, kind, (x, y) in cells:
                out.write(f"add\t{name}\t{master}\t{x}\t{y}\t{rows_by_y[y][1]}\n")
        for _, master, x, y in added:
            out.write(f"add\tspare_fill_{fill_index}\t{master}\t{x}\t{y}\t{rows_by_y[y][1]}\n")
            fill_index += 1

    spares = sum(1 for g in groups for c in g[3] if c[2] != "tie")
    ties = sum(1 for g in groups for c in g[3] if c[2] == "tie")
    removed_decap = sum(1 for name in removed if fills[name][0].startswith("DECAP"))
    with open(args.report, "w") as report:
        lines = [
            f"logic cells          {len(logic)}",
            f"groups               {len(groups)} ({len(targets)} on the pitch of {args.pitch} um, {added_groups} added for reach)",
            f"spares               {spares} ({100.0 * spares / len(logic):.2f}% of the logic cells)",
            f"tie cells            {ties}",
            f"fill removed         {len(removed)} ({removed_decap} decap)",
            f"fill added           {len(added)} ({sum(1 for a in added if a[1].startswith('DECAP'))} decap)",
            f"clock cells kept out {len(clock_cells)}, leaves {len(leaves)}",
            f"dense bins           {len(dense)} of {args.dense_bin} um",
            f"worst reach          {worst[0] / um:.2f} um at {worst[1]} (bound {args.bound} um)",
        ]
        for line in lines:
            print(line)
            report.write(line + "\n")


if __name__ == "__main__":
    main()
