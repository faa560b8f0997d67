#!/usr/bin/env python3
"""Copy a GDS with one change, as a test input for the mask comparison."""

import argparse
import sys

import klayout.db as db

SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--change", choices=("move", "edit", "metal"), default="move",
                        help="move the first standard cell, edit one Activ shape of a cell, or add metal")
    parser.add_argument("--dx", type=float, default=2.0, help="shift in um")
    parser.add_argument("--dy", type=float, default=0.0, help="shift in um")
    parser.add_argument("--cell", default="sg13g2_inv_1", help="cell whose own layout the edit changes")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    shift = db.DCplxTrans(args.dx, args.dy)

    # first logic cell of the top
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(SKIPPED):
            break
    else:
        print("spoil_gds: FAIL, no standard cell in %s" % top.name)
        return 1
    origin = instance.dcplx_trans.disp

    if args.change == "move":
        instance.transform(shift)
        print("spoil_gds: %s at (%.3f, %.3f) um moved by (%g, %g) um" % (name, origin.x, origin.y, args.dx, args.dy))

    # change a cell's own layout, which every instance of it then shares
    elif args.change == "edit":
        cell = layout.cell(args.cell)
        active = layout.find_layer(db.LayerInfo(1, 0))
        if cell is None or active is None or cell.shapes(active).is_empty():
            print("spoil_gds: FAIL, no Activ shape in cell %s" % args.cell)
            return 1
        next(iter(cell.shapes(active).each())).transform(shift)
        print("spoil_gds: one Activ shape of %s moved by (%g, %g) um" % (args.cell, args.dx, args.dy))

    # metal-only change over the cell
    else:
        wire = db.DBox(origin.x, origin.y + 1.0, origin.x + 10.0, origin.y + 1.2)
        top.shapes(layout.layer(10, 0)).insert(wire)
        top.shapes(layout.layer(19, 0)).insert(db.DBox(origin.x + 0.5, origin.y + 1.0, origin.x + 0.7, origin.y + 1.2))
        print("spoil_gds: Metal2 wire and Via1 added at (%.3f, %.3f) um" % (origin.x, origin.y + 1.0))

    layout.write(args.target)
    print("spoil_gds: written to %s" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
