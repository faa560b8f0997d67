#!/usr/bin/env python3
"""Floorplan and scan check of a placed Assabet-NCC layout."""

import argparse
import fnmatch
import re
import subprocess
import sys

SETTINGS = [
    "tech_lef", "cell_lef", "sram_lef", "sram_master", "target_utilization",
    "macro_halo", "macro_role_regex", "column_a", "column_b", "column_c",
    "scan_chains", "signal_layers", "sync_first_stage_net",
    "spare_groups", "spare_tie", "spare_tie_high", "spare_high_pins", "tie_fanout",
]
ALLOWED_SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_TOLERANCE = 0.03


def read_settings(path):
    """Source the flow settings in tclsh and return the variables named above.

    A list of lists (a macro column) comes back as a list of word lists."""
    script = "source {%s}\n" % path
    script += "puts \"spare_group\\t[join $spare_group]\"\n"
    for name in SETTINGS:
        if name.startswith("column_"):
            script += "puts \"%s\\t[join [lmap item $%s {join $item \\x1f}] \\x1e]\"\n" % (name, name)
        else:
            script += "puts \"%s\\t$%s\"\n" % (name, name)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.rstrip("\n").split("\n"):
        name, value = line.split("\t", 1)
        items = [item.split("\x1f") for item in value.split("\x1e")]
        settings[name] = items if name.startswith("column_") else value
    return settings


def read_lef(paths):
    """Return the size and the pin directions of every macro in the LEF files."""
    sizes = {}
    outputs = {}
    signals = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                    signals[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    signals[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    signals[macro].discard(pin)
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, signals


def def_statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield words
                words = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4] if len(numbers) == 4 else [numbers[0], numbers[1], numbers[4], numbers[5]]
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                break
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        layout["components"][name] = (master, place)
    for words in def_statements(path, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                place = (float(words[at + 2]), float(words[at + 3]))
        layout["pins"][name] = (layer, place)
    for words in def_statements(path, "NETS"):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][name] = members
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", default="flow/pin_order.tcl", help="pins of release 1.1 by edge, in order")
    parser.add_argument("--skip-fill", action="store_true",
                        help="leave fill cells out of the utilization, for a filled layout")
    parser.add_argument("--revision", action="store_true",
                        help="allow spare cells bound to logic, as in a metal-only revision")
    parser.add_argument("--released", help="with --revision, file of released cells, one instance name a line")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    print("check_floorplan: reading the settings")
    settings = read_settings(args.settings)
    print("check_floorplan: reading the LEF views")
    sizes, outputs, signals = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
    print("check_floorplan: reading %s" % args.def_file)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    sram = settings["sram_master"]
    halo = float(settings["macro_halo"])

    # routing layers
    low, high = settings["signal_layers"].split("-")
    check(low in ALLOWED_SIGNAL_LAYERS and high in ALLOWED_SIGNAL_LAYERS
          and ALLOWED_SIGNAL_LAYERS.index(low) <= ALLOWED_SIGNAL_LAYERS.index(high),
          "signal layers %s lie within Metal1 to Metal5" % settings["signal_layers"])
    check(high == "Metal5", "the highest signal layer is Metal5")
    signal_pin_layers = {layer for name, (layer, place) in layout["pins"].items()
                         if layer and name not in ("VDD", "VSS")}
    check(signal_pin_layers <= set(ALLOWED_SIGNAL_LAYERS),
          "signal pins on %s" % ", ".join(sorted(signal_pin_layers)))

    # macros and their orientation
    expected = {}
    for column in ("column_a", "column_b", "column_c"):
        previous = None
        for members in settings[column]:
            if members == ["gap"]:
                previous = "gap"
                continue
            if members == ["space"]:
                continue
            expected[members[0]] = "FS" if len(members) == 1 and previous == "gap" else "N"
            if len(members) == 2:
                expected[members[1]] = "FS"
            previous = members
    macros = {}
    for name, (master, place) in layout["components"].items():
        if master != sram:
            continue
        match = re.search(settings["macro_role_regex"], name)
        check(match is not None, "macro %s has a role" % name)
        if match:
            macros[match.group(1) + match.group(2)] = (name, place)
    check(len(macros) == 20 and set(macros) == set(expected),
          "all %d macros found, one for each role" % len(macros))
    for role in sorted(macros):
        name, place = macros[role]
        check(place is not None and place[2] == expected.get(role),
              "macro %s is %s, as planned (%s)" % (role, place[2] if place else "unplaced", expected.get(role)))

    # keep-outs
    width, height = sizes[sram]
    boxes = []
    for name, place in macros.values():
        x, y = place[0] / dbu, place[1] / dbu
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    intruders = 0
    cell_area = 0.0
    for name, (master, place) in layout["components"].items():
        if master == sram or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if not (args.skip_fill and master.startswith("sg13g2_fill_")):
            cell_area += cell_width * cell_height
        if place is None:
            continue
        x1, y1 = place[0] / dbu, place[1] / dbu
        x2, y2 = x1 + cell_width, y1 + cell_height
        for bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 - 1e-3 and x2 > bx1 + 1e-3 and y1 < by2 - 1e-3 and y2 > by1 + 1e-3:
                intruders += 1
                break
    check(intruders == 0, "no cell within %.1f um of a macro (%d found)" % (halo, intruders))
    unplaced = sum(1 for master, place in layout["components"].values() if place is None)
    check(unplaced == 0, "every instance is placed (%d unplaced)" % unplaced)

    # utilization of the core outside the macros
    rows = layout["rows"]
    core_x1 = min(r[0] for r in rows) / dbu
    core_y1 = min(r[1] for r in rows) / dbu
    core_x2 = max(r[0] + r[2] * r[3] for r in rows) / dbu
    core_y2 = max(r[1] for r in rows) / dbu + sizes.get("CoreSite", (0.48, 3.78))[1]
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
    free_area = core_area - len(macros) * width * height
    utilization = cell_area / free_area
    target = float(settings["target_utilization"])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          "utilization %.1f%% of the core outside the macros, target %.0f%%" % (100 * utilization, 100 * target))

    # pin sides
    die_x1, die_y1, die_x2, die_y2 = [v / dbu for v in layout["die"]]
    misplaced = []
    for name, (layer, place) in layout["pins"].items():
        if name in ("VDD", "VSS") or place is None:
            continue
        x, y = place[0] / dbu, place[1] / dbu
        if name.startswith("pix_"):
            side_ok = abs(x - die_x1) < 2.0
        elif name.startswith("peak_"):
            side_ok = abs(x - die_x2) < 2.0
        else:
            side_ok = abs(y - die_y1) < 2.0
        if not side_ok:
            misplaced.append(name)
    check(not misplaced, "pins on their edges (pixel west, peak east, the rest south); %d misplaced %s"
          % (len(misplaced), " ".join(misplaced[:5])))
    # pin order against the committed list of release 1.1
    with open(args.pin_order) as order_file:
        listed = re.findall(r"^\s*\{(\S+) (west|east|south|north) [-\d.]+\}", order_file.read(), re.M)
    if not listed:
        check(False, "pin order list %s holds no pins" % args.pin_order)
    for edge in ("west", "east", "south"):
        names = [name for name, side in listed if side == edge]
        axis = 0 if edge == "south" else 1
        order = sorted((name for name in names if name in layout["pins"] and layout["pins"][name][1]),
                       key=lambda name: layout["pins"][name][1][axis])
        check(order == names, "%d %s pins in release 1.1's order" % (len(names), edge))
    unplaced_pins = [name for name, (layer, place) in layout["pins"].items() if place is None]
    check(not unplaced_pins, "every pin is placed (%d unplaced)" % len(unplaced_pins))

    # scan chains
    net_of = {}
    for net, members in layout["nets"].items():
        for member in members:
            net_of[member] = net

    def follow(net, seen):
        """Return the scan flops and ports that a net reaches, through buffers
        and the test_mode gates at the chain ends."""
        found = []
        for component, pin in layout["nets"].get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
                continue
            master = layout["components"][component][0]
            if pin == "SCD":
                found.append((component, pin))
            elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv", "sg13g2_and2")):
                output = net_of.get((component, "Y" if master.startswith("sg13g2_inv") else "X"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(follow(output, seen))
        return found

    chains = int(settings["scan_chains"])
    complete = 0
    lengths = []
    synchronizers_on_chains = 0
    for chain in range(chains):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        net = net_of.get(("PIN", start))
        length = 0
        visited = set()
        ok = False
        while net:
            reached = follow(net, {net})
            flops = [c for c, p in reached if c != "PIN"]
            ports = [p for c, p in reached if c == "PIN" and p != start]
            if end in ports:
                ok = True
                break
            if len(flops) != 1 or flops[0] in visited:
                break
            flop = flops[0]
            visited.add(flop)
            length += 1
            net = net_of.get((flop, "Q"))
            if net and fnmatch.fnmatchcase(net, settings["sync_first_stage_net"]):
                synchronizers_on_chains += 1
        lengths.append(length)
        if ok:
            complete += 1
        for port in (start, end):
            layer, place = layout["pins"].get(port, (None, None))
            if place is None or abs(place[1] / dbu - die_y1) > 2.0:
                ok = False
        check(ok, "chain %d runs from %s through %d flops to %s at the south edge" % (chain, start, length, end))
    check(complete == chains, "%d of %d scan chains complete" % (complete, chains))
    check(synchronizers_on_chains == 0,
          "no synchronizer first stage on a chain (%d found)" % synchronizers_on_chains)
    if lengths:
        check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
              "chain lengths %d to %d are balanced" % (min(lengths), max(lengths)))

    # spare cell groups
    content = settings["spare_group"].split()
    expected = {content[i]: int(content[i + 1]) for i in range(0, len(content), 2)}
    fanout = int(settings["tie_fanout"])
    groups = {}
    for name, (master, place) in layout["components"].items():
        found = re.match(r"spare_(\d+)_", name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((name, master, place))
    counted = len(groups) == int(settings["spare_groups"]) and sorted(groups) == list(range(len(groups)))
    check(counted, "%d spare groups, numbered 0 to %d (settings: %s)"
          % (len(groups), len(groups) - 1, settings["spare_groups"]))
    faulty = []
    tied_inputs = 0
    open_outputs = 0
    for group, cells in sorted(groups.items()):
        tie_masters = {settings["spare_tie"]: "low", settings["spare_tie_high"]: "high"}
        ties = {name: tie_masters[master] for name, master, place in cells if master in tie_masters}
        gates = [(name, master) for name, master, place in cells if master not in tie_masters]
        counts = {}
        for name, master in gates:
            counts[master] = counts.get(master, 0) + 1
        inputs = [(name, pin) for name, master in gates for pin in sorted(signals[master] - outputs[master])
                  if pin != "CLK"]
        problems = []
        if counts != expected:
            problems.append("content %s" % counts)
        high = [(name, pin) for name, pin in inputs if pin in settings["spare_high_pins"].split()]
        needed = -(-len(high) // fanout) + -(-(len(inputs) - len(high)) // fanout)
        if len(ties) != needed:
            problems.append("%d tie cells for %d inputs" % (len(ties), len(inputs)))
        if any(place is None for name, master, place in cells):
            problems.append("unplaced cells")
        # A revision's spares are sorted by their use below instead.
        if not args.revision:
            for name, pin in inputs:
                members = layout["nets"].get(net_of.get((name, pin)), [])
                drivers = [member[0] for member in members if member[0] in ties]
                level = "high" if (name, pin) in high else "low"
                if len(drivers) == 1 and ties[drivers[0]] == level and len(members) <= fanout + 1:
                    tied_inputs += 1
                else:
                    problems.append("%s/%s not on a tie %s of its group" % (name, pin, level))
            for name, master in gates:
                for pin in outputs[master]:
                    net = net_of.get((name, pin))
                    if net is None or len(layout["nets"][net]) == 1:
                        open_outputs += 1
                    else:
                        problems.append("%s/%s is connected" % (name, pin))
        if problems:
            faulty.append("group %d: %s" % (group, ", ".join(problems[:3])))
    held = "" if args.revision else ", %d inputs tied, %d outputs open" % (tied_inputs, open_outputs)
    check(not faulty, "spare groups hold their cells and ties%s%s"
          % (held, "; " + "; ".join(faulty[:3]) if faulty else ""))
    if args.revision:
        from spare_reach import read_released, spare_usage
        usage = spare_usage(layout["components"], layout["nets"], outputs, signals, settings,
                            read_released(args.released))
        check(not usage["faults"], "spare cells: %d used, %d free, %d released, %d neither%s"
              % (sum(usage["used"].values()), sum(usage["free"].values()), sum(usage["released"].values()),
                 len(usage["faults"]), "; " + "; ".join(usage["faults"][:3]) if usage["faults"] else ""))
        check(not usage["overloaded"], "every tie net keeps within %d loads (%d over)"
              % (fanout, len(usage["overloaded"])))

    if failures:
        print("check_floorplan: FAIL, %d checks missed" % len(failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
