#!/usr/bin/env python3
# Cell and power breakdown

import argparse
import collections
import csv
import math
import re
import sys

CLASSES = ["scan flops", "other flops and latches", "logic", "synthesis buffers", "repair buffers",
           "clock tree", "hold delay cells", "tie cells", "antenna diodes", "spare cells"]
SHORT = ["scan", "seq", "logic", "synbuf", "repair", "clock", "hold", "tie", "antenna", "spare"]
SPARE = re.compile(r"spare_\d+_")
FILL = re.compile(r"sg13g2_(fill|decap)_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
SEQUENTIAL = re.compile(r"sg13g2_(df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
FIXED_CLASSES = {"sg13g2_tiehi": 7, "sg13g2_tielo": 7, "sg13g2_antennanp": 8}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Names the layout gives to the cells it adds. Those not listed in
# LAYOUT_CLASSES are repair cells, unless they drive a clock net. Tie cells
# are named after their first load, so they carry a hierarchical name.
LAYOUT_NAME = re.compile(r"(hold|clkload|rebuffer|split|wire|max_cap|max_length|input|output|place|load_slew"
                         r"|fanout|remap|ANTENNA_|scan_in_gate_|scan_out_gate_|scan_out_buffer_|tie_hi_|tie_lo_)\d+$"
                         r"|(clkbuf_|macro_clock_buffer_|macro_clock_repeater_)")
LAYOUT_CLASSES = {"hold*": 6, "clkbuf_*": 5, "clkload*": 5, "macro_clock_buffer_*": 5, "macro_clock_repeater_*": 5, "ANTENNA_*": 8, "<load>_N": 7,
                  "tie_hi_*": 7, "tie_lo_*": 7}


def fail(message):
    sys.exit("cell_breakdown: error: " + message)


def progress(message):
    print(message, file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = re.split(r"[./]", name, 1)
    return parts[0] if len(parts) == 2 else None


def lines(path):
    try:
        with open(path) as stream:
            yield from enumerate(stream, 1)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for _, line in lines(path):
            words = line.split() or [""]
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"kind": None, "area": None, "pins": {}}
            elif macro and words[0] == "END" and words[1:] in ([macro], [pin]):
                macro, pin = (None, None) if words[1] == macro else (macro, None)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and not pin and words[0] == "CLASS":
                masters[macro]["kind"] = words[1]
            elif macro and not pin and words[0] == "SIZE":
                masters[macro]["area"] = float(words[1]) * float(words[3])
        progress("read %s: %d macros in all" % (path, len(masters)))
    for name, master in masters.items():
        if master["kind"] not in ("CORE", "BLOCK") or master["area"] is None:
            fail("LEF macro %s has no CLASS CORE or BLOCK, or no SIZE" % name)
    return masters


def read_synth(path):
    names = set()
    modules = 0
    header = False
    instance = re.compile(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    known = re.compile(r"\s*($|/\*.*\*/$|(input|output|inout|wire|assign)\s.*;$|\.\w+\(.*\),?$|\);$|endmodule$)")
    for number, line in lines(path):
        if line.startswith("module") or header:
            modules += line.startswith("module")
            header = not line.rstrip().endswith(");")
        elif instance.match(line):
            names.add(plain(instance.match(line).group(1)))
        elif not known.match(line):
            fail("%s:%d: cannot parse: %s" % (path, number, line.strip()[:100]))
    if modules != 1 or not names:
        fail("%s: expected one flat module with cells, found %d modules" % (path, modules))
    progress("read %s: %d cells" % (path, len(names)))
    return names


def read_def(path, masters):
    cells = {}
    nets = []
    section = net = None
    declared = {}
    component = re.compile(r"\s*- (\S+) (\S+)( \+ .*)? ;$")
    for number, line in lines(path):
        words = line.split() or [""]
        where = "%s:%d: " % (path, number)
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            declared[section] = int(words[1])
        elif words[0] == "END" and words[1:] in ([section], ["DESIGN"]):
            section = None
            declared["END " + words[1]] = True
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match:
                fail(where + "cannot parse component: " + line.strip()[:100])
            name, master = plain(match.group(1)), match.group(2)
            if master not in masters or name in cells:
                fail(where + "master %s of %s is not in the LEF, or the name repeats" % (master, name))
            cells[name] = master
        elif section == "NETS":
            if words[0] == "-":
                net = {"name": plain(words[1]), "use": "SIGNAL", "drivers": [], "sinks": [], "ports": 0, "open": True}
                nets.append(net)
                words = words[2:]
            elif net is None or words[0] not in ("(", "+", ";", "NEW"):
                fail(where + "cannot parse net line: " + line.strip()[:100])
            while net["open"] and words[:1] == ["("] and len(words) >= 4 and words[3] == ")":
                instance, pin = plain(words[1]), words[2]
                direction = masters[cells[instance]]["pins"].get(pin) if instance in cells else None
                if instance == "PIN":
                    net["ports"] += 1
                elif direction is None:
                    fail(where + "net %s connects unknown pin %s/%s" % (net["name"], instance, pin))
                else:
                    net["drivers" if direction == "OUTPUT" else "sinks"].append((instance, pin))
                words = words[4:]
            if words and words[0] not in ("+", ";", "NEW"):
                fail(where + "cannot parse net line: " + line.strip()[:100])
            net["open"] = net["open"] and not words
            if "USE" in words[1:] and words[words.index("USE") - 1] == "+":
                net["use"] = words[words.index("USE") + 1]
            if line.rstrip().endswith(";"):
                net = None
    if "END DESIGN" not in declared:
        fail("%s: ends before END DESIGN, after %d components and %d nets" % (path, len(cells), len(nets)))
    if declared.get("COMPONENTS") != len(cells) or declared.get("NETS") != len(nets):
        fail("%s: %d components and %d nets read, the header gives %s and %s"
             % (path, len(cells), len(nets), declared.get("COMPONENTS"), declared.get("NETS")))
    progress("read %s: %d components, %d nets" % (path, len(cells), len(nets)))
    return cells, nets


def read_power(path, cells):
    power = {}
    for number, line in lines(path):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != POWER_HEADER:
                fail("%s: header is not %s" % (path, " ".join(POWER_HEADER)))
            continue
        try:
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            values = []
        name = plain(fields[0])
        if len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)):
            fail("%s:%d: cannot parse: %s" % (path, number, line.strip()[:100]))
        if name not in cells or name in power or cells[name] != fields[1]:
            fail("%s:%d: %s %s is not in the DEF as that cell, or repeats" % (path, number, fields[1], name))
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-9):
            fail("%s:%d: total of %s is not the sum of its parts" % (path, number, name))
        power[name] = values
    missing = [name for name in cells if name not in power]
    if missing:
        fail("%s: %d DEF instances have no power, e.g. %s" % (path, len(missing), missing[0]))
    progress("read %s: %d instances" % (path, len(power)))
    return power


def classify(name, master, from_synth, drives_clock):
    if SPARE.match(name):
        return 9, "spare_*"
    if from_synth:
        pattern = "synthesis, " + ("hierarchical" if unit_of(name) else "flat")
    elif LAYOUT_NAME.match(name):
        pattern = next(group for group in LAYOUT_NAME.match(name).groups() if group) + "*"
    elif unit_of(name):
        pattern = "<load>_N"
    else:
        fail("cell %s (%s) fits no naming rule" % (name, master))
    if master in FIXED_CLASSES or SCAN_FLOP.match(master):
        kind = FIXED_CLASSES.get(master, 0)
    elif drives_clock:
        return 5, pattern + ", drives a clock net"
    elif SEQUENTIAL.match(master):
        kind = 1
    elif from_synth:
        kind = 3 if BUFFER.match(master) else 2
    else:
        kind = LAYOUT_CLASSES.get(pattern, 4)
    if (kind in (7, 8)) != (master in FIXED_CLASSES):
        fail("cell %s is a %s, which its name does not fit" % (name, master))
    return kind, pattern


def main():
    parser = argparse.ArgumentParser(description="Standard cells and power of a layout by class and unit.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--power")
    parser.add_argument("--csv")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    synth = read_synth(options.synth)
    cells, nets = read_def(options.layout, masters)
    power = read_power(options.power, cells) if options.power else collections.defaultdict(lambda: [0.0] * 4)

    # index connectivity
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net in nets:
        for name, _ in net["drivers"]:
            outputs[name].append(net)
        for name, _ in net["sinks"]:
            inputs[name].append(net)

    # classify, and take units from hierarchical names
    classes = {}
    units = {}
    for name, master in cells.items():
        if FILL.match(master) or masters[master]["kind"] == "BLOCK":
            continue
        clock = any(net["use"] == "CLOCK" for net in outputs[name])
        classes[name] = classify(name, master, name in synth, clock)
        if name in synth and unit_of(name):
            units[name] = unit_of(name)
    named = len(units)
    units.update((name, unit_of(name)) for name, master in cells.items() if masters[master]["kind"] == "BLOCK")

    # Let every unnamed cell take the majority unit of its loads, then of its
    # drivers. An antenna diode has no output, so it takes the loads on its net.
    def loads(name):
        return [other for net in outputs[name] or inputs[name] for other, _ in net["sinks"] if other != name]

    def drivers(name):
        return [other for net in inputs[name] for other, _ in net["drivers"]]

    pending = [name for name in classes if name not in units]
    decided = collections.Counter()
    for how, neighbours in (("loads", loads), ("drivers", drivers)):
        while pending:
            votes = {}
            for name in pending:
                ballot = collections.Counter(units[other] for other in neighbours(name) if other in units)
                if ballot:
                    votes[name] = min(ballot, key=lambda unit: (-ballot[unit], unit))
            if not votes:
                break
            units.update(votes)
            decided[how] += len(votes)
            pending = [name for name in pending if name not in units]
    units.update((name, "top") for name in pending)
    decided["top"] = len(pending)
    progress("classified %d standard cells" % len(classes))

    # add up by class and unit
    def add(row, name):
        row[:] = [a + b for a, b in zip(row, [1, masters[cells[name]]["area"]] + power[name])]

    by_class = [[0] * 6 for _ in CLASSES]
    by_unit = collections.defaultdict(lambda: [[0] * 6 for _ in CLASSES])
    fill, macros, core = [0] * 6, [0] * 6, [0] * 6
    patterns = collections.Counter()
    for name, master in cells.items():
        if name in classes:
            kind, pattern = classes[name]
            add(by_class[kind], name)
            add(by_unit[units[name]][kind], name)
            patterns[(kind, pattern)] += 1
        if FILL.match(master) or masters[master]["kind"] == "BLOCK":
            add(fill if FILL.match(master) else macros, name)
        if masters[master]["kind"] == "CORE":
            add(core, name)
    cell_total = [sum(column) for column in zip(*by_class)]
    design_power = cell_total[5] + macros[5] + fill[5]
    if options.power and design_power <= 0:
        fail("%s: the power table adds up to no power" % options.power)
    if cell_total[0] + fill[0] != core[0] or abs(cell_total[1] + fill[1] - core[1]) > 1e-6 * core[1]:
        fail("class totals %d cells %.3f um2 do not match the DEF's %d standard cells %.3f um2"
             % (cell_total[0] + fill[0], cell_total[1] + fill[1], core[0], core[1]))

    # print the class table
    def watts(row):
        return " %10.4g %10.4g %10.4g %10.4g %6.2f" % (*row[2:], 100 * row[5] / design_power) if options.power else ""

    print("Standard cells by class (area share of standard cells without fill, power share of the design)")
    power_head = " %10s %10s %10s %10s %6s" % ("int_mW", "switch_mW", "leak_mW", "total_mW", "pwr%")
    print("%-30s %7s %11s %6s" % ("class", "count", "area_um2", "area%") + (power_head if options.power else ""))
    for index, row in enumerate(by_class + [cell_total]):
        label = "%d %s" % (index + 1, CLASSES[index]) if index < len(CLASSES) else "  standard cells"
        print("%-30s %7d %11.1f %6.2f" % (label, row[0], row[1], 100 * row[1] / cell_total[1]) + watts(row))
    for label, row in (("  macros", macros), ("  fill and decap (not above)", fill)):
        print("%-30s %7d %11.1f %6s" % (label, row[0], row[1], "-") + watts(row))
    if options.power:
        print("design total power %.4g mW" % design_power)

    # print the unit tables
    order = sorted(by_unit, key=lambda unit: (unit == "top", -sum(row[1] for row in by_unit[unit])))
    by_unit["total"] = by_class
    for title, field, form in (("count", 0, "%8d"), ("area um2", 1, "%8.0f")):
        print("\nUnits by class, %s" % title)
        print("%-18s" % "unit" + "".join("%8s" % label for label in SHORT + ["total"])
              + (" %9s" % "total_mW" if options.power and field else ""))
        for unit in order + ["total"]:
            row = [by_unit[unit][kind][field] for kind in range(len(CLASSES))]
            print("%-18s" % unit + "".join(form % value for value in row + [sum(row)])
                  + (" %9.4g" % sum(cell[5] for cell in by_unit[unit]) if options.power and field else ""))
    print("units taken from the name %d, from loads %d, from drivers %d, left at top %d"
          % (named, decided["loads"], decided["drivers"], decided["top"]))

    # list the naming patterns
    print("\nNaming patterns by class")
    for (kind, pattern), number in sorted(patterns.items()):
        print("  %-26s %-44s %7d" % (CLASSES[kind], pattern, number))

    # count tie loads by pin
    ties = [name for name, entry in classes.items() if entry[0] == 7]
    tie_nets = {id(net): net for name in ties for net in outputs[name]}
    fanout = collections.Counter(len(net["sinks"]) + net["ports"] for net in tie_nets.values())
    tie_loads = collections.Counter((cells[net["drivers"][0][0]], cells[sink], re.sub(r"\[\d+\]", "[*]", pin))
                                    for net in tie_nets.values() for sink, pin in net["sinks"])
    print("\nTie cells %d, distinct tie nets %d" % (len(ties), len(tie_nets)))
    print("  fanout " + ", ".join("%d: %d" % item for item in sorted(fanout.items())))
    for (tie, sink, pin), number in tie_loads.most_common():
        print("  %-14s drives %-44s %7d" % (tie, sink + "/" + pin, number))

    # count synthesis buffers on plain nets
    def ordinary(net):
        return net["use"] == "SIGNAL" and not net["ports"] and id(net) not in tie_nets

    print()
    for family in ("buf", "inv"):
        members = [name for name, entry in classes.items() if entry[0] == 3 and family in cells[name]]
        clean = sum(1 for name in members if all(map(ordinary, inputs[name] + outputs[name])))
        print("Synthesis %s cells %d, %d with input and output on ordinary signal nets"
              % (family, len(members), clean))

    if options.csv:
        with open(options.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["kind", "name", "count", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            rows = [("class", CLASSES[index], row) for index, row in enumerate(by_class)]
            rows += [("unit", unit, [sum(column) for column in zip(*by_unit[unit])]) for unit in order]
            for kind, label, row in rows:
                writer.writerow([kind, label, row[0], "%.3f" % row[1]]
                                + (["%.6g" % value for value in row[2:]] if options.power else [""] * 4))
        progress("wrote %s" % options.csv)


if __name__ == "__main__":
    main()
