#!/usr/bin/env python3
"""Write the signal pins of a LEF abstract, by edge and in order along it, as a Tcl list for flow/pins.tcl."""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = height = None
    centres = {}
    pin = None
    with open(source) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS") and pin not in centres:
                centres[pin] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
    if width is None or not centres:
        print("pin_order: FAIL, no outline or no pins in %s" % source)
        return 1

    # edge of each pin and its place along the edge
    rows = []
    for name, (x, y) in centres.items():
        if x < 1.0:
            rows.append(("west", y, name))
        elif x > width - 1.0:
            rows.append(("east", y, name))
        elif y < 1.0:
            rows.append(("south", x, name))
        else:
            rows.append(("north", x, name))
    rows.sort()
    with open(target, "w") as out:
        out.write("# Signal pins of release 1.1 by edge, in order along each edge, written by\n")
        out.write("# scripts/pin_order.py from its LEF abstract; do not edit\n")
        out.write("set release_pins {\n")
        for edge, place, name in rows:
            out.write("    {%s %s %.2f}\n" % (name, edge, place))
        out.write("}\n")
    print("pin_order: %d pins of %s written to %s" % (len(rows), source, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
