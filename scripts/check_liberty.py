#!/usr/bin/env python3
"""Timing model check of Assabet-NCC"""

import argparse
import bisect
import re
import sys

# An arc passes within 2 ps or 0.5% of the flat figure, whichever is larger.
# A pin capacitance passes within 0.1 fF or 1%.
TOLERANCE_NS = 0.002
TOLERANCE_SHARE = 0.005
CAP_TOLERANCE_PF = 0.0001
CAP_TOLERANCE_SHARE = 0.01

CHECK_TYPES = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
OTHER_TYPES = {"rising_edge", "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("%s: cannot read near offset %d" % (path, position))
            break
        position = match.end()
        tokens.append(match.group(1) or match.group(2) or match.group(3))

    index = 0

    def expect(word):
        nonlocal index
        if index >= len(tokens) or tokens[index] != word:
            raise ValueError("%s: expected '%s' at token %d" % (path, word, index))
        index += 1

    def read_group(group, top=False):
        nonlocal index
        while index < len(tokens):
            name = tokens[index]
            if name == "}":
                index += 1
                return group
            index += 1
            if tokens[index] == ":":
                index += 1
                words = []
                while tokens[index] != ";":
                    words.append(tokens[index])
                    index += 1
                index += 1
                group.attrs[name] = " ".join(words).strip('"')
            elif tokens[index] == "(":
                index += 1
                args = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    index += 1
                    group.groups.append(read_group(Group(name, args)))
                else:
                    expect(";")
                    group.attrs.setdefault(name, args)
            else:
                raise ValueError("%s: cannot read '%s %s'" % (path, name, tokens[index]))
        if not top:
            raise ValueError("%s: the file ends inside a group" % path)
        return group

    top = read_group(Group("file", []), top=True)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d libraries, expected one" % (path, len(libraries)))
    return libraries[0]


def numbers(words):
    return [float(value) for value in ",".join(words).replace(" ", "").split(",") if value != ""]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = []
        for axis in ("index_1", "index_2"):
            words = group.attrs.get(axis, template.get(axis))
            if words is not None:
                self.indices.append(numbers(words))
        rows = [numbers([row]) for row in group.attrs["values"]]
        self.values = rows
        shape = [len(index) for index in self.indices]
        if not shape:
            ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(shape) == 1:
            ok = len(rows) == 1 and len(rows[0]) == shape[0]
        else:
            ok = len(rows) == shape[0] and all(len(row) == shape[1] for row in rows)
        if not ok:
            raise ValueError("table %s does not match its indices" % group.name)

    def at(self, point):
        """Value at {variable: value}, linear between and beyond the indices."""
        if not self.indices:
            return self.values[0][0]
        coordinates = []
        for number, index in enumerate(self.indices):
            variable = self.variables[number]
            if variable not in point:
                raise ValueError("no value given for the table variable %s" % variable)
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def pins_of(cell):
    found = []
    for group in cell.groups:
        if group.name == "pin":
            found.append(group)
        elif group.name == "bus":
            found.extend(pins_of(group))
    return found


def read_model(path):
    """Return the templates and the pins by name of a model."""
    library = parse_liberty(path)
    templates = {}
    for group in library.find("lu_table_template"):
        templates[group.args[0]] = group.attrs
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError("%s: %d cells, expected one" % (path, len(cells)))
    pins = {pin.args[0]: pin for pin in pins_of(cells[0])}
    return templates, pins


def model_arcs(templates, pins, loads):
    """Return {(kind, port, clock, check, edge): ns} at zero slew and the
    port's load, and the clock tree paths {(clock, type, edge): ns}."""
    arcs = {}
    trees = {}
    zero = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    for name, pin in pins.items():
        direction = pin.attrs.get("direction")
        groups = pin.find("timing")
        for timing in groups:
            kind = timing.attrs.get("timing_type")
            clock = timing.attrs.get("related_pin", "")
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                for edge in ("rise", "fall"):
                    for table in timing.find(edge + "_constraint"):
                        value = Table(table, templates).at(zero)
                        key = ("input", name, clock, check, edge)
                        arcs[key] = max(value, arcs.get(key, value))
            elif kind == "rising_edge":
                if name not in loads:
                    raise ValueError("no load is known for the output %s" % name)
                point = dict(zero, total_output_net_capacitance=loads[name])
                early = "sdf_cond" in timing.attrs
                late_only = not any("sdf_cond" in other.attrs for other in groups
                                    if other.attrs.get("timing_type") == "rising_edge"
                                    and other.attrs.get("related_pin") == clock)
                sides = ["min"] if early else (["max", "min"] if late_only else ["max"])
                for edge in ("rise", "fall"):
                    for table in timing.find("cell_" + edge):
                        value = Table(table, templates).at(point)
                        for side in sides:
                            key = ("output", name, clock, side, edge)
                            choose = max if side == "max" else min
                            arcs[key] = choose(value, arcs.get(key, value))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    for table in timing.find("cell_" + edge):
                        trees[(name, kind, edge)] = Table(table, templates).at(zero)
            elif kind not in OTHER_TYPES:
                raise ValueError("pin %s has a timing group of type %s, which the check does not read" % (name, kind))
        if direction not in ("input", "output"):
            raise ValueError("pin %s has direction %s" % (name, direction))
    return arcs, trees


def read_flat(path):
    """Return the flat figures {(kind, port, clock, check, edge): ns} and the
    capacitances of each port's net {port: {Pin|Wire|Total: (low, high)}}."""
    figures = {}
    nets = {}
    with open(path) as flat:
        for number, line in enumerate(flat, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] in ("input", "output") and len(words) == 6:
                figures[tuple(words[:5])] = float(words[5])
            elif words[0] == "net" and len(words) == 6:
                text = words[5]
                found = {}
                value = r"([0-9.]+(?:[eE][+-]?[0-9]+)?)"
                for label in ("Pin", "Wire", "Total"):
                    match = re.search(label + r" capacitance: " + value + "(?:-" + value + ")?", text)
                    if not match:
                        raise ValueError("%s:%d: no %s capacitance for %s" % (path, number, label.lower(), words[1]))
                    low = float(match.group(1))
                    found[label] = (low, float(match.group(2)) if match.group(2) else low)
                nets[words[1]] = found
            else:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if not figures:
        raise ValueError("%s holds no flat figures" % path)
    return figures, nets


def within(model, flat, tolerance, share):
    return abs(model - flat) <= max(tolerance, share * abs(flat))


def check_corner(corner, lib_path, flat_path, summary):
    print("check_liberty: %s corner, %s against %s" % (corner, lib_path, flat_path))
    failures = []
    templates, pins = read_model(lib_path)
    figures, nets = read_flat(flat_path)

    # Read each output's tables at its whole load: the external load and the
    # port's own wire, which the model gives as the pin's capacitance.
    loads = {}
    for name, pin in pins.items():
        if pin.attrs.get("direction") == "output" and name in nets:
            loads[name] = nets[name]["Pin"][1] + nets[name]["Wire"][1]
    arcs, trees = model_arcs(templates, pins, loads)

    largest = {}
    compared = 0
    for key in sorted(set(arcs) | set(figures)):
        label = "%s %s %s %s %s" % (corner, key[1], key[2], key[3], key[4])
        if key not in figures:
            failures.append("%s: the model has an arc that flat timing has not (%.4f ns)" % (label, arcs[key]))
            continue
        if key not in arcs:
            failures.append("%s: flat timing has a path (%.4f ns) that the model has no arc for" % (label, figures[key]))
            continue
        compared += 1
        difference = arcs[key] - figures[key]
        kind = key[3]
        if abs(difference) > abs(largest.get(kind, (0.0,))[0]):
            largest[kind] = (difference, key[1], key[4])
        if not within(arcs[key], figures[key], TOLERANCE_NS, TOLERANCE_SHARE):
            failures.append("%s: model %.4f ns, flat %.4f ns" % (label, arcs[key], figures[key]))

    # Pin capacitance: an input's whole net, low and high against the lesser
    # and greater of the model's rise and fall values, and an output's own wire.
    capacitances = 0
    for name, pin in sorted(pins.items()):
        if name not in nets:
            failures.append("%s %s: no flat capacitance" % (corner, name))
            continue
        try:
            if pin.attrs.get("direction") == "input":
                model = sorted(float(pin.attrs[key]) for key in ("rise_capacitance", "fall_capacitance"))
                flat = list(nets[name]["Total"])
            else:
                model = [float(pin.attrs["capacitance"])]
                flat = [nets[name]["Wire"][1]]
        except KeyError as missing:
            failures.append("%s %s: no %s" % (corner, name, missing))
            continue
        capacitances += 1
        if not all(within(value, expected, CAP_TOLERANCE_PF, CAP_TOLERANCE_SHARE) for value, expected in zip(model, flat)):
            failures.append("%s %s capacitance: model %s pF, flat %s pF"
                            % (corner, name, "-".join("%.6f" % value for value in model),
                               "-".join("%.6f" % value for value in flat)))

    for kind in ("setup", "hold", "max", "min"):
        if kind in largest:
            difference, port, edge = largest[kind]
            print("check_liberty: %s corner, largest %s difference %+.4f ns (%s %s)" % (corner, kind, difference, port, edge))
    print("check_liberty: %s corner, %d arcs and %d capacitances compared, %d failed"
          % (corner, compared, capacitances, len(failures)))

    # worst figures of the model, by clock
    for clock in sorted({key[2] for key in arcs}):
        for kind, choose in (("setup", max), ("hold", max), ("max", max), ("min", min)):
            chosen = [(value, key) for key, value in arcs.items() if key[2] == clock and key[3] == kind]
            if chosen:
                value, key = choose(chosen)
                summary.append((corner, clock, kind, value, "%s %s" % (key[1], key[4])))
        for kind in ("max_clock_tree_path", "min_clock_tree_path"):
            if (clock, kind, "rise") in trees:
                summary.append((corner, clock, kind, trees[(clock, kind, "rise")], clock + " rise"))
    return failures


def spoil(source, copy):
    """Write a copy of a model with the first setup arc 50 ps shorter."""
    with open(source) as model:
        lines = model.read().split("\n")
    pin = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if "timing_type : setup_rising" in line:
            for later in range(number + 1, len(lines)):
                if "rise_constraint" in lines[later] and "values(" in lines[later + 1]:
                    values = re.search(r'values\("([^"]*)"', lines[later + 1])
                    words = values.group(1).split(",")
                    words[0] = "%.5f" % (float(words[0]) - 0.05)
                    lines[later + 1] = lines[later + 1].replace(values.group(1), ",".join(words), 1)
                    related = next(re.search(r'related_pin : "([^"]+)"', lines[back]).group(1)
                                   for back in range(number, 0, -1) if "related_pin" in lines[back])
                    with open(copy, "w") as out:
                        out.write("\n".join(lines))
                    print("check_liberty: spoiled copy written to %s" % copy)
                    print("spoiled %s %s %s setup rise" % (corner_of(source), pin, related))
                    return
    sys.exit("check_liberty: %s has no setup arc to spoil" % source)


def corner_of(path):
    match = re.search(r"_([a-z]+)\.lib$", path)
    return match.group(1) if match else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"),
                        help="a corner, its model and its flat figures")
    parser.add_argument("--spoil", nargs=2, metavar=("LIBERTY", "COPY"),
                        help="write a copy of a model with one arc changed, and stop")
    args = parser.parse_args()
    if args.spoil:
        spoil(*args.spoil)
        return
    if not args.corner:
        parser.error("no --corner given")

    failures = []
    summary = []
    for corner, lib_path, flat_path in args.corner:
        try:
            failures.extend(check_corner(corner, lib_path, flat_path, summary))
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append("%s: %s" % (corner, error))

    names = {"setup": "worst setup", "hold": "worst hold", "max": "latest output", "min": "earliest output",
             "max_clock_tree_path": "latest insertion", "min_clock_tree_path": "earliest insertion"}
    print("\n%-6s %-9s %-18s %8s  %s" % ("corner", "clock", "figure", "ns", "pin"))
    for corner, clock, kind, value, where in summary:
        print("%-6s %-9s %-18s %8.4f  %s" % (corner, clock, names[kind], value, where))
    print()
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        print("check_liberty: FAIL, %d items" % len(failures))
        sys.exit(1)
    print("check_liberty: PASS, every arc within %.0f ps or %.1f%% of flat timing"
          % (TOLERANCE_NS * 1000, TOLERANCE_SHARE * 100))


if __name__ == "__main__":
    main()
