# ============================================================================
# layout_picture.py : PNG of a GDS with chosen layers
# ============================================================================
"""Draw a GDS with the kit's layer properties, showing only the layers given
as NAME=RRGGBB, each filled solid. Run with klayout -zz -r, with the
settings in the environment: GDS, LYP, SHOW, OUT, WIDTH, HEIGHT, and
optionally WINDOW as x1,y1,x2,y2 in microns to draw that area alone.
MARKS names a spare map whose cells are drawn as squares of MARK_UM
microns in MARK_COLOR, with the layout's text labels left out. WIRES_DEF
and WIRES_NETS name a routed DEF and a list of nets whose wires are drawn
over the layout in WIRE_COLOR.
"""

import os
import re
import sys

import pya

SETTINGS = ("GDS", "LYP", "SHOW", "OUT", "WIDTH", "HEIGHT")

missing = [name for name in SETTINGS if not os.environ.get(name)]
if missing:
    print(f"ERROR missing settings: {' '.join(missing)}")
    sys.exit(2)
for name in ("GDS", "LYP"):
    if not os.path.isfile(os.environ[name]):
        print(f"ERROR {os.environ[name]} is missing")
        sys.exit(2)


def read_window(text):
    try:
        x1, y1, x2, y2 = (float(value) for value in text.split(","))
    except ValueError:
        return None
    if x2 <= x1 or y2 <= y1:
        return None
    return pya.DBox(x1, y1, x2, y2)


window = None
if os.environ.get("WINDOW"):
    window = read_window(os.environ["WINDOW"])
    if window is None:
        print(f"ERROR WINDOW {os.environ['WINDOW']} is not x1,y1,x2,y2 with x1 < x2 and y1 < y2")
        sys.exit(2)

colors = {}
for item in os.environ["SHOW"].split(","):
    name, _, color = item.partition("=")
    colors[name.strip()] = int(color, 16)

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(os.environ["LYP"])
view.max_hier()

shown = set()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    match = [name for name in colors if node.name.endswith(name)]
    node.visible = bool(match)
    if match:
        node.fill_color = colors[match[0]]
        node.frame_color = colors[match[0]]
        node.dither_pattern = 0
        shown.add(match[0])
    layer.next()

absent = sorted(set(colors) - shown)
if absent:
    print(f"ERROR no layer named {', '.join(absent)} in {os.environ['LYP']}")
    sys.exit(1)

if os.environ.get("MARKS"):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(1000, 0)
    half = float(os.environ.get("MARK_UM", "1")) / 2
    count = 0
    with open(os.environ["MARKS"]) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[4:6] != ["x_um", "y_um"]:
            print(f"ERROR {os.environ['MARKS']}: unexpected header")
            sys.exit(1)
        for line in text:
            fields = line.rstrip("\n").split("\t")
            x, y = float(fields[4]), float(fields[5])
            top.shapes(marks).insert(pya.DBox(x - half, y - half, x + half, y + half))
            count += 1
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.name = "spares"
    node.fill_color = int(os.environ.get("MARK_COLOR", "ffffff"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    print(f"marked {count} spare cells")



def def_wires(path, names):
    """Segments of the named nets' routes in a DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    found = set()
    for block in body.split(";"):
        head = block.split()
        if len(head) < 2 or head[0] != "-" or head[1].replace("\\", "") not in names:
            continue
        found.add(head[1].replace("\\", ""))
        for route in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units,
                               last[1] if y == "*" else float(y) / units))
            segments.extend(zip(points, points[1:]))
    return segments, found


if os.environ.get("WIRES_DEF"):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    wires = layout.layer(1001, 0)
    names = {line.strip() for line in open(os.environ["WIRES_NETS"]) if line.strip()}
    segments, found = def_wires(os.environ["WIRES_DEF"], names)
    if found != names:
        print(f"ERROR nets without wires in {os.environ['WIRES_DEF']}: {' '.join(sorted(names - found))}")
        sys.exit(1)
    half = 0.6
    for (x1, y1), (x2, y2) in segments:
        top.shapes(wires).insert(pya.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                          max(y1, y2) + half))
    node = pya.LayerPropertiesNode()
    node.source = "1001/0@1"
    node.name = "touched nets"
    node.fill_color = int(os.environ.get("WIRE_COLOR", "ffffff"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"drew {len(segments)} wire segments of {len(found)} nets")

view.set_config("background-color", "#000000")
if window is None:
    view.zoom_fit()
else:
    view.zoom_box(window)
view.save_image(os.environ["OUT"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
print(f"wrote {os.environ['OUT']}")
