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

SETTINGS = ["tech_lef", "cell_lef", "sram_lef", "target_utilization"]
NETS = ["VDD", "VSS"]
TILE = 5.0
VIA_TILE = 20.0
EPSILON = 0.0015
# largest current between two nodes of one source area, in A: the solver
# leaves a few nA between held nodes, while a segment out of a tap carries mA
SOURCE_CURRENT = 1e-7
# largest current allowed on a segment whose width is unknown, in A
UNMATCHED_CURRENT = 1e-6
CELL_PIN_LAYER = "Metal1"
UTILIZATION_TOLERANCE = 0.03
IR_LIMIT_PCT = 1.6
POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
# cut layer of the chip's vias onto the tap landings
TAP_VIA_LAYER = "TopVia2"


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


# technology and cell views

def read_tech_lef(path):
    """Return each layer's type and DC current limit."""
    layers = {}
    layer = None
    with open(need(path)) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            # Layers are defined at the left margin, and named again inside vias.
            if line.startswith("LAYER ") and layer is None and words[1] not in layers:
                layer = {"name": words[1], "type": None, "limit": None}
                layers[words[1]] = layer
            elif layer and words[0] == "END" and words[1:] == [layer["name"]]:
                layer = None
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise InputError("%s:%d: only a single AVERAGE current limit is read" % (path, number))
                layer["limit"] = float(words[2])
    return layers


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
    rows, columns = [int(value) for value in words[keys["ROWCOL"]:keys["ROWCOL"] + 2]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return {
        "bottom": bottom, "cut_layer": cut_layer, "top": top, "cuts": rows * columns, "cut_area": cut_x * cut_y,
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

def tap_currents(net, segments, layout):
    """Current entering at each tap of a net.

    The solver holds the nodes of a source at the supply. The source is taken
    as the node of the tap's layer nearest the landing's centre, together with
    the nodes that join it over segments carrying no current, and the tap's
    current is what leaves that set. A larger guess, such as a square of the
    bar's height, takes in nodes of a slit bar's fingers through which strap
    current passes, and counts that current twice. The sum over the taps is
    compared with the supply current, which shows a wrong guess of the set."""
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
        source = {min(landing, key=lambda node: math.hypot(node[1] - centre[0], node[2] - centre[1]))}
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
        vias.append((via["cut_layer"], x, y, current, via["cuts"], via["cut_area"], net))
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


def density_table(metal, vias, taps, layers):
    """Worst use of each layer at the scaled power, in mA per um or per cut."""
    worst = {}

    def keep(layer, kind, use, limit, where):
        ratio = use / (LIMIT_SHARE * limit)
        if layer not in worst or ratio > worst[layer]["ratio"]:
            worst[layer] = {"layer": layer, "kind": kind, "use": use, "limit": limit, "ratio": ratio,
                            "where": where}

    for layer, x, y, current, width, net in metal:
        keep(layer, "mA/um", POWER_SCALE * current * 1e3 / width, layers[layer]["limit"],
             "%s %.1f %.1f, %.2f um wide" % (net, x, y, width))
    for layer, x, y, current, cuts, area, net in vias:
        keep(layer, "mA/cut", POWER_SCALE * current * 1e3 / cuts, layers[layer]["limit"],
             "%s %.1f %.1f, %d cuts" % (net, x, y, cuts))
    for tap in taps:
        keep("tap landing", "mA/um", POWER_SCALE * tap["current"] * 1e3 / tap["width"],
             layers[tap["layer"]]["limit"], "%s %.1f %.1f, %.1f um wide" % (tap["net"], tap["x"], tap["y"], tap["width"]))
    return worst


def layer_order(layers):
    names = list(layers)
    return lambda row: names.index(row["layer"]) if row["layer"] in names else len(names)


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


# checks

def check_taps(args, data):
    say("tap currents at the workload")
    rows = []
    for net in NETS:
        rows += tap_currents(net, data["segments"][net], data["layout"])
    figures = data["report"]["figures"]
    volts = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1e3
    supply_ma = figures["power_mw"] / volts
    ok = True
    with open(os.path.join(args.out, "taps.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "x_um", "y_um", "current_ma", "current_ma_at_1p25", "share_pct"])
        for net in NETS:
            total = sum(row["current"] for row in rows if row["net"] == net) * 1e3
            for row in rows:
                if row["net"] != net:
                    continue
                current = row["current"] * 1e3
                writer.writerow([net, "%.2f" % row["x"], "%.2f" % row["y"], "%.2f" % current,
                                 "%.2f" % (POWER_SCALE * current), "%.1f" % (100 * current / total)])
                say("  %s tap at %8.2f %8.2f  %6.1f mA  (%.1f%%)" % (net, row["x"], row["y"], current,
                                                                   100 * current / total))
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
    say("current density at %.2f times the workload power, against %d%% of the LEF limits"
        % (POWER_SCALE, round(100 * LIMIT_SHARE)))
    layers = data["layers"]
    metal = []
    vias = []
    unmatched = 0
    for net in NETS:
        say("  %s: finding the width of %d segments" % (net, len(data["segments"][net])))
        net_metal, net_vias, net_unmatched = segment_densities(net, data["segments"][net], data["layout"])
        metal += net_metal
        vias += net_vias
        data.setdefault("metal", {})[net] = net_metal
        data.setdefault("vias", {})[net] = net_vias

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
    worst = density_table(metal, vias, data.get("taps", []), layers)

    ok = unmatched == 0
    if unmatched:
        say("  %d segments above %.0e A lie on no shape of the layout" % (unmatched, UNMATCHED_CURRENT))
    with open(os.path.join(args.out, "density.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["layer", "unit", "limit", "allowed", "worst", "use_pct_of_allowed", "where"])
        for row in sorted(worst.values(), key=layer_order(layers)):
            allowed = LIMIT_SHARE * row["limit"]
            writer.writerow([row["layer"], row["kind"], row["limit"], "%.3f" % allowed, "%.4f" % row["use"],
                             "%.1f" % (100 * row["ratio"]), row["where"]])
            verdict = "over" if row["ratio"] > 1 else "ok"
            say("  %-12s %-7s worst %8.4f of %6.3f allowed (%5.1f%%) %-4s at %s"
                % (row["layer"], row["kind"], row["use"], allowed, 100 * row["ratio"], verdict, row["where"]))
            ok = ok and row["ratio"] <= 1

    # Only the per-cut reading is judged. The reading over the cut area is
    # printed so that the margin under the stricter reading stays visible.
    for layer in sorted({via[0] for via in vias}, key=list(layers).index):
        ratio, use, area = max((POWER_SCALE * current * 1e3 / cuts / area, POWER_SCALE * current * 1e3 / cuts, area)
                               for name, x, y, current, cuts, area, net in vias if name == layer)
        allowed = LIMIT_SHARE * layers[layer]["limit"] * area
        say("  %-12s read over the cut area: worst %.4f mA a cut of %.4f allowed (%.1f%%)"
            % (layer, use, allowed, 100 * use / allowed))
    tap_via = layers[TAP_VIA_LAYER]
    for tap in data.get("taps", []):
        cuts = math.ceil(POWER_SCALE * tap["current"] * 1e3 / (LIMIT_SHARE * tap_via["limit"]))
        say("  %s tap at %.1f %.1f needs at least %d %s cuts" % (tap["net"], tap["x"], tap["y"], cuts, TAP_VIA_LAYER))
    say("density: %s, table in %s" % ("PASS" if ok else "FAIL", os.path.join(args.out, "density.csv")))
    return ok


def check_ir(args, data):
    say("static IR drop at the workload, against %.1f%% (%.1f%% at %.2f times the power)"
        % (IR_LIMIT_PCT, POWER_SCALE * IR_LIMIT_PCT, POWER_SCALE))
    report = data["report"]
    say("  power %.1f mW (sign-off power check: %s)"
        % (report["figures"]["power_mw"], report["checks"]["power"]["status"]))
    ok = True
    for net in NETS:
        items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/" + net]
        match = re.match(r"([\d.]+) %.*?([\d.]+) mV at (.*)", items[0]["text"]) if items else None
        if not match:
            raise InputError("report.json has no readable IR drop of %s" % net)
        percent, millivolts, where = float(match.group(1)), float(match.group(2)), match.group(3)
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
    layers = data["layers"]
    die = die_size(data["layout"])
    for net in NETS:
        voltages = read_voltages(os.path.join(args.signoff, "ir", net + ".voltage.csv"))
        volts = data["report"]["figures"]["ir_drop_mv"] / data["report"]["figures"]["ir_drop_pct"] * 100 / 1e3
        drop = (volts - voltages[:, 2]) if net == "VDD" else voltages[:, 2]
        full_scale = IR_LIMIT_PCT / 100 * volts
        path = os.path.join(args.out, "ir_%s.png" % net)
        draw_map(path, die, voltages[:, :2], drop / full_scale, data["layout"], args.pixel)
        say("  %s: drop 0 to %.1f mV, scale 0 to %.1f mV (the limit), %s"
            % (net, 1e3 * drop.max(), 1e3 * full_scale, path))

        points = []
        ratios = []
        for layer, x, y, current, width, _ in data["metal"][net]:
            points.append((x, y))
            ratios.append(POWER_SCALE * current * 1e3 / width / (LIMIT_SHARE * layers[layer]["limit"]))
        for layer, x, y, current, cuts, area, _ in data["vias"][net]:
            points.append((x, y))
            ratios.append(POWER_SCALE * current * 1e3 / cuts / (LIMIT_SHARE * layers[layer]["limit"]))
        path = os.path.join(args.out, "density_%s.png" % net)
        draw_map(path, die, np.array(points), np.array(ratios), data["layout"], args.pixel, spread=2)
        say("  %s: density up to %.0f%% of the allowed, scale 0 to 100%%, %s" % (net, 100 * max(ratios), path))
    return True


def spoil(args):
    """Copy the sign-off results with the largest current on one layer raised."""
    source = os.path.join(args.signoff, "ir")
    target = os.path.join(args.out, "ir")
    os.makedirs(target, exist_ok=True)
    shutil.copy(need(os.path.join(args.signoff, "report.json")), args.out)
    for net in NETS[1:]:
        shutil.copy(need(os.path.join(source, net + ".current.csv")), target)

    # raise one segment of the first net
    path = os.path.join(source, NETS[0] + ".current.csv")
    segments = read_segments(path)
    on_layer = [number for number, segment in enumerate(segments) if segment[0] == segment[3] == args.layer]
    if not on_layer:
        raise InputError("%s has no segment on %s" % (path, args.layer))
    largest = max(on_layer, key=lambda number: abs(segments[number][6]))
    with open(path) as original:
        lines = original.readlines()
    words = lines[largest + 1].rstrip("\n").split(",")
    words[6] = "%.4e" % (float(words[6]) * args.factor)
    lines[largest + 1] = ",".join(words) + "\n"
    with open(os.path.join(target, NETS[0] + ".current.csv"), "w") as spoiled:
        spoiled.writelines(lines)
    say("spoil: %s segment %s raised %g times, in %s" % (NETS[0], ",".join(words[:6]), args.factor, target))
    say("spoil: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="+", choices=["taps", "density", "ir", "utilization", "pictures", "spoil"])
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=2.5, help="picture resolution in um")
    parser.add_argument("--factor", type=float, default=20.0, help="current multiplier of the spoiled segment")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the spoiled segment")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        if args.checks == ["spoil"]:
            return 0 if spoil(args) else 1

        # read the inputs once
        data = {}
        say("reading the settings, LEF views and %s" % args.def_file)
        data["settings"] = read_settings(args.settings)
        data["layers"] = read_tech_lef(data["settings"]["tech_lef"])
        data["macros"] = read_macro_pins([data["settings"]["cell_lef"], data["settings"]["sram_lef"]],
                                         {"VDD", "VSS", "VDD!", "VDDARRAY!", "VSS!"})
        if not args.def_file:
            raise InputError("the final DEF is needed (--def)")
        data["layout"] = read_layout(need(args.def_file), data["macros"])
        data["layout"]["block_sizes"] = {name: macro["size"] for name, macro in data["macros"].items()
                                         if macro["class"].startswith("BLOCK")}
        data["report"] = read_report(args.signoff)
        data["segments"] = {}
        if {"taps", "density", "pictures"} & set(args.checks):
            for net in NETS:
                path = os.path.join(args.signoff, "ir", net + ".current.csv")
                say("reading %s" % path)
                data["segments"][net] = read_segments(path)

        # Run the checks in this order, because the pictures use the
        # densities and the density check uses the tap currents.
        checks = {"taps": check_taps, "density": check_density, "ir": check_ir,
                  "utilization": check_utilization, "pictures": make_pictures}
        needed = set(args.checks)
        if "pictures" in needed:
            needed.add("density")
        if "density" in needed:
            needed.add("taps")
        failed = []
        for name in checks:
            if name in needed and not checks[name](args, data) and name in args.checks:
                failed.append(name)
    except InputError as error:
        say("error: %s" % error)
        say("FAIL")
        return 1
    say("FAIL (%s)" % ", ".join(failed) if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
