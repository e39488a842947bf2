# ============================================================================
# merge_gds.py : stream a routed DEF with the kit's cell layouts
# ============================================================================
"""Stream a routed DEF to GDS and fill in each cell from the kit's GDS.

Runs in a Python that has the klayout module. The cells stay instances of
their own layouts. The block's pin shapes are copied from the pin datatype
to the drawn one, so that wires of the level above meet metal at the pins.
"""

import argparse
import os
import sys

import klayout.db as db

DRAWN, PIN = 0, 251


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="layouts of hardened blocks, whose own copies of the kit's cells replace the kit's")
    parser.add_argument("--black-boxes", nargs="*", default=[],
                        help="cells that have no layout and stay empty, such as memories with a LEF view only")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's own LEF paths are relative, so they are replaced. The
    # reader takes relative paths from the DEF's folder, so all are made
    # absolute, or a block's LEF is missed and its cell placed as a dummy.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR {args.def_file}: no cell {args.top}", file=sys.stderr)
        return 1

    # Cell layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for gds in args.gds:
        layout.read(gds, cell_options)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.blocks:
        layout.read(gds, block_options)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in args.black_boxes)
    if empty:
        print(f"ERROR no layout for {len(empty)} cells, such as {', '.join(empty[:5])}", file=sys.stderr)
        return 1

    # Pin shapes as metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        top.shapes(layout.layer(info.layer, DRAWN)).insert(shapes)
        copied += shapes.size()

    # No time stamps, so that a rebuild from the same inputs gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"{args.out}: {len(used)} cells from {len(args.gds) + len(args.blocks)} files, "
          f"{copied} pin shapes copied to metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
