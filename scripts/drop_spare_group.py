#!/usr/bin/env python3
"""Copy a DEF without the cells and tie nets of its last spare group, as a bad input for the floorplan check."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as original:
        text = original.read()
    groups = [int(number) for number in re.findall(r"^\s*- spare_(\d+)_\S+ sg13g2_", text, re.M)]
    if not groups:
        print("drop_spare_group: no spare cells in %s" % source)
        return 1
    last = "spare_%d_" % max(groups)

    # drop the group's components and its tie nets, statement by statement
    kept = []
    dropped = 0
    statement = []
    section = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        if section and (words[:1] == ["-"] or statement):
            statement.append(line)
            if line.rstrip().endswith(";"):
                if statement[0].split()[1].startswith(last):
                    dropped += 1
                else:
                    kept.extend(statement)
                statement = []
            continue
        kept.append(line)
    print("drop_spare_group: %d statements of %s* left out of %s" % (dropped, last, target))
    with open(target, "w") as copy:
        copy.writelines(kept)
    return 0


if __name__ == "__main__":
    sys.exit(main())
