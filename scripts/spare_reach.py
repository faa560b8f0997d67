#!/usr/bin/env python3
# Spare cells: use and reach

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef, read_settings  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")
REGISTER = re.compile(r"sg13g2_s?df")
# cells that have no logic output by design
PASSIVE = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_layout(path):
    """Return the DEF's units, its placed components and the pins on each net.

    Names keep the DEF's escapes, so that components and net members match."""
    dbu = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                words = line.split()
                if words[:1] != ["-"]:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                place = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None
                components[words[1]] = (words[2], place)
                continue

            # Members come before the first '+' of a net; the routes that
            # follow are skipped.
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                nets[net] = []
                words = words[2:]
            if net is None:
                continue
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    net = None
                    break
                if word == "(":
                    nets[net].append((words[index + 1], words[index + 2]))
    return dbu, components, nets


def read_released(path):
    names = set()
    if path:
        with open(path) as listing:
            for line in listing:
                line = line.split("#", 1)[0].strip()
                if line:
                    names.add(line.replace("\\", ""))
    return names


def spare_usage(components, nets, outputs, signals, settings, released=()):
    """Sort the spare cells of a layout into used, free, released and faulty.

    A spare is used when its output drives a load and at least one input has
    left its tie, and free when its output is open and every input is on a
    tie of the planned level. Any other cell with every output open is
    released if it is listed in released, and a fault if not."""
    tie_levels = {settings["spare_tie"]: "low", settings["spare_tie_high"]: "high"}
    high_pins = set(settings["spare_high_pins"].split())
    fanout = int(settings["tie_fanout"])

    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    # tie nets and their levels
    tie_level = {}
    tie_loads = {}
    for net, members in nets.items():
        drivers = [name for name, pin in members
                   if name in components and components[name][0] in tie_levels
                   and pin in outputs.get(components[name][0], ())]
        if drivers:
            tie_level[net] = tie_levels[components[drivers[0]][0]]
            tie_loads[net] = len(members) - len(drivers)

    def drives(name, master):
        """Return the loads on the cell's outputs."""
        loads = 0
        for pin in outputs.get(master, ()):
            net = net_of.get((name, pin))
            if net is not None:
                loads += len(nets[net]) - 1
        return loads

    result = {
        "used": collections.Counter(), "free": collections.Counter(),
        "released": collections.Counter(), "faulty": collections.Counter(),
        "free_cells": [], "released_cells": [], "faults": [], "groups": collections.defaultdict(list),
        "tie_loads": tie_loads, "overloaded": sorted(net for net, loads in tie_loads.items() if loads > fanout),
    }
    listed = set(released)
    seen = set()
    for raw, (master, place) in components.items():
        name = raw.replace("\\", "")
        spare = SPARE.match(name)
        if spare:
            group = int(spare.group(1))
            result["groups"][group].append((master, place))
            if master in tie_levels:
                continue
        else:
            group = None
        if not spare and name not in listed:
            # Cells outside the spare groups count only when their output is open.
            if (master not in outputs or not outputs[master] or PASSIVE.match(master) or master in tie_levels
                    or master == settings.get("sram_master")):
                continue
            if drives(raw, master):
                continue
        seen.add(name)

        inputs = sorted(signals[master] - outputs[master] - {"CLK"})
        states = {}
        for pin in inputs:
            net = net_of.get((raw, pin))
            if net is None or len(nets[net]) < 2:
                states[pin] = "open"
            elif net in tie_level:
                states[pin] = tie_level[net]
            else:
                states[pin] = "logic"
        loads = drives(raw, master)
        on_logic = [pin for pin in inputs if states[pin] == "logic"]
        floating = [pin for pin in inputs if states[pin] == "open"]
        wrong = [pin for pin in inputs if states[pin] in ("low", "high")
                 and states[pin] != ("high" if pin in high_pins else "low")]

        if name in listed:
            if loads:
                kind, reason = "faulty", "listed as released, but its output drives %d loads" % loads
            else:
                kind, reason = "released", None
        elif floating:
            kind, reason = "faulty", "input %s is open" % " ".join(floating)
        elif loads and on_logic:
            kind, reason = "used", None
        elif loads:
            kind, reason = "faulty", "output drives %d loads with every input tied" % loads
        elif on_logic:
            kind, reason = "faulty", "output open with %s on logic, not listed as released" % " ".join(on_logic)
        elif wrong:
            kind, reason = "faulty", "input %s on the wrong tie" % " ".join(wrong)
        else:
            kind, reason = "free", None
        result[kind][master] += 1
        if kind == "free":
            result["free_cells"].append((master, group))
        elif kind == "released":
            result["released_cells"].append((master, place))
        elif kind == "faulty":
            result["faults"].append("%s (%s): %s" % (name, master, reason))
    for name in sorted(listed - seen):
        result["faults"].append("%s is listed as released, but no such cell is in the layout" % name)
    return result


def main():
    parser = argparse.ArgumentParser(description="Spare cells used and free, and those within reach of a unit's registers.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--released", help="file of released cells, one instance name a line")
    parser.add_argument("--unit", action="append", default=[], help="instance prefix, such as u_back.u_nms")
    parser.add_argument("--radius", type=float, default=300.0, help="reach in um")
    parser.add_argument("--report", help="table of spare use by type")
    options = parser.parse_args()

    print("spare_reach: reading the settings and cell views")
    settings = read_settings(options.settings)
    sizes, outputs, signals = read_lef([settings["cell_lef"]])
    print("spare_reach: reading %s" % options.layout)
    dbu, components, nets = read_layout(options.layout)
    released = read_released(options.released)
    usage = spare_usage(components, nets, outputs, signals, settings, released)

    groups = usage["groups"]
    registers = [(name.replace("\\", ""), place) for name, (master, place) in components.items()
                 if REGISTER.match(master) and place and not SPARE.match(name.replace("\\", ""))]
    if not groups or not registers:
        print("spare_reach: FAIL, %d spare groups and %d registers found" % (len(groups), len(registers)))
        return 1
    print("spare_reach: %d spare groups, %d registers, %d released cells listed" %
          (len(groups), len(registers), len(released)))
    failures = []

    # use of the spare cells by type
    content = settings["spare_group"].split()
    types = content[0::2]
    types += sorted((set(usage["released"]) | set(usage["faulty"])) - set(types))
    lines = ["%-20s %6s %6s %9s %7s" % ("type", "used", "free", "released", "faulty")]
    for master in types:
        lines.append("%-20s %6d %6d %9d %7d" % (master, usage["used"][master], usage["free"][master],
                                                usage["released"][master], usage["faulty"][master]))
    lines.append("%-20s %6d %6d %9d %7d" % ("total", sum(usage["used"].values()), sum(usage["free"].values()),
                                            sum(usage["released"].values()), sum(usage["faulty"].values())))
    print("\n".join(lines))
    for fault in usage["faults"]:
        print("FAIL  %s" % fault)
    if usage["faults"]:
        failures.append("%d cells neither used, free nor released" % len(usage["faults"]))

    # tie loads
    fanout = int(settings["tie_fanout"])
    loads = usage["tie_loads"]
    for net in usage["overloaded"]:
        print("FAIL  tie net %s has %d loads" % (net.replace("\\", ""), loads[net]))
    if usage["overloaded"]:
        failures.append("%d tie nets over %d loads" % (len(usage["overloaded"]), fanout))
    else:
        print("every tie net keeps within %d loads (%d nets, at most %d)" %
              (fanout, len(loads), max(loads.values(), default=0)))

    # farthest register from its nearest group
    centres = {group: (sum(p[0] for m, p in cells) / len(cells), sum(p[1] for m, p in cells) / len(cells))
               for group, cells in groups.items()}
    farthest = max((min(math.dist(place, centre) for centre in centres.values()), name)
                   for name, place in registers)
    print("every register lies within %.0f um of a spare group (farthest: %s)" % farthest)

    # free and released cells within reach of each named unit
    for unit in options.unit:
        members = [place for name, place in registers if name.startswith(unit + ".")]
        if not members:
            print("FAIL  no register of %s" % unit)
            failures.append("no register of %s" % unit)
            continue
        middle = (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
        near = {group for group, centre in centres.items() if math.dist(centre, middle) <= options.radius}
        free = collections.Counter(master for master, group in usage["free_cells"] if group in near)
        released_near = collections.Counter(master for master, place in usage["released_cells"]
                                            if place and math.dist(place, middle) <= options.radius)
        print("%s: %d registers around (%.0f, %.0f) um; %d groups within %.0f um" %
              (unit, len(members), middle[0], middle[1], len(near), options.radius))
        lines.append("")
        lines.append("%s within %.0f um of (%.0f, %.0f) um, %d groups" %
                     (unit, options.radius, middle[0], middle[1], len(near)))
        for master in types:
            if free[master] or released_near[master]:
                row = "  %-20s %4d free %4d released" % (master, free[master], released_near[master])
                print(row)
                lines.append(row)

    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("spare_reach: table written to %s" % options.report)
    if failures:
        print("spare_reach: FAIL, %s" % "; ".join(failures))
        return 1
    print("spare_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
