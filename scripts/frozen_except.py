#!/usr/bin/env python3
"""Frozen-layout exceptions of a revision, from its ECO report"""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="changes report of the ECO stage")
    parser.add_argument("--out", required=True, help="sign-off include to write")
    arguments = parser.parse_args()

    removed = []
    with open(arguments.report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "removed":
                removed.append(words[1])
    if not removed:
        raise SystemExit("frozen_except: the report lists no removed cell")

    # names as sign-off prints them, which drops the database's escapes
    names = sorted(name.replace("\\", "") for name in removed)
    with open(arguments.out, "w") as handle:
        handle.write("# Cells that the revision's ECO swept, written by scripts/frozen_except.py from the\n")
        handle.write("# ECO stage's report (make functional-eco-except); do not edit\n")
        handle.write("[frozen]\n")
        handle.write('reason = "combinational cells that drove only the old inputs of the changed registers, '
                     'swept once those inputs moved to the new logic"\n')
        handle.write("except = [\n")
        for name in names:
            handle.write(f'    "{name}",\n')
        handle.write("]\n")
    print(f"frozen_except: {len(names)} swept cells written to {arguments.out}")


if __name__ == "__main__":
    main()
