"""Finds the cells' V0 cuts that the router's M1 has closed in on all sides.

A V0 cut of a standard cell must keep M1 flush with it on at least one
side (the kit's design rules: V0 and M1). The cells are drawn that way,
but a router M1 wire or a via's M1 enclosure laid against a pin can
cover the last flush side. This script reads a level's GDS, takes as
wiring every M1 shape of the level that is not inside a standard cell, and
lists each V0 of the level's own cells that the wiring touches and that
merged M1 covers beyond all four of its sides. The repair stage reroutes
the nets there. A block placed in the level is read only as far as its
own cells, which its own run lists.

Usage: v0_spots.py LAYOUT.gds SPOTS.txt
SPOTS.txt gets one line a cut: x y in um (the cut's centre), and a last
line with the count.
"""
import sys

import klayout.db as db

V0_LAYER = (18, 0)
M1_LAYER = (19, 0)
CELL_TAG = "_ASAP7_75t_"


def side_strips(box):
    """The four strips one database unit wide just outside a cut."""
    return [
        db.Box(box.left - 1, box.bottom, box.left, box.top),
        db.Box(box.right, box.bottom, box.right + 1, box.top),
        db.Box(box.left, box.bottom - 1, box.right, box.bottom),
        db.Box(box.left, box.top, box.right, box.top + 1),
    ]


def level_shapes(top, layer, keep):
    """A layer's shapes in the top cell and its direct children that keep() accepts."""
    region = db.Region()
    shapes = top.begin_shapes_rec(layer)
    shapes.max_depth = 1
    while not shapes.at_end():
        if keep(shapes.cell()):
            region.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    return region


def main():
    gds_file, spots_file = sys.argv[1:3]
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    v0_index = layout.find_layer(*V0_LAYER)
    m1_index = layout.find_layer(*M1_LAYER)
    if v0_index is None or m1_index is None:
        sys.exit(f"v0_spots: {gds_file} has no V0 or no M1 layer")

    # WIRING
    # M1 drawn by the router: the top cell's own shapes and its vias. The
    # search goes one level down, to the level's own cells and vias, and
    # not into a block's cells.
    wiring = level_shapes(top, m1_index, lambda cell: CELL_TAG not in cell.name)

    cuts = level_shapes(top, v0_index, lambda cell: True)
    cuts.merged_semantics = False
    touched = cuts.interacting(wiring.sized(1))
    metal = level_shapes(top, m1_index, lambda cell: True)
    metal.merge()
    print(f"v0_spots: {cuts.count()} cuts, {touched.count()} touched by wiring",
          file=sys.stderr)

    # CLOSED CUTS
    # A side is closed when merged M1 covers its whole outside strip.
    boxes = [polygon.bbox() for polygon in touched.each()]
    closed_sides = []
    for side in range(4):
        strips = db.Region()
        strips.merged_semantics = False
        for box in boxes:
            strips.insert(side_strips(box)[side])
        closed_sides.append({polygon.bbox() for polygon in strips.inside(metal).each()})
    closed = [box for box in boxes
              if all(strip in closed_sides[side] for side, strip in enumerate(side_strips(box)))]

    unit = layout.dbu
    with open(spots_file, "w") as out:
        for box in sorted(closed, key=lambda b: (b.left, b.bottom)):
            out.write(f"{box.center().x * unit:.4f} {box.center().y * unit:.4f}\n")
        out.write(f"# {len(closed)} closed cuts\n")
    print(f"v0_spots: {len(closed)} closed cuts", file=sys.stderr)


if __name__ == "__main__":
    main()
