#!/usr/bin/env python3
# ============================================================================
# gds_compare_cases.py
# Bad layouts for the GDS comparison
# ============================================================================

import sys

import klayout.db as db

METAL1 = (8, 0)
METAL4 = (50, 0)
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


def main():
    partition_gds, top_gds, partition, folder = sys.argv[1:]

    # Metal1 box in the partition's corner, where no Metal1 lies
    layout, top = read(partition_gds)
    top.shapes(layout.layer(*METAL1)).insert(db.Box(100, 100, 2100, 2100))
    layout.write("%s/metal1.gds" % folder)

    # A Metal4 shape drawn twice: one more shape at an XOR area of 0
    layout, top = read(partition_gds)
    shapes = top.begin_shapes_rec(layout.layer(*METAL4))
    if shapes.at_end():
        sys.exit("%s has no Metal4 shape" % partition_gds)
    top.shapes(layout.layer(*METAL4)).insert(shapes.shape().polygon.transformed(shapes.trans()))
    layout.write("%s/metal4_twice.gds" % folder)

    # The top with a partition placement moved by 1 um, a TopMetal1 box of
    # its own and a Metal5 box inside the partition's cell
    layout, top = read(top_gds)
    cell = layout.cell(partition)
    if cell is None:
        sys.exit("%s has no cell %s" % (top_gds, partition))
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            instance.transform(db.Trans(db.Vector(1000, 0)))
            break
    top.shapes(layout.layer(*TOP_METAL1)).insert(db.Box(100, 100, 2100, 2100))
    cell.shapes(layout.layer(*METAL5)).insert(db.Box(100, 100, 2100, 2100))
    layout.write("%s/top.gds" % folder)
    print("bad layouts written to %s" % folder)


if __name__ == "__main__":
    main()
