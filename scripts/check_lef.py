#!/usr/bin/env python3
# LEF abstract check

import argparse
import os
import re
import subprocess
import sys

SETTINGS = ["tech_lef"]
SIDES = ("west", "south", "east", "north")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}


class FormatError(Exception):
    pass


def read_settings(path):
    script = "source {%s}\n" % path
    for name in SETTINGS:
        script += "puts \"%s\\t$%s\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    settings = dict(line.split("\t", 1) for line in result.stdout.split("\n") if "\t" in line)
    if sorted(settings) != sorted(SETTINGS):
        raise FormatError(f"{path} gives no {' or '.join(sorted(set(SETTINGS) - set(settings)))}: "
                          f"{result.stderr.strip()}")
    return settings


def lef_statements(path):
    """Yield the statements of a LEF file as word lists, comments removed."""
    words = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield number, words
                    words = []
            if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END") and ";" not in words:
                if words[0] != "END" or len(words) <= 2:
                    yield number, words
                    words = []
    if words:
        raise FormatError(f"{path}: unfinished statement at the end: {' '.join(words)}")


def read_tech(path):
    """Routing and cut layers in order, and each routing layer's least spacing."""
    layers = []
    spacing = {}
    layer = None
    kind = None
    table = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and len(words) == 2:
                layer, kind, table = words[1], None, False
            elif layer and words[0] == "END" and words[1:] == [layer]:
                if kind in ("ROUTING", "CUT"):
                    layers.append((layer, kind))
                layer = None
            elif layer and words[0] == "TYPE":
                kind = words[1]
            elif layer and words[0] == "SPACING" and len(words) > 1:
                spacing[layer] = min(spacing.get(layer, float("inf")), float(words[1]))
            elif layer and words[0] == "SPACINGTABLE":
                table = True
            elif layer and table and words[0] == "WIDTH" and layer not in spacing:
                spacing[layer] = float(words[2])
                table = False
    missing = [name for name, kind in layers if kind == "ROUTING" and name not in spacing]
    if not layers or missing:
        raise FormatError(f"{path}: no routing layers, or no spacing for {' '.join(missing)}")
    return layers, spacing


def to_dbu(value, dbu, where):
    scaled = float(value) * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise FormatError(f"{where}: {value} is off the grid of {dbu} units a micron")
    return int(round(scaled))


def read_lef(path, dbu):
    """Read one block abstract: macro, class, size, pins and obstructions."""
    abstract = {"macros": [], "class": None, "origin": (0, 0), "size": None, "pins": {}, "obstructions": {}}
    statements = lef_statements(path)
    where = lambda number: f"{path}:{number}"
    for number, words in statements:
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if head == "UNITS":
            for number, words in statements:
                if words == ["END", "UNITS"]:
                    break
            continue
        if words == ["END", "LIBRARY"]:
            return abstract
        if head != "MACRO":
            raise FormatError(f"{where(number)}: unknown statement {' '.join(words)}")
        name = words[1]
        abstract["macros"].append(name)
        for number, words in statements:
            head = words[0]
            if words == ["END", name]:
                break
            if head == "CLASS":
                abstract["class"] = " ".join(words[1:-1])
            elif head == "FOREIGN" or head == "SYMMETRY":
                continue
            elif head == "ORIGIN":
                abstract["origin"] = (to_dbu(words[1], dbu, where(number)), to_dbu(words[2], dbu, where(number)))
            elif head == "SIZE":
                abstract["size"] = (to_dbu(words[1], dbu, where(number)), to_dbu(words[3], dbu, where(number)))
            elif head == "PIN":
                abstract["pins"][words[1]] = read_lef_pin(statements, words[1], dbu, where)
            elif head == "OBS":
                read_lef_shapes(statements, abstract["obstructions"], dbu, where, "obstruction")
            else:
                raise FormatError(f"{where(number)}: unknown statement in MACRO {name}: {' '.join(words)}")
    raise FormatError(f"{path}: no END LIBRARY")


def read_lef_pin(statements, name, dbu, where):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
    for number, words in statements:
        head = words[0]
        if words == ["END", name]:
            return pin
        if head == "DIRECTION":
            pin["direction"] = words[1]
        elif head == "USE":
            pin["use"] = words[1]
        elif head == "PORT":
            read_lef_shapes(statements, pin["shapes"], dbu, where, f"pin {name}")
        elif head.startswith("ANTENNA") or head in PIN_STATEMENTS:
            continue
        else:
            raise FormatError(f"{where(number)}: unknown statement in PIN {name}: {' '.join(words)}")
    raise FormatError(f"PIN {name} has no END")


def read_lef_shapes(statements, shapes, dbu, where, owner):
    """Add the rectangles of a PORT or OBS section to shapes, by layer."""
    layer = None
    for number, words in statements:
        head = words[0]
        if words == ["END"]:
            return
        if head == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif head == "CLASS":
            continue
        elif head == "RECT" and layer:
            values = words[3:-1] if words[1] == "MASK" else words[1:-1]
            if len(values) != 4:
                raise FormatError(f"{where(number)}: unread RECT of {owner}: {' '.join(words)}")
            x1, y1, x2, y2 = (to_dbu(value, dbu, where(number)) for value in values)
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise FormatError(f"{where(number)}: unread shape of {owner}: {' '.join(words)}")
    raise FormatError(f"{owner} has no END")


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
    raise FormatError(f"{path}: no {section} section")


def read_def_header(path):
    header = {}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(points) != 4:
                    raise FormatError(f"{path}: the die is not a rectangle")
                header["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "ROW"):
                break
    missing = [name for name in ("design", "dbu", "die") if name not in header]
    if missing:
        raise FormatError(f"{path}: no {' or '.join(missing)} in the header")
    return header


def read_def_pins(path):
    """Pins of the DEF with their direction, use and placed shapes."""
    pins = {}
    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            raise FormatError(f"{path}: unread pin statement {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "PORT":
                ports.append([])
                index += 2
                continue
            ports[-1].append(word)
            index += 1
        head = ports[0]
        for key in ("DIRECTION", "USE"):
            if key in head:
                pin[key.lower()] = head[head.index(key) + 1]
        bodies = ports[1:] if len(ports) > 1 else [head]
        for body in bodies:
            for layer, rect in def_port_shapes(body, name, path):
                pin["shapes"].setdefault(layer, []).append(rect)
        if not pin["shapes"]:
            raise FormatError(f"{path}: pin {name} has no placed shape")
        pins[name] = pin
    return pins


def def_port_shapes(body, name, path):
    """Placed rectangles of one DEF pin port."""
    local = []
    place = None
    index = 0
    while index < len(body):
        word = body[index]
        if word == "LAYER":
            layer = body[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4:
                if body[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                    continue
                if body[index] not in ("(", ")"):
                    numbers.append(int(body[index]))
                index += 1
            local.append((layer, numbers))
            continue
        if word in ("POLYGON", "VIA"):
            raise FormatError(f"{path}: pin {name} has a {word}, which this check does not read")
        if word in ("PLACED", "FIXED", "COVER"):
            place = (int(body[index + 2]), int(body[index + 3]), body[index + 5])
            index += 6
            continue
        index += 1
    if local and place is None:
        raise FormatError(f"{path}: pin {name} is not placed")
    shapes = []
    for layer, (x1, y1, x2, y2) in local:
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        corners = [turn(x1, y1), turn(x2, y2)]
        xs = [corner[0] + x for corner in corners]
        ys = [corner[1] + y for corner in corners]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def side_of(rect, box):
    """Die edges that a rectangle touches."""
    x1, y1, x2, y2 = box
    touches = [rect[0] <= x1, rect[1] <= y1, rect[2] >= x2, rect[3] >= y2]
    return [side for side, touch in zip(SIDES, touches) if touch]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def uncovered(box, obstructions, allowed):
    """Area of the box that no obstruction covers and no hole allows, and a point of it."""
    rects = [box] + obstructions + allowed
    xs = sorted({min(max(x, box[0]), box[2]) for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({min(max(y, box[1]), box[3]) for rect in rects for y in (rect[1], rect[3])})
    area = 0
    where = None
    for xa, xb in zip(xs, xs[1:]):
        middle_x = (xa + xb) / 2
        column = [rect for rect in obstructions if rect[0] < middle_x < rect[2]]
        holes = [rect for rect in allowed if rect[0] < middle_x < rect[2]]
        for ya, yb in zip(ys, ys[1:]):
            point = (middle_x, (ya + yb) / 2)
            if any(inside(point, rect) for rect in column) or any(inside(point, rect) for rect in holes):
                continue
            area += (xb - xa) * (yb - ya)
            where = where or point
    return area, where


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def check(lef_path, def_path, tech_path):
    """Return the failures of the abstract against the DEF, by topic."""
    failures = []
    fail = lambda topic, text: failures.append((topic, text))

    print(f"check_lef: reading {def_path}", flush=True)
    header = read_def_header(def_path)
    dbu = header["dbu"]
    die = header["die"]
    def_pins = read_def_pins(def_path)
    print(f"check_lef: reading {lef_path}", flush=True)
    abstract = read_lef(lef_path, dbu)
    layers, spacing = read_tech(tech_path)
    routing = [name for name, kind in layers if kind == "ROUTING"]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["macros"] != [header["design"]]:
        fail("outline", f"the LEF holds {abstract['macros']}, not the single macro {header['design']}")
    if abstract["class"] != "BLOCK":
        fail("outline", f"CLASS is {abstract['class']}, not BLOCK")
    if abstract["size"] != (width, height):
        size = abstract["size"] or (0, 0)
        fail("outline", f"SIZE {microns(size[0], dbu)} BY {microns(size[1], dbu)}, the die is "
             f"{microns(width, dbu)} BY {microns(height, dbu)}")
    offset = (die[0] + abstract["origin"][0], die[1] + abstract["origin"][1])
    place = lambda rect: (rect[0] + offset[0], rect[1] + offset[1], rect[2] + offset[0], rect[3] + offset[1])
    print(f"check_lef: outline {microns(width, dbu)} x {microns(height, dbu)} um, "
          f"{len(def_pins)} pins in the DEF, {len(abstract['pins'])} in the LEF", flush=True)

    # pins: names, direction, use, layer and shapes
    lef_pins = abstract["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail("pins", f"{name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail("pins", f"{name} is in the LEF but not in the DEF")
    sides = {side: 0 for side in SIDES}
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected, found = def_pins[name], lef_pins[name]
        topic = "taps" if expected["use"] in ("POWER", "GROUND") else "pins"
        for key in ("direction", "use"):
            if expected[key] != found[key]:
                fail(topic, f"{name} has {key} {found[key]} in the LEF and {expected[key]} in the DEF")
        found_shapes = {layer: sorted(place(rect) for rect in rects) for layer, rects in found["shapes"].items()}
        expected_shapes = {layer: sorted(rects) for layer, rects in expected["shapes"].items()}
        if sorted(found_shapes) != sorted(expected_shapes):
            fail(topic, f"{name} is on {', '.join(sorted(found_shapes))} in the LEF and on "
                 f"{', '.join(sorted(expected_shapes))} in the DEF")
            continue
        for layer in expected_shapes:
            stray = [rect for rect in found_shapes[layer] if rect not in expected_shapes[layer]]
            if stray:
                fail(topic, f"{name} on {layer} lies at ({', '.join(microns(v, dbu) for v in stray[0])}) in the LEF, "
                     f"not where the DEF has it")
            elif found_shapes[layer] != expected_shapes[layer]:
                fail(topic, f"{name} has {len(found_shapes[layer])} shapes on {layer} in the LEF and "
                     f"{len(expected_shapes[layer])} in the DEF")
        if topic == "pins":
            for layer, rects in expected_shapes.items():
                for rect in rects:
                    touched = side_of(rect, die)
                    if not touched:
                        fail("pins", f"{name} on {layer} does not reach the die edge")
                    found_sides = [side_of(place(lef_rect), die) for lef_rect in found["shapes"].get(layer, [])]
                    if touched not in found_sides:
                        fail("pins", f"{name} is on the {'/'.join(touched)} edge in the DEF but not in the LEF")
                    for side in touched:
                        sides[side] += 1
    print("check_lef: signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sides.items()),
          flush=True)

    # taps
    taps = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    tap_layers = {layer for pin in taps.values() for layer in pin["shapes"]}
    if not taps:
        fail("taps", "the DEF has no supply pins")
        top_level = len(routing) - 1
    else:
        unknown = sorted(tap_layers - set(routing))
        if unknown:
            fail("taps", f"taps on {', '.join(unknown)}, which is no routing layer")
        known = [layer for layer in tap_layers if layer in routing]
        top_level = max(routing.index(layer) for layer in known) if known else 0
        for name, pin in sorted(taps.items()):
            count = sum(len(rects) for rects in pin["shapes"].values())
            print(f"check_lef: {name} ({pin['use']}): {count} landings on {', '.join(sorted(pin['shapes']))}",
                  flush=True)

    # Obstructions cover every layer up to that of the taps, leave the pins
    # and the landings open, and leave every layer above free.
    obstructions = abstract["obstructions"]
    expected_layers = routing[:top_level + 1]
    for layer in sorted(set(obstructions) - set(expected_layers)):
        fail("obstructions", f"obstruction on {layer}, which the chip keeps")
    for layer in expected_layers:
        rects = [place(rect) for rect in obstructions.get(layer, [])]
        if not rects:
            fail("obstructions", f"no obstruction on {layer}")
            continue
        for rect in rects:
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                fail("obstructions", f"obstruction on {layer} at ({', '.join(microns(v, dbu) for v in rect)}) "
                     f"leaves the outline")
        allowed = []
        for name, pin in sorted(def_pins.items()):
            supply = pin["use"] in ("POWER", "GROUND")
            margin = 0 if supply else int(round(spacing[layer] * dbu))
            for pin_rect in pin["shapes"].get(layer, []):
                for rect in rects:
                    if overlap(rect, pin_rect):
                        what = "tap landing" if supply else "pin"
                        fail("obstructions", f"obstruction on {layer} covers the {what} {name} at "
                             f"({', '.join(microns(v, dbu) for v in pin_rect)})")
                        break
                allowed.append((pin_rect[0] - margin, pin_rect[1] - margin, pin_rect[2] + margin, pin_rect[3] + margin))
        area, where = uncovered(die, rects, allowed)
        if area:
            fail("obstructions", f"{area / dbu / dbu:.3f} um2 of {layer} is open, for example at "
                 f"({where[0] / dbu:.3f}, {where[1] / dbu:.3f})")
        print(f"check_lef: {layer}: {len(rects)} obstruction rectangles, {len(allowed)} openings", flush=True)
    names = [name for name, kind in layers]
    free = names[names.index(expected_layers[-1]) + 1:]
    print(f"check_lef: free for the chip: {', '.join(free) or 'nothing'}", flush=True)
    return failures


def spoil(lef_path, folder):
    """Write spoiled copies of an abstract, each named by the topic that must fail."""
    with open(lef_path) as lef:
        text = lef.read()
    os.makedirs(folder, exist_ok=True)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    copies = {}

    copies["outline_size"] = text.replace(size.group(0), f"SIZE {width + 0.48:.3f} BY {height:.3f} ;", 1)

    # Move the first signal pin by one Metal2 track along its edge.
    pin = re.search(r"  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT).*?RECT +(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
    x1, y1, x2, y2 = (float(value) for value in pin.groups()[2:])
    if y1 <= 0 or y2 >= height:
        moved = (x1 + 0.48, y1, x2 + 0.48, y2)
    else:
        moved = (x1, y1 + 0.42, x2, y2 + 0.42)
    start, end = pin.span(3)[0], pin.span(6)[1]
    copies["pins_moved"] = text[:start] + " ".join(f"{value:.3f}" for value in moved) + text[end:]

    # Put the first tap of VDD on the next layer up.
    tap = re.search(r"  PIN VDD\n.*?LAYER (\S+) ;", text, re.S)
    copies["taps_layer"] = text[:tap.start(1)] + "TopMetal2" + text[tap.end(1):]

    # Cover the first VDD landing, and block TopMetal2.
    landing = re.search(r"  PIN VDD\n.*?(RECT +\S+ \S+ \S+ \S+ ;)", text, re.S).group(1)
    obstructions = text.index("  OBS\n") + len("  OBS\n")
    copies["obstructions_landing"] = (text[:obstructions] + "    LAYER TopMetal1 ;\n     " + landing + "\n"
                                      + text[obstructions:])
    copies["obstructions_topmetal2"] = (text[:obstructions] + "    LAYER TopMetal2 ;\n"
                                        f"     RECT  0 0 {width:.3f} {height:.3f} ;\n" + text[obstructions:])

    for name, copy in copies.items():
        with open(os.path.join(folder, name + ".lef"), "w") as handle:
            handle.write(copy)
        print(f"check_lef: spoiled copy {name}.lef written to {folder}")
    print(f"check_lef: {pin.group(1)} moved to ({', '.join(f'{value:.3f}' for value in moved)}) in pins_moved.lef")


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spoil", metavar="FOLDER", help="write spoiled copies of the LEF into FOLDER and stop")
    arguments = parser.parse_args()

    try:
        if arguments.spoil:
            spoil(arguments.lef, arguments.spoil)
            return 0
        settings = read_settings(arguments.settings)
        failures = check(arguments.lef, arguments.def_file, settings["tech_lef"])
    except (OSError, FormatError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"check_lef: FAIL, {type(error).__name__}: {error}")
        return 1

    topics = ["outline", "pins", "taps", "obstructions"]
    for topic in topics:
        found = [text for failed, text in failures if failed == topic]
        for text in found[:10]:
            print(f"check_lef: FAIL {topic}: {text}")
        if len(found) > 10:
            print(f"check_lef: FAIL {topic}: and {len(found) - 10} more")
        if not found:
            print(f"check_lef: PASS {topic}")
    if failures:
        print(f"check_lef: FAIL, {len(failures)} mismatches between {arguments.lef} and {arguments.def_file}")
        return 1
    print(f"check_lef: PASS, {arguments.lef} agrees with {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
