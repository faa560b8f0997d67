#!/usr/bin/env python3
# Spare cells within reach

import argparse
import collections
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Spare cells within reach of a unit's registers, and the farthest register from any group.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--unit", action="append", default=[], help="instance prefix, such as u_back.u_nms")
    parser.add_argument("--radius", type=float, default=300.0, help="reach in um")
    options = parser.parse_args()

    # read the placed cells
    dbu = None
    spares = collections.defaultdict(list)
    registers = []
    in_components = False
    print("spare_reach: reading %s" % options.layout)
    with open(options.layout) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not placed:
                    continue
                x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
                name, master = words[1].replace("\\", ""), words[2]
                group = re.match(r"spare_(\d+)_", name)
                if group:
                    spares[int(group.group(1))].append((master, x, y))
                elif re.match(r"sg13g2_s?df", master):
                    registers.append((name, x, y))
    if not spares or not registers:
        print("spare_reach: FAIL, %d spare groups and %d registers found" % (len(spares), len(registers)))
        return 1
    centres = {group: (sum(c[1] for c in cells) / len(cells), sum(c[2] for c in cells) / len(cells))
               for group, cells in spares.items()}
    print("spare_reach: %d spare groups, %d registers" % (len(spares), len(registers)))

    # farthest register from its nearest group
    farthest = max(((min(math.dist((x, y), centre) for centre in centres.values()), name)
                    for name, x, y in registers))
    print("every register lies within %.0f um of a spare group (farthest: %s)" % farthest)

    # groups and cells within reach of each named unit
    for unit in options.unit:
        members = [(x, y) for name, x, y in registers if name.startswith(unit + ".")]
        if not members:
            print("spare_reach: FAIL, no register of %s" % unit)
            return 1
        middle = (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
        near = sorted(group for group, centre in centres.items() if math.dist(centre, middle) <= options.radius)
        counts = collections.Counter(master for group in near for master, x, y in spares[group])
        print("%s: %d registers around (%.0f, %.0f) um; %d groups within %.0f um" %
              (unit, len(members), middle[0], middle[1], len(near), options.radius))
        for master, count in sorted(counts.items()):
            print("  %-20s %d" % (master, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
