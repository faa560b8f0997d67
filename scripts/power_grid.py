#!/usr/bin/env python3
"""Power grid checks of Assabet-NCC"""

import argparse
import csv
import json
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

import numpy as np

SETTINGS = ["cell_lef", "sram_lef", "target_utilization"]
NETS = ["VDD", "VSS"]
TILE = 5.0
VIA_TILE = 20.0
EPSILON = 0.0015
# largest current between two nodes of one source area, in A: the solver
# leaves a few nA between held nodes, while a segment out of a tap carries mA
SOURCE_CURRENT = 1e-7
# A node that the solver does not hold balances its currents for some choice
# of directions, since the report gives magnitudes only. Rounded to four
# digits, a free node of release run E's grid kept at most 0.04% of its
# current unbalanced, and a held node of a landing at least 1%.
HELD_SHARE = 0.002
# largest current allowed on a segment whose width is unknown, in A
UNMATCHED_CURRENT = 1e-6
CELL_PIN_LAYER = "Metal1"
UTILIZATION_TOLERANCE = 0.03
IR_LIMIT_PCT = 1.6
POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
# cut layer of the chip's vias onto the tap landings
TAP_VIA_LAYER = "TopVia2"
TITLE_FONT = "DejaVu-Sans"
SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VDDARRAY!", "VSS!"}

# Maximum DC currents for 11 years at 105 C, from "SG13G2 Process
# Specification", Rev. 1.2, section 2.15. A wire no wider than the narrow
# width is held to the fixed current, not to the figure per um of width.
WIRE_LIMITS = {
    # mA/um, narrow width in um, mA up to that width
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.30, 0.60),
    "Metal3": (2.0, 0.30, 0.60),
    "Metal4": (2.0, 0.30, 0.60),
    "Metal5": (2.0, 0.30, 0.60),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
# mA a cut
CUT_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]


class InputError(Exception):
    pass


def say(message):
    print("power_grid: " + message, flush=True)


def need(path):
    if not os.path.exists(path):
        raise InputError("missing input " + path)
    return path


def read_settings(path):
    script = "source {%s}\n" % need(path)
    for name in SETTINGS:
        script += "puts \"%s\\t$%s\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError("cannot source %s: %s" % (path, result.stderr.strip()))
    return dict(line.split("\t", 1) for line in result.stdout.strip().split("\n"))


# cell views

def read_macro_pins(paths, pin_names):
    """Return the size, class and supply pin rectangles of every macro."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                # Sites are defined at the left margin, and named again inside macros.
                if words[0] == "MACRO" or line.startswith("SITE"):
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1] if words[1] in pin_names else None
                    if pin:
                        macro["pins"][pin] = []
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    macro["pins"][pin].append((layer, *[float(value) for value in words[1:5]]))
                elif pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    return macros


# layout

def def_sections(path, wanted):
    """Yield (section, statement words) of the wanted DEF sections."""
    section = None
    words = []
    with open(need(path)) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in wanted:
                    section = head
                elif head in ("UNITS", "ROW"):
                    yield head, stripped.split()
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words
                words = []


def via_rects(words, dbu):
    """Return the layers, cut count and layer rectangles of a generated DEF via."""
    keys = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            keys[words[index + 1]] = index + 2
            index += 2
        else:
            index += 1
    if "VIARULE" not in keys or "ORIGIN" in keys or "OFFSET" in keys or "PATTERN" in keys:
        raise InputError("via %s: only plain generated vias are read" % words[1])

    def numbers(key, count):
        return [float(value) / dbu for value in words[keys[key]:keys[key] + count]]

    bottom, cut_layer, top = words[keys["LAYERS"]:keys["LAYERS"] + 3]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    # A via of one cut is written without ROWCOL.
    rows, columns = [int(value) for value in words[keys["ROWCOL"]:keys["ROWCOL"] + 2]] if "ROWCOL" in keys else (1, 1)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return {
        "bottom": bottom, "cut_layer": cut_layer, "top": top, "cuts": rows * columns,
        "rects": {
            bottom: (half_x + enclosure[0], half_y + enclosure[1]),
            top: (half_x + enclosure[2], half_y + enclosure[3]),
        },
    }


def transform(rect, origin, orient, size):
    if orient not in ("N", "S", "FN", "FS"):
        raise InputError("macro orientation %s is not read" % orient)
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_layout(path, macros):
    """Read rows, components, supply pins, vias and special wires of the DEF."""
    layout = {"rows": [], "components": [], "taps": {net: [] for net in NETS},
              "vias": {}, "shapes": {net: [] for net in NETS}, "via_instances": {net: [] for net in NETS},
              "net_pins": {}}
    dbu = None
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    for section, words in def_sections(path, wanted):
        if section == "UNITS":
            dbu = float(words[3])
        elif section == "ROW":
            layout["rows"].append(words)
        elif section == "VIAS" and words[0] == "-":
            layout["vias"][words[1]] = via_rects(words, dbu)
        elif section == "COMPONENTS" and words[0] == "-":
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    origin = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
                    layout["components"].append((words[1], words[2], origin, words[at + 5]))
        elif section == "PINS" and words[0] == "-" and words[1] in NETS:
            read_supply_pin(words, dbu, layout)
        elif section == "SPECIALNETS" and words[0] == "-" and words[1] in NETS:
            read_special_net(words, dbu, layout)
    if dbu is None:
        raise InputError("%s has no UNITS line" % path)
    layout["dbu"] = dbu

    # add the supply pins of the macros
    for name, master, origin, orient in layout["components"]:
        macro = macros.get(master)
        if macro is None:
            raise InputError("no LEF view of %s (%s)" % (master, name))
        if not macro["class"].startswith("BLOCK"):
            continue
        for net in NETS:
            for pin in layout["net_pins"].get(net, []):
                for layer, *rect in macro["pins"].get(pin, []):
                    box = transform(rect, origin, orient, macro["size"])
                    layout["shapes"][net].append((layer, *box, "macro pin"))
    return layout


def read_supply_pin(words, dbu, layout):
    net = words[1]
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            rect = [float(words[index + k]) / dbu for k in (3, 4, 7, 8)]
            index += 9
        elif words[index] in ("FIXED", "PLACED"):
            x = float(words[index + 2]) / dbu
            y = float(words[index + 3]) / dbu
            if words[index + 5] != "N":
                raise InputError("supply pin %s: orientation %s is not read" % (net, words[index + 5]))
            box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            layout["taps"][net].append((layer, *box))
            layout["shapes"][net].append((layer, *box, "tap"))
            index += 6
        else:
            index += 1


def read_special_net(words, dbu, layout):
    net = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append(words[index + 2])
        index += 4
    layout["net_pins"][net] = pins

    # split the routing into its ROUTED and NEW pieces
    pieces = []
    for word in words[index:]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            if pieces and pieces[-1][-1:] == ["+"]:
                pieces[-1].pop()
            pieces.append([])
        elif pieces:
            pieces[-1].append(word)
    for piece in pieces:
        read_wire(net, piece, dbu, layout)


def read_wire(net, piece, dbu, layout):
    layer = piece[0]
    width = float(piece[1]) / dbu
    points = []
    vias = []
    index = 2
    while index < len(piece):
        word = piece[index]
        if word == "+":
            if piece[index + 1] == "SHAPE":
                index += 3
                continue
            raise InputError("special wire option %s on %s is not read" % (piece[index + 1], net))
        if word == "(":
            end = piece.index(")", index)
            values = piece[index + 1:end]
            x = points[-1][0] if values[0] == "*" else float(values[0]) / dbu
            y = points[-1][1] if values[1] == "*" else float(values[1]) / dbu
            if len(values) > 2 and float(values[2]) != 0:
                raise InputError("special wire extension on %s is not read" % net)
            points.append((x, y))
            index = end + 1
            continue
        if word == ";":
            break
        if word in layout["vias"] and points:
            vias.append((word, points[-1]))
            index += 1
            continue
        raise InputError("cannot parse special wire of %s near '%s'" % (net, word))
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 != x2 and y1 != y2:
            raise InputError("diagonal special wire on %s" % net)
        half = width / 2
        if y1 == y2:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        layout["shapes"][net].append((layer, *rect, "wire"))
    for name, (x, y) in vias:
        via = layout["vias"][name]
        index = len(layout["via_instances"][net])
        layout["via_instances"][net].append((name, x, y))
        for via_layer, (half_x, half_y) in via["rects"].items():
            layout["shapes"][net].append((via_layer, x - half_x, y - half_y, x + half_x, y + half_y, "via"))


class ShapeIndex:
    """Rectangles of one net by layer, bucketed in square tiles."""

    def __init__(self, shapes):
        self.shapes = shapes
        self.tiles = {}
        for number, (layer, x1, y1, x2, y2, _) in enumerate(shapes):
            for i in range(int(x1 // TILE), int(x2 // TILE) + 1):
                for j in range(int(y1 // TILE), int(y2 // TILE) + 1):
                    self.tiles.setdefault((layer, i, j), []).append(number)

    def containing(self, layer, x, y):
        found = []
        for number in self.tiles.get((layer, int(x // TILE), int(y // TILE)), []):
            _, x1, y1, x2, y2, _ = self.shapes[number]
            if x1 - EPSILON <= x <= x2 + EPSILON and y1 - EPSILON <= y <= y2 + EPSILON:
                found.append(number)
        return found


def width_across(shape, horizontal):
    _, x1, y1, x2, y2, _ = shape
    return (y2 - y1) if horizontal else (x2 - x1)


def along(shape, horizontal):
    _, x1, y1, x2, y2, _ = shape
    return (x2 - x1 >= y2 - y1) if horizontal else (y2 - y1 >= x2 - x1)


def segment_width(index, numbers, horizontal):
    """Width of the conductor that carries a segment through the given shapes.

    Shapes that run along the segment give their width across it, the widest
    one counting. A segment that only crosses shapes, as a strap crosses a bar,
    takes the narrowest of them."""
    shapes = [index.shapes[number] for number in numbers]
    running = [width_across(shape, horizontal) for shape in shapes if along(shape, horizontal)]
    if running:
        return max(running)
    return min(width_across(shape, horizontal) for shape in shapes)


# sign-off results

def read_segments(path):
    segments = []
    with open(need(path)) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise InputError("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(rows, 2):
            try:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6])))
            except (IndexError, ValueError):
                raise InputError("%s:%d: cannot parse '%s'" % (path, number, ",".join(row)))
    return segments


def read_voltages(path):
    points = []
    with open(need(path)) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or header[-1] != "Voltage":
            raise InputError("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(rows, 2):
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError("%s:%d: cannot parse '%s'" % (path, number, ",".join(row)))
    return np.array(points)


def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as report_file:
        report = json.load(report_file)
    if "ir" not in report.get("checks", {}) or "power" not in report.get("checks", {}):
        raise InputError("%s/report.json holds no power and ir checks" % folder)
    return report


# tap currents

def held(currents):
    """Whether a node with these segment currents is held by the solver.

    The tap layer carries no cell pins, so a node that the solver does not
    hold obeys Kirchhoff's current law: its currents balance for some choice
    of directions. A node whose currents cannot balance is held."""
    reachable = {0.0}
    for current in currents:
        reachable = {total + current for total in reachable} | {total - current for total in reachable}
        if len(reachable) > 4096:
            reachable = set(sorted(reachable, key=abs)[:4096])
    return min(abs(total) for total in reachable) > max(SOURCE_CURRENT, HELD_SHARE * sum(currents))


def tap_currents(net, segments, layout):
    """Current entering at each tap of a net.

    The solver holds the nodes of a source at the supply. The source is taken
    as the nodes of the tap's layer inside the landing whose currents cannot
    balance, together with the nodes that join them over segments carrying
    no current, and the tap's current is what leaves that set. A held node
    may lie on a finger of a slit bar that no zero-current segment joins to
    the others, so each node is judged by its own balance. The sum over the
    taps is compared with the supply current, which shows a landing that is
    not where the solver fed the grid."""
    incident = {}
    for segment in segments:
        for end in (segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5]):
            incident.setdefault(end, []).append(abs(segment[6]))
    results = []
    for layer, x1, y1, x2, y2 in layout["taps"][net]:
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        reach = 2 * (y2 - y1)
        near = [segment for segment in segments
                if min(abs(segment[1] - centre[0]), abs(segment[4] - centre[0])) <= reach
                and min(abs(segment[2] - centre[1]), abs(segment[5] - centre[1])) <= reach]
        nodes = {(segment[0], segment[1], segment[2]) for segment in near} | \
                {(segment[3], segment[4], segment[5]) for segment in near}
        landing = [node for node in nodes
                   if node[0] == layer and x1 - EPSILON <= node[1] <= x2 + EPSILON
                   and y1 - EPSILON <= node[2] <= y2 + EPSILON]
        if not landing:
            raise InputError("no %s node at the %s tap at %.1f %.1f" % (layer, net, *centre))
        source = {node for node in landing if held(incident[node])}
        if not source:
            raise InputError("no %s node at the %s tap at %.1f %.1f is held by the solver" % (layer, net, *centre))
        grown = True
        while grown:
            grown = False
            for segment in near:
                ends = (segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5])
                if abs(segment[6]) < SOURCE_CURRENT and (ends[0] in source) != (ends[1] in source):
                    source.update(ends)
                    grown = True
        total = sum(abs(segment[6]) for segment in near
                    if ((segment[0], segment[1], segment[2]) in source) !=
                    ((segment[3], segment[4], segment[5]) in source))
        results.append({"net": net, "x": centre[0], "y": centre[1], "layer": layer,
                        "width": x2 - x1, "nodes": len(source), "current": total})
    return results


# current density

def segment_densities(net, segments, layout):
    """Return the metal segments with their width, and the load of every via."""
    index = ShapeIndex(layout["shapes"][net])
    metal = []
    via_current = {}
    unmatched = []
    for segment in segments:
        layer0, x0, y0, layer1, x1, y1, current = segment
        if layer0 == layer1:
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            both = set(index.containing(layer0, x0, y0)) & set(index.containing(layer0, x1, y1))
            if both:
                width = segment_width(index, both, horizontal)
            else:
                widths = []
                for x, y in ((x0, y0), (x1, y1)):
                    numbers = index.containing(layer0, x, y)
                    if numbers:
                        widths.append(segment_width(index, numbers, horizontal))
                if len(widths) < 2:
                    unmatched.append(segment)
                    continue
                width = min(widths)
            metal.append((layer0, (x0 + x1) / 2, (y0 + y1) / 2, abs(current), width, net))
            continue

        # A via connection belongs to the nearest via of its two layers. The
        # solver joins a via to nearby nodes of each layer, which can lie a
        # few microns outside the via's own pads.
        found = None
        nearest = VIA_TILE
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        for number, (name, vx, vy) in via_candidates(layout, net, *middle):
            via = layout["vias"][name]
            if {via["bottom"], via["top"]} != {layer0, layer1}:
                continue
            distance = math.hypot(middle[0] - vx, middle[1] - vy)
            if distance < nearest:
                found = number
                nearest = distance
        if found is None:
            unmatched.append(segment)
            continue
        via_current[found] = via_current.get(found, 0.0) + abs(current)

    vias = []
    for number, current in via_current.items():
        name, x, y = layout["via_instances"][net][number]
        via = layout["vias"][name]
        vias.append((via["cut_layer"], x, y, current, via["cuts"], net))
    return metal, vias, unmatched


def via_candidates(layout, net, x, y):
    """Via instances of a net near a point, from a tile index built once."""
    cache = layout.setdefault("via_tiles", {})
    if net not in cache:
        tiles = {}
        for number, (name, vx, vy) in enumerate(layout["via_instances"][net]):
            tiles.setdefault((int(vx // VIA_TILE), int(vy // VIA_TILE)), []).append((number, (name, vx, vy)))
        cache[net] = tiles
    tiles = cache[net]
    i, j = int(x // VIA_TILE), int(y // VIA_TILE)
    for di in (-1, 0, 1):
        for dj in (-1, 0, 1):
            yield from tiles.get((i + di, j + dj), [])


def wire_limit(layer, width):
    """Return a wire's current limit in mA, with the figure and unit that set it."""
    if layer not in WIRE_LIMITS:
        raise InputError("no current limit for the wire layer " + layer)
    per_um, narrow, fixed = WIRE_LIMITS[layer]
    if narrow is not None and width <= narrow:
        return fixed, fixed, "mA"
    return per_um * width, per_um, "mA/um"


def cut_limit(layer):
    if layer not in CUT_LIMITS:
        raise InputError("no current limit for the cut layer " + layer)
    return CUT_LIMITS[layer]


def segment_loads(metal, vias):
    """Use of every metal segment and via at the scaled power.

    Each load is (layer, x, y, share of the allowed current, use, unit,
    limit, net, width or cuts), with use and limit in the unit."""
    loads = []
    for layer, x, y, current, width, net in metal:
        limit, figure, unit = wire_limit(layer, width)
        scaled = POWER_SCALE * current * 1e3
        use = scaled / width if unit == "mA/um" else scaled
        loads.append((layer, x, y, scaled / (LIMIT_SHARE * limit), use, unit, figure, net, width))
    for layer, x, y, current, cuts, net in vias:
        limit = cut_limit(layer)
        use = POWER_SCALE * current * 1e3 / cuts
        loads.append((layer, x, y, use / (LIMIT_SHARE * limit), use, "mA/cut", limit, net, cuts))
    return loads


def density_table(loads, taps):
    """Worst load of each layer and of the tap landings at the scaled power."""
    worst = {}
    for load in loads:
        if load[0] not in worst or load[3] > worst[load[0]][3]:
            worst[load[0]] = load
    rows = []
    for layer, x, y, ratio, use, unit, limit, net, size in worst.values():
        if unit == "mA/cut":
            where = "%s %.1f %.1f, %d cuts" % (net, x, y, size)
        else:
            where = "%s %.1f %.1f, %.2f um wide" % (net, x, y, size)
        rows.append({"layer": layer, "unit": unit, "limit": limit, "use": use, "ratio": ratio, "where": where})
    rows.sort(key=lambda row: STACK.index(row["layer"]))

    landings = []
    for tap in taps:
        limit, figure, unit = wire_limit(tap["layer"], tap["width"])
        scaled = POWER_SCALE * tap["current"] * 1e3
        landings.append({"layer": "tap landing", "unit": unit, "limit": figure, "use": scaled / tap["width"],
                         "ratio": scaled / (LIMIT_SHARE * limit),
                         "where": "%s %.1f %.1f, %.1f um wide" % (tap["net"], tap["x"], tap["y"], tap["width"])})
    if landings:
        rows.append(max(landings, key=lambda row: row["ratio"]))
    return rows


def tap_via_cuts(current):
    """Fewest chip vias onto a landing that keep a tap's current at 1.25 times within the allowed share."""
    return math.ceil(POWER_SCALE * current * 1e3 / (LIMIT_SHARE * cut_limit(TAP_VIA_LAYER)))


# utilization

def utilization(layout, macros):
    dbu = layout["dbu"]
    cell_area = 0.0
    macro_area = 0.0
    for name, master, origin, orient in layout["components"]:
        macro = macros[master]
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif macro["class"] != "CORE SPACER":
            cell_area += area
    if not layout["rows"]:
        raise InputError("the DEF has no rows")

    # take the core as the box around the rows
    x1 = y1 = math.inf
    x2 = y2 = -math.inf
    for words in layout["rows"]:
        x, y = float(words[3]) / dbu, float(words[4]) / dbu
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / dbu
        if words[2] not in macros:
            raise InputError("no LEF view of the site " + words[2])
        site_width, site_height = macros[words[2]]["size"]
        x1, y1 = min(x1, x), min(y1, y)
        x2 = max(x2, x + (count_x - 1) * step_x + site_width)
        y2 = max(y2, y + count_y * site_height)
    return cell_area, macro_area, (x1, y1, x2, y2)


# pictures

def colour_map(values):
    """Map values in 0..1 from blue through green and yellow to red."""
    stops = np.array([0.0, 0.33, 0.66, 1.0])
    colours = np.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, image):
    """Write an RGB image (rows from the top) as an 8-bit PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))


def draw_map(path, die, points, values, layout, pixel, spread=0):
    """Draw the largest value in each pixel over the die, with the macros in grey.

    Values run from 0 to 1 over the scale bar. A spread of a few pixels keeps
    single hot segments visible."""
    columns = int(math.ceil(die[0] / pixel))
    rows = int(math.ceil(die[1] / pixel))
    grid = np.full((rows, columns), -1.0)
    i = np.clip((points[:, 0] / pixel).astype(int), 0, columns - 1)
    j = np.clip((points[:, 1] / pixel).astype(int), 0, rows - 1)
    np.maximum.at(grid, (j, i), values)
    if spread:
        padded = np.pad(grid, spread, constant_values=-1.0)
        for dj in range(2 * spread + 1):
            for di in range(2 * spread + 1):
                grid = np.maximum(grid, padded[dj:dj + rows, di:di + columns])
    image = np.full((rows, columns, 3), 255.0)
    for name, master, origin, orient in layout["components"]:
        if master in layout["block_sizes"]:
            width, height = layout["block_sizes"][master]
            image[int(origin[1] / pixel):int((origin[1] + height) / pixel),
                  int(origin[0] / pixel):int((origin[0] + width) / pixel)] = 200.0
    filled = grid >= 0
    image[filled] = colour_map(grid[filled])

    # add a scale bar along the bottom, from zero to full scale
    bar = colour_map(np.linspace(0.0, 1.0, columns))
    image = np.concatenate([image[::-1], np.full((4, columns, 3), 255.0), np.repeat(bar[None], 12, axis=0)])
    write_png(path, image)


def die_size(layout):
    right = max(shape[3] for net in NETS for shape in layout["shapes"][net])
    top = max(shape[4] for net in NETS for shape in layout["shapes"][net])
    return right, top


def label_picture(path, title, low, high):
    """Put title lines above a map and the ends of its scale below it."""
    command = ["convert", path, "-background", "white", "-fill", "black", "-font", TITLE_FONT, "-pointsize", "11",
               "-gravity", "north", "-splice", "0x%d" % (14 * len(title) + 4),
               "-annotate", "+0+2", "\n".join(title),
               "-gravity", "south", "-splice", "0x15",
               "-gravity", "southwest", "-annotate", "+3+1", low,
               "-gravity", "southeast", "-annotate", "+3+1", high, "-alpha", "off", "-strip", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise InputError("cannot run ImageMagick's convert: %s" % error)
    if result.returncode != 0:
        raise InputError("convert failed on %s: %s" % (path, result.stderr.strip()))


def run_label(args):
    if args.commit:
        return "run %s, layout %s" % (args.run_name, args.commit)
    return "run %s" % args.run_name


def ir_picture(args, data, net, path, pixel):
    """Draw a net's static drop at the workload, with the IR limit at full scale."""
    voltages = read_voltages(os.path.join(args.signoff, "ir", net + ".voltage.csv"))
    volts = supply_volts(data["report"])
    drop = (volts - voltages[:, 2]) if net == "VDD" else voltages[:, 2]
    full_scale = IR_LIMIT_PCT / 100 * volts
    draw_map(path, data["die"], voltages[:, :2], drop / full_scale, data["layout"], pixel)
    label_picture(path, ["%s static IR drop at %.1f mW" % (net, data["report"]["figures"]["power_mw"]),
                         run_label(args)], "0 mV", "%.1f mV" % (1e3 * full_scale))
    say("  %s: drop 0 to %.1f mV, scale 0 to %.1f mV (the limit), %s"
        % (net, 1e3 * drop.max(), 1e3 * full_scale, path))


def density_picture(args, data, loads, name, path, pixel, spread):
    """Draw loads as shares of their allowed current, 100% at full scale."""
    points = np.array([(load[1], load[2]) for load in loads])
    ratios = np.array([load[3] for load in loads])
    draw_map(path, data["die"], points, ratios, data["layout"], pixel, spread=spread)
    power = POWER_SCALE * data["report"]["figures"]["power_mw"]
    label_picture(path, ["%s current density at %.1f mW" % (name, power), run_label(args)],
                  "0", "%d%% of limit" % round(100 * LIMIT_SHARE))
    say("  %s: density up to %.0f%% of the allowed, scale 0 to 100%%, %s" % (name, 100 * ratios.max(), path))


# checks

def supply_volts(report):
    figures = report["figures"]
    return figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1e3


def ir_drops(report):
    """Return each net's worst drop from sign-off's ir check: percent, mV and place."""
    drops = {}
    for net in NETS:
        items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/" + net]
        match = re.match(r"([\d.]+) %.*?([\d.]+) mV at (.*)", items[0]["text"]) if items else None
        if not match:
            raise InputError("report.json has no readable IR drop of %s" % net)
        drops[net] = float(match.group(1)), float(match.group(2)), match.group(3)
    return drops


def check_taps(args, data):
    say("tap currents at the workload")
    rows = []
    for net in NETS:
        rows += tap_currents(net, data["segments"][net], data["layout"])
    figures = data["report"]["figures"]
    volts = supply_volts(data["report"])
    supply_ma = figures["power_mw"] / volts
    ok = True
    with open(os.path.join(args.out, "taps.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "x_um", "y_um", "current_ma", "current_ma_at_1p25", "share_pct", "tap_via_cuts"])
        for net in NETS:
            total = sum(row["current"] for row in rows if row["net"] == net) * 1e3
            for row in rows:
                if row["net"] != net:
                    continue
                current = row["current"] * 1e3
                row["share"] = current / total
                row["cuts"] = tap_via_cuts(row["current"])
                writer.writerow([net, "%.2f" % row["x"], "%.2f" % row["y"], "%.2f" % current,
                                 "%.2f" % (POWER_SCALE * current), "%.1f" % (100 * row["share"]), row["cuts"]])
                say("  %s tap at %8.2f %8.2f  %6.1f mA  (%.1f%%), at least %d %s cuts"
                    % (net, row["x"], row["y"], current, 100 * row["share"], row["cuts"], TAP_VIA_LAYER))
            # The taps of a net must carry its whole current, or a source area was missed.
            gap = abs(total - supply_ma) / supply_ma
            say("  %s taps carry %.1f mA in all, against %.1f mA from %.1f mW at %.2f V"
                % (net, total, supply_ma, figures["power_mw"], volts))
            if gap > 0.02:
                say("  %s: the taps miss %.1f%% of the supply current" % (net, 100 * gap))
                ok = False
    data["taps"] = rows
    say("taps: %s, table in %s" % ("PASS" if ok else "FAIL", os.path.join(args.out, "taps.csv")))
    return ok


def check_density(args, data):
    say("current density at %.2f times the workload power, against %d%% of the process limits"
        % (POWER_SCALE, round(100 * LIMIT_SHARE)))
    metal = []
    vias = []
    unmatched = 0
    for net in NETS:
        say("  %s: finding the width of %d segments" % (net, len(data["segments"][net])))
        net_metal, net_vias, net_unmatched = segment_densities(net, data["segments"][net], data["layout"])
        metal += net_metal
        vias += net_vias

        # Metal1 segments off the rails lie in the cells' own pins, which
        # the library answers for, so they are counted and left out.
        in_cells = [segment for segment in net_unmatched if segment[0] == segment[3] == CELL_PIN_LAYER]
        largest = max((abs(segment[6]) for segment in in_cells), default=0.0)
        say("  %s: %d segments in cell pins left out, carrying up to %.3f mA"
            % (net, len(in_cells), 1e3 * largest))
        for segment in net_unmatched:
            if segment[0] != segment[3] or segment[0] != CELL_PIN_LAYER and abs(segment[6]) > UNMATCHED_CURRENT:
                unmatched += 1
                if unmatched <= 5:
                    say("  %s: no shape holds %s" % (net, ",".join(str(value) for value in segment)))
    data["loads"] = segment_loads(metal, vias)
    narrow = sum(1 for load in data["loads"] if load[5] == "mA")
    say("  %d wire segments at or under the narrow width, held to the fixed current" % narrow)
    rows = density_table(data["loads"], data.get("taps", []))
    data["density"] = rows

    ok = unmatched == 0
    if unmatched:
        say("  %d segments above %.0e A lie on no shape of the layout" % (unmatched, UNMATCHED_CURRENT))
    with open(os.path.join(args.out, "density.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["layer", "unit", "limit", "allowed", "worst", "use_pct_of_allowed", "use_pct_of_limit",
                         "where"])
        for row in rows:
            allowed = LIMIT_SHARE * row["limit"]
            writer.writerow([row["layer"], row["unit"], row["limit"], "%.3f" % allowed, "%.4f" % row["use"],
                             "%.1f" % (100 * row["ratio"]), "%.1f" % (100 * LIMIT_SHARE * row["ratio"]),
                             row["where"]])
            verdict = "over" if row["ratio"] > 1 else "ok"
            say("  %-12s %-7s worst %8.4f of %6.3f allowed (%5.1f%%, %5.1f%% of the limit) %-4s at %s"
                % (row["layer"], row["unit"], row["use"], allowed, 100 * row["ratio"],
                   100 * LIMIT_SHARE * row["ratio"], verdict, row["where"]))
            ok = ok and row["ratio"] <= 1
    say("density: %s, table in %s" % ("PASS" if ok else "FAIL", os.path.join(args.out, "density.csv")))
    return ok


def check_ir(args, data):
    say("static IR drop at the workload, against %.1f%% (%.1f%% at %.2f times the power)"
        % (IR_LIMIT_PCT, POWER_SCALE * IR_LIMIT_PCT, POWER_SCALE))
    report = data["report"]
    say("  power %.1f mW (sign-off power check: %s)"
        % (report["figures"]["power_mw"], report["checks"]["power"]["status"]))
    ok = True
    for net, (percent, millivolts, where) in ir_drops(report).items():
        verdict = "ok" if percent <= IR_LIMIT_PCT else "over"
        say("  %s drop %.2f%% (%.1f mV), %.2f%% at %.2f times, %s, worst at %s"
            % (net, percent, millivolts, POWER_SCALE * percent, POWER_SCALE, verdict, where))
        ok = ok and percent <= IR_LIMIT_PCT
    say("ir: %s" % ("PASS" if ok else "FAIL"))
    return ok


def check_utilization(args, data):
    say("utilization of the core outside the macros")
    cell_area, macro_area, core = utilization(data["layout"], data["macros"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = cell_area / (core_area - macro_area)
    target = float(data["settings"]["target_utilization"])
    say("  cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.0f um2)"
        % (cell_area, macro_area, core[2] - core[0], core[3] - core[1], core_area))
    say("  utilization %.1f%% against the target of %.0f%%" % (100 * value, 100 * target))
    ok = abs(value - target) <= UTILIZATION_TOLERANCE
    say("utilization: %s" % ("PASS" if ok else "FAIL"))
    return ok


def make_pictures(args, data):
    say("pictures")
    for net in NETS:
        ir_picture(args, data, net, os.path.join(args.out, "ir_%s.png" % net), args.pixel)
        loads = [load for load in data["loads"] if load[7] == net]
        density_picture(args, data, loads, net, os.path.join(args.out, "density_%s.png" % net), args.pixel, 2)
    return True


# hand-off

def rst_table(title, header, rows, widths):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append("   * - " + cells[0])
        lines += [("     - " + cell).rstrip() for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def write_generated(args, name, body):
    path = os.path.join(args.doc, name)
    with open(path, "w") as rst:
        rst.write(".. Generated by scripts/power_grid.py (make power-handoff) from the sign-off %s.\n"
                  ".. Do not edit, rerun the target instead.\n\n" % run_label(args))
        rst.write(body)
    say("  wrote " + path)


def limit_text(value, unit):
    return "%.3g %s" % (value, "mA a cut" if unit == "mA/cut" else unit)


def make_handoff(args, data):
    """Write the tables and maps that doc/power.rst shows."""
    if not args.doc or not args.commit:
        raise InputError("the hand-off needs a folder (--doc) and the layout's commit (--commit)")
    say("hand-off figures into %s, %s" % (args.doc, run_label(args)))
    os.makedirs(args.doc, exist_ok=True)
    report = data["report"]
    power = report["figures"]["power_mw"]
    volts = supply_volts(report)
    total = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    match = re.search(r"mode (\S+), corner (\S+)", total[0]) if total else None
    if not match:
        raise InputError("report.json has no readable mode and corner of the power check")
    mode, corner = match.groups()
    scaled = "%.2f times" % POWER_SCALE

    # power, current and drop
    rows = [["Power (mode %s, corner %s)" % (mode, corner), "%.1f mW" % power, "%.1f mW" % (POWER_SCALE * power), ""],
            ["Current a rail at %.2f V" % volts, "%.1f mA" % (power / volts),
             "%.1f mA" % (POWER_SCALE * power / volts), ""]]
    # The drops of the block and the chip add, within 2% at the scaled power.
    total_pct = POWER_SCALE * IR_LIMIT_PCT
    for net, (percent, millivolts, _) in ir_drops(report).items():
        rows.append(["Worst static drop on %s" % net, "%.1f mV (%.2f%%)" % (millivolts, percent),
                     "%.1f mV (%.2f%%)" % (POWER_SCALE * millivolts, POWER_SCALE * percent),
                     "%.1f mV (%.1f%%) at the workload" % (1e3 * IR_LIMIT_PCT / 100 * volts, IR_LIMIT_PCT)])
    for net, (percent, millivolts, _) in ir_drops(report).items():
        left_pct = total_pct - POWER_SCALE * percent
        rows.append(["Left for the chip's vias and grid on %s" % net, "",
                     "%.1f mV (%.2f%%)" % (1e3 * left_pct / 100 * volts, left_pct),
                     "%.1f mV (%.1f%%) for block and chip together" % (1e3 * total_pct / 100 * volts, total_pct)])
    lead = ("The figures come from the whole sign-off run %s on the layout of commit %s.\n\n"
            % (args.run_name, args.commit))
    write_generated(args, "summary.rst", lead + rst_table(
        "Supply figures of the %s" % run_label(args),
        ["Figure", "Workload", scaled, "Limit"], rows, [34, 20, 20, 26]))

    # taps
    rows = []
    middle = data["die"][1] / 2
    for net in NETS:
        taps = [tap for tap in data["taps"] if tap["net"] == net]
        for tap in taps:
            rows.append([net, "north" if tap["y"] > middle else "south", "%.2f" % tap["x"], "%.2f" % tap["y"],
                         "%.1f" % (1e3 * tap["current"]), "%.1f" % (1e3 * POWER_SCALE * tap["current"]),
                         "%.1f%%" % (100 * tap["share"]), tap["cuts"]])
        current = sum(tap["current"] for tap in taps)
        rows.append([net, "all", "", "", "%.1f" % (1e3 * current), "%.1f" % (1e3 * POWER_SCALE * current),
                     "100%", ""])
    write_generated(args, "taps.rst", rst_table(
        "Tap currents of the %s" % run_label(args),
        ["Net", "Edge", "x (um)", "y (um)", "Workload (mA)", scaled + " (mA)", "Share",
         "%s cuts, at least" % TAP_VIA_LAYER], rows, [8, 9, 11, 11, 14, 14, 10, 15]))

    # worst density
    rows = []
    for row in data["density"]:
        rows.append([row["layer"], limit_text(row["limit"], row["unit"]),
                     limit_text(LIMIT_SHARE * row["limit"], row["unit"]), limit_text(row["use"], row["unit"]),
                     "%.1f%%" % (100 * row["ratio"]), row["where"]])
    write_generated(args, "density.rst", rst_table(
        "Worst current density at %s the workload power, %s" % (scaled, run_label(args)),
        ["Layer", "Limit", "%d%% of it" % round(100 * LIMIT_SHARE), "Worst", "Share of %d%%" % round(100 * LIMIT_SHARE),
         "Where (net, x and y in um)"], rows, [13, 14, 14, 14, 11, 34]))

    # maps
    for net in NETS:
        ir_picture(args, data, net, os.path.join(args.doc, "ir_%s.png" % net), args.doc_pixel)
    by_layer = {}
    for load in data["loads"]:
        by_layer.setdefault(load[0], []).append(load)
    for layer in sorted(by_layer, key=STACK.index):
        density_picture(args, data, by_layer[layer], layer, os.path.join(args.doc, "density_%s.png" % layer),
                        args.doc_pixel, 1)
    return True


def spoil(args):
    """Copy the sign-off results with the largest current on one layer raised.

    With --narrow, the segment is the largest that lies on wires alone, and
    a copy of the DEF draws those wires at the narrow width. With
    --move-tap, the results are copied as they are, and a copy of the DEF
    has the first landing of the first net moved along x."""
    source = os.path.join(args.signoff, "ir")
    target = os.path.join(args.out, "ir")
    os.makedirs(target, exist_ok=True)
    shutil.copy(need(os.path.join(args.signoff, "report.json")), args.out)
    if args.move_tap:
        for net in NETS:
            shutil.copy(need(os.path.join(source, net + ".current.csv")), target)
        move_tap(args)
        say("spoil: PASS")
        return True
    for net in NETS[1:]:
        shutil.copy(need(os.path.join(source, net + ".current.csv")), target)

    # pick one segment of the first net
    net = NETS[0]
    path = os.path.join(source, net + ".current.csv")
    segments = read_segments(path)
    on_layer = [number for number, segment in enumerate(segments) if segment[0] == segment[3] == args.layer]
    if args.narrow:
        wires, dbu = narrow_candidates(args, net, segments, on_layer)
        on_layer = list(wires)
    if not on_layer:
        raise InputError("%s has no segment to spoil on %s" % (path, args.layer))
    largest = max(on_layer, key=lambda number: abs(segments[number][6]))
    if args.narrow:
        narrow_wires(args, net, wires[largest], dbu)

    # raise it
    with open(path) as original:
        lines = original.readlines()
    words = lines[largest + 1].rstrip("\n").split(",")
    words[6] = "%.4e" % (float(words[6]) * args.factor)
    lines[largest + 1] = ",".join(words) + "\n"
    with open(os.path.join(target, net + ".current.csv"), "w") as spoiled:
        spoiled.writelines(lines)
    say("spoil: %s segment %s raised %g times, in %s" % (net, ",".join(words[:6]), args.factor, target))
    say("spoil: PASS")
    return True


def move_tap(args):
    """Copy the DEF with the first landing of the first net moved along x."""
    if not args.def_file:
        raise InputError("a moved landing needs the DEF (--def)")
    with open(need(args.def_file)) as original:
        text = original.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nPINS")
    start = text.index("\n    - %s " % NETS[0], start)
    match = re.compile(r"\+ FIXED \( (-?\d+) (-?\d+) \)").search(text, start)
    if not match:
        raise InputError("no landing of %s in %s" % (NETS[0], args.def_file))
    x = int(match.group(1)) + round(args.move_tap * dbu)
    text = text[:match.start(1)] + str(x) + text[match.end(1):]
    path = os.path.join(args.out, os.path.basename(args.def_file))
    with open(path, "w") as spoiled:
        spoiled.write(text)
    say("spoil: first %s landing moved by %g um to x = %.2f, DEF in %s" % (NETS[0], args.move_tap, x / dbu, path))


def narrow_candidates(args, net, segments, numbers):
    """Return the segments whose ends share wire shapes alone, with those wires, and the DEF's units."""
    if not args.def_file:
        raise InputError("a narrowed wire needs the DEF (--def)")
    settings = read_settings(args.settings)
    layout = read_layout(need(args.def_file), read_macro_pins([settings["cell_lef"], settings["sram_lef"]],
                                                              SUPPLY_PINS))
    index = ShapeIndex(layout["shapes"][net])
    candidates = {}
    for number in numbers:
        layer, x0, y0, _, x1, y1, _ = segments[number]
        shared = set(index.containing(layer, x0, y0)) & set(index.containing(layer, x1, y1))
        shapes = [index.shapes[shape] for shape in shared]
        if shapes and all(shape[5] == "wire" for shape in shapes):
            candidates[number] = shapes
    say("spoil: %d of %d %s segments lie on wires alone" % (len(candidates), len(numbers), args.layer))
    return candidates, layout["dbu"]


def narrow_wires(args, net, shapes, dbu):
    """Copy the DEF with the given wires of a net drawn at the narrow width."""
    with open(need(args.def_file)) as original:
        text = original.read()
    start = text.index("\nSPECIALNETS")
    start = text.index("\n    - %s " % net, start)
    end = min(position for position in (text.find("\n    - ", start + 1), text.find("\nEND SPECIALNETS", start))
              if position > 0)
    statement = text[start:end]
    width = "%d" % round(args.narrow * dbu)
    for layer, x1, y1, x2, y2, _ in shapes:
        if x2 - x1 >= y2 - y1:
            ends = [(x1, (y1 + y2) / 2), (x2, (y1 + y2) / 2)]
        else:
            ends = [((x1 + x2) / 2, y1), ((x1 + x2) / 2, y2)]
        points = ["( %d %d )" % (round(x * dbu), round(y * dbu)) for x, y in ends]
        pattern = r"((?:ROUTED|NEW) %s )(\d+)( \+ SHAPE \w+)? (%s|%s)" % (
            layer, re.escape(points[0] + " " + points[1]), re.escape(points[1] + " " + points[0]))
        statement, count = re.subn(pattern, lambda match: match.group(1) + width + (match.group(3) or "") + " "
                                   + match.group(4), statement)
        if count != 1:
            raise InputError("found %d DEF wires of %s at %s, not one" % (count, net, " ".join(points)))
        say("spoil: %s %s wire %s drawn %s um wide" % (net, layer, " ".join(points), args.narrow))
    path = os.path.join(args.out, os.path.basename(args.def_file))
    with open(path, "w") as spoiled:
        spoiled.write(text[:start] + statement + text[end:])
    say("spoil: narrowed DEF in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="+",
                        choices=["taps", "density", "ir", "utilization", "pictures", "handoff", "spoil"])
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="folder of the hand-off tables and maps")
    parser.add_argument("--run-name", help="name of the sign-off run in tables and titles (its folder's name)")
    parser.add_argument("--commit", help="commit of the layout that the run judged")
    parser.add_argument("--pixel", type=float, default=2.5, help="picture resolution in um")
    parser.add_argument("--doc-pixel", type=float, default=8.0, help="hand-off picture resolution in um")
    parser.add_argument("--factor", type=float, default=20.0, help="current multiplier of the spoiled segment")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the spoiled segment")
    parser.add_argument("--narrow", type=float, help="width in um of the spoiled segment's wires")
    parser.add_argument("--move-tap", type=float, help="shift in um of the first landing in a spoiled DEF")
    args = parser.parse_args()
    args.run_name = args.run_name or os.path.basename(os.path.normpath(args.signoff))
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.checks == ["spoil"]:
            return 0 if spoil(args) else 1

        # read the inputs once
        data = {}
        say("reading the settings, LEF views and %s" % args.def_file)
        data["settings"] = read_settings(args.settings)
        data["macros"] = read_macro_pins([data["settings"]["cell_lef"], data["settings"]["sram_lef"]], SUPPLY_PINS)
        if not args.def_file:
            raise InputError("the final DEF is needed (--def)")
        data["layout"] = read_layout(need(args.def_file), data["macros"])
        data["layout"]["block_sizes"] = {name: macro["size"] for name, macro in data["macros"].items()
                                         if macro["class"].startswith("BLOCK")}
        data["die"] = die_size(data["layout"])
        data["report"] = read_report(args.signoff)
        data["segments"] = {}
        if {"taps", "density", "pictures", "handoff"} & set(args.checks):
            for net in NETS:
                path = os.path.join(args.signoff, "ir", net + ".current.csv")
                say("reading %s" % path)
                data["segments"][net] = read_segments(path)

        # Run the checks in this order, because the pictures and the
        # hand-off use the densities, and the density check uses the tap
        # currents.
        checks = {"taps": check_taps, "density": check_density, "ir": check_ir,
                  "utilization": check_utilization, "pictures": make_pictures, "handoff": make_handoff}
        needed = set(args.checks)
        if needed & {"pictures", "handoff"}:
            needed.add("density")
        if "density" in needed:
            needed.add("taps")
        # The hand-off is written whatever the checks find, and fails with them.
        judged = set(args.checks) | ({"taps", "density"} if "handoff" in args.checks else set())
        failed = []
        for name in checks:
            if name in needed and not checks[name](args, data) and name in judged:
                failed.append(name)
    except InputError as error:
        say("error: %s" % error)
        say("FAIL")
        return 1
    say("FAIL (%s)" % ", ".join(failed) if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
