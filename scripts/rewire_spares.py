#!/usr/bin/env python3
"""Copy a DEF with spare cells rewired, as test inputs for the spare check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reach import read_layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mode", choices=("bind", "loose"), required=True,
                        help="bind: a spare XNOR2 replaces a logic inverter, which is released; "
                             "loose: one input of a spare NAND2 moves to logic, its output stays open")
    parser.add_argument("--group", type=int, default=0, help="spare group to take the cell from")
    parser.add_argument("--released-out", help="released list to write in bind mode")
    args = parser.parse_args()

    print("rewire_spares: reading %s" % args.source)
    dbu, components, nets = read_layout(args.source)
    net_of = {member: net for net, members in nets.items() for member in members}

    # first logic inverter with a load and a driven input
    for name, (master, place) in components.items():
        if master != "sg13g2_inv_1" or name.startswith("spare_") or "\\" in name:
            continue
        output, source = net_of.get((name, "Y")), net_of.get((name, "A"))
        if output and source and len(nets[output]) > 1 and len(nets[source]) > 1:
            inverter = name
            break
    else:
        print("rewire_spares: FAIL, no logic inverter found")
        return 1

    # (net, member, add) edits to the net statements
    if args.mode == "bind":
        spare = "spare_%d_xnor2_1_0" % args.group
        edits = [
            (output, (inverter, "Y"), False),
            (output, (spare, "Y"), True),
            (net_of[(spare, "A")], (spare, "A"), False),
            (source, (spare, "A"), True),
        ]
    else:
        spare = "spare_%d_nand2_1_0" % args.group
        edits = [
            (net_of[(spare, "A")], (spare, "A"), False),
            (source, (spare, "A"), True),
        ]
    if spare not in components:
        print("rewire_spares: FAIL, no cell %s" % spare)
        return 1

    # apply the edits to the members at the head of each net
    with open(args.source) as original:
        lines = original.readlines()
    heads = {}
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            heads[line.split()[1]] = index
    for net, (instance, pin), add in edits:
        index = heads[net]
        if add:
            head = "- %s " % net
            lines[index] = lines[index].replace(head, "%s( %s %s ) " % (head, instance, pin), 1)
            continue
        member = re.compile(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)))
        while not member.search(lines[index]):
            if "+" in lines[index] or lines[index].rstrip().endswith(";"):
                print("rewire_spares: FAIL, %s %s not on %s" % (instance, pin, net))
                return 1
            index += 1
        lines[index] = member.sub("", lines[index], count=1)
        print("rewire_spares: %s %s taken off %s" % (instance, pin, net))
    with open(args.target, "w") as copy:
        copy.writelines(lines)

    if args.mode == "bind":
        print("rewire_spares: %s drives %s in place of %s, whose output is cut off" % (spare, output, inverter))
        if args.released_out:
            with open(args.released_out, "w") as listing:
                listing.write("%s\n" % inverter)
            print("rewire_spares: %s listed as released in %s" % (inverter, args.released_out))
    else:
        print("rewire_spares: %s input A moved to %s, output left open" % (spare, source))
    print("rewire_spares: written to %s" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
