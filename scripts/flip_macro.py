#!/usr/bin/env python3
"""Copy a DEF with its first macro mirrored, as a bad input for the floorplan check."""

import sys

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    flipped = None
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if flipped is None and len(words) > 2 and words[0] == "-" and words[2] == MACRO:
                orient = words[-2]
                line = line.replace(" %s ;" % orient, " %s ;" % FLIPPED[orient])
                flipped = words[1]
            copy.write(line)
    if flipped is None:
        print("flip_macro: no %s found in %s" % (MACRO, source))
        return 1
    print("flip_macro: %s mirrored in %s" % (flipped, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
