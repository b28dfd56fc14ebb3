#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout, with the cells' and RAMs' own layouts, and closes
holes in the routing metal under the kit's least hole area (scripts/fill_holes.py)."""
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_holes import fill_holes, report  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the reader takes LEF paths from the DEF's folder unless they are absolute,
    # and drops the vias of a LEF it cannot find with a warning only
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.layer_map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("the DEF gives no single top cell")

    # the cells of the DEF hold only LEF geometry, so each is overwritten by the
    # cell of the same name in the kit's layouts
    used = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
    missing = sorted(name for name in used if layout.cell(name) is None)
    if missing:
        sys.exit("no layout for " + ", ".join(missing))

    # cells of the kit's layouts that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # holes in the routing metal under the kit's least hole area
    report(fill_holes(layout, top))

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
