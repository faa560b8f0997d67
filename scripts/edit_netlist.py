#!/usr/bin/env python3
# Gate netlist copy with edits

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")

# Each cell, a cell of another function and the renamed output pin
TWINS = {
    "sg13g2_inv_1": ("sg13g2_buf_1", "Y", "X"),
    "sg13g2_buf_1": ("sg13g2_inv_1", "X", "Y"),
    "sg13g2_inv_2": ("sg13g2_buf_2", "Y", "X"),
    "sg13g2_buf_2": ("sg13g2_inv_2", "X", "Y"),
    "sg13g2_inv_4": ("sg13g2_buf_4", "Y", "X"),
    "sg13g2_buf_4": ("sg13g2_inv_4", "X", "Y"),
    "sg13g2_and2_1": ("sg13g2_or2_1", "X", "X"),
    "sg13g2_or2_1": ("sg13g2_and2_1", "X", "X"),
    "sg13g2_nand2_1": ("sg13g2_nor2_1", "Y", "Y"),
    "sg13g2_nor2_1": ("sg13g2_nand2_1", "Y", "Y"),
}


def remove_output(text, port):
    """Drop an output from the module's port list and keep its net as a wire."""
    head_end = text.index(");") + 2
    head = text[:head_end]
    opening = head.index("(")
    ports = [name.strip() for name in head[opening + 1:-2].split(",")]
    if port not in ports:
        raise SystemExit("edit_netlist: no port %s" % port)
    ports.remove(port)
    head = head[:opening + 1] + ",\n    ".join(ports) + ");"

    declaration = re.compile(r"^([ \t]*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2 %s;" % port, text[head_end:], count=1)
    if count != 1:
        raise SystemExit("edit_netlist: no output declaration of %s" % port)
    return head + body


def find_mutant(text, flop_name):
    """Pick the first flop of that name whose D pin is driven by a cell with a twin."""
    drivers = {}
    flops = []
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in TWINS:
            output = TWINS[cell][1]
            for pin, net in PIN.findall(match.group(3)):
                if pin == output:
                    drivers[net] = match
        elif FLOP.match(cell) and flop_name in match.group(2):
            flops.append(match)
    for flop in flops:
        pins = dict(PIN.findall(flop.group(3)))
        gate = drivers.get(pins.get("D"))
        if gate is not None:
            return gate, flop.group(2)
    raise SystemExit("edit_netlist: no flop named like %s is driven by a cell of %s"
                     % (flop_name, ", ".join(sorted(TWINS))))


def mutate(text, gate):
    """Put the twin cell in place of the gate, with its output pin renamed."""
    twin, output, twin_output = TWINS[gate.group(1)]
    pins = re.sub(r"\.%s\(" % output, ".%s(" % twin_output, gate.group(3), count=1)
    return text[:gate.start(1)] + twin + text[gate.end(1):gate.start(3)] + pins + text[gate.end(3):]


def find_flop(text, flop_name):
    """Return the first flop named like flop_name and the net on its Q pin."""
    for match in INSTANCE.finditer(text):
        if FLOP.match(match.group(1)) and flop_name in match.group(2):
            pins = dict(PIN.findall(match.group(3)))
            if pins.get("Q"):
                return match, pins["Q"]
    raise SystemExit("edit_netlist: no flop named like %s with a Q net" % flop_name)


def merge(text, dropped_name, kept_name):
    """Move every load of one flop's output to another flop's output."""
    dropped, dropped_net = find_flop(text, dropped_name)
    kept, kept_net = find_flop(text, kept_name)
    if dropped.start() == kept.start():
        raise SystemExit("edit_netlist: %s and %s name the same flop" % (dropped_name, kept_name))
    pieces = []
    last = 0
    moved = 0
    for match in INSTANCE.finditer(text):
        if match.start() == dropped.start():
            continue
        pins = match.group(3)

        def swap(pin):
            nonlocal moved
            if pin.group(2) != dropped_net:
                return pin.group(0)
            moved += 1
            return ".%s(%s)" % (pin.group(1), kept_net)
        changed = PIN.sub(swap, pins)
        if changed != pins:
            pieces.append(text[last:match.start(3)])
            pieces.append(changed)
            last = match.end(3)
    pieces.append(text[last:])
    if moved == 0:
        raise SystemExit("edit_netlist: no cell loads %s" % dropped_net)
    print("edit_netlist: %d loads of %s moved to %s of %s" % (moved, dropped.group(2), kept_net, kept.group(2)))
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with edits.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--mutate", metavar="FLOP",
                        help="give the gate before the D pin of the first flop named like FLOP another function")
    parser.add_argument("--merge", nargs=2, metavar=("DROPPED", "KEPT"),
                        help="move the loads of the first flop named like DROPPED to the first named like KEPT")
    args = parser.parse_args()

    with open(args.source) as netlist:
        text = netlist.read()
    print("edit_netlist: read %s" % args.source)

    # change one gate
    if args.mutate is not None:
        gate, flop = find_mutant(text, args.mutate)
        text = mutate(text, gate)
        print("edit_netlist: %s changed from %s to %s, before the D pin of %s"
              % (gate.group(2), gate.group(1), TWINS[gate.group(1)][0], flop))

    # merge two flops
    if args.merge is not None:
        text = merge(text, *args.merge)

    # drop outputs
    for port in args.remove_output:
        text = remove_output(text, port)
        print("edit_netlist: output %s removed" % port)

    with open(args.target, "w") as copy:
        copy.write(text)
    print("edit_netlist: wrote %s" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
