#!/usr/bin/env python3
"""Closes holes in the routing metal that are smaller than the kit's least
hole area, with metal drawn in the top cell.

The detailed router can leave a net's wires, via pads and patches around a
gap of a few tenths of a micron on a side (net5495 of route-32, 0.096 um2 on
met3 against 0.2 um2). A hole lies inside one connected shape, so the metal
that fills it joins nothing that was not joined already. Only the routing of
the top cell and its via cells are merged; the standard cells and the RAMs
keep their own layouts.

Run on a GDS (--gds IN --out OUT), or with --self-test on a small layout made
here, where a ring with a small hole must be filled and a ring with a large one
left open (exit 1 otherwise)."""
import argparse
import sys

import klayout.db as db

# drawing layer, datatype and least hole area in um2, from the kit's rules
# m1.7, m2.7, m3.7 and m4.7
HOLE_RULES = (("met1", 68, 20, 0.14), ("met2", 69, 20, 0.14), ("met3", 70, 20, 0.2), ("met4", 71, 20, 0.2))

# cells that keep their own layouts: standard cells and the RAMs
OWN_LAYOUTS = "sky130_*"


def fill_holes(layout, top):
    """Fills the small holes of each routing layer in top; returns {layer name: [(x, y, area um2), ...]}."""
    filled = {}
    for name, number, datatype, least_area in HOLE_RULES:
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, layer)
        shapes.unselect_cells(OWN_LAYOUTS)
        region = db.Region(shapes)
        region.merged_semantics = True
        small = region.holes().with_area(0, int(least_area / layout.dbu ** 2), False)
        found = []
        for polygon in small.each():
            top.shapes(layer).insert(polygon)
            box = polygon.bbox()
            found.append((box.center().x * layout.dbu, box.center().y * layout.dbu, polygon.area() * layout.dbu ** 2))
        filled[name] = found
    return filled


def report(filled):
    for name, found in filled.items():
        where = "; ".join(f"({x:.3f}, {y:.3f}) {area:.3f} um2" for x, y, area in found[:10])
        print(f"small holes on {name}: {len(found)} filled" + (f": {where}" if found else ""))


def self_test():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    met3 = layout.layer(70, 20)

    def ring(x, y, inner):
        # a 0.3 um wide ring around a square gap of inner um on a side
        outer = db.DBox(x, y, x + inner + 0.6, y + inner + 0.6)
        gap = db.DBox(x + 0.3, y + 0.3, x + 0.3 + inner, y + 0.3 + inner)
        for box in (db.DBox(outer.left, outer.bottom, outer.right, gap.bottom),
                    db.DBox(outer.left, gap.top, outer.right, outer.top),
                    db.DBox(outer.left, gap.bottom, gap.left, gap.top),
                    db.DBox(gap.right, gap.bottom, outer.right, gap.top)):
            top.shapes(met3).insert(box)

    ring(0, 0, 0.3)   # 0.09 um2, under the least area
    ring(10, 0, 0.6)  # 0.36 um2, over it
    filled = fill_holes(layout, top)
    report(filled)
    region = db.Region(top.begin_shapes_rec(met3))
    holes = [round(polygon.area() * layout.dbu ** 2, 3) for polygon in region.merged().holes().each()]
    if [len(found) for found in filled.values()] != [1] or holes != [0.36]:
        print(f"fill_holes self-test: FAIL, filled {filled}, holes left {holes}")
        return 1
    print("fill_holes self-test: the 0.09 um2 hole is filled and the 0.36 um2 hole is left")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds or not args.out:
        parser.error("give --gds and --out, or --self-test")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    report(fill_holes(layout, top))
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
