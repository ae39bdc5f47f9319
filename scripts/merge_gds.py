"""Stream a routed DEF to GDS with KLayout and put the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so the LEFs are given in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions would land on a layer of their own, which the kit lacks.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Every cell but the vias loses its LEF view, and the GDS files fill it again.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty, missing = [], []
    for cell in merged.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            (empty if allowed and allowed.fullmatch(cell.name) else missing).append(cell.name)
    if empty:
        print(f"merge: left without a layout: {', '.join(sorted(empty))}")
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")

    merged.write(args.out)
    print(f"merge: {args.out}, {merged.cells()} cells, top {args.top} {merged.top_cell().dbbox()}")


if __name__ == "__main__":
    main()
