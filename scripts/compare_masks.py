#!/usr/bin/env python3
"""Compare the masks of two GDS files of Assabet-NCC layer by layer, for a metal-only change."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")


def read_layer_names(path):
    """Return the name of every layer/datatype in the kit's layer properties."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read_metal_layers(path):
    """Return the GDS layer numbers that the kit's stream map gives to routing and cut layers."""
    numbers = {}
    with open(path) as stream_map:
        for line in stream_map:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer = words[0], words[1].split(","), int(words[2])
            if "NET" in purposes or "VIA" in purposes:
                numbers[layer] = name
    return numbers


def difference_deep(old, new, old_layer, new_layer, store):
    old_region = db.Region(old.top_cell().begin_shapes_rec(old_layer), store)
    new_region = db.Region(new.top_cell().begin_shapes_rec(new_layer), store)
    difference = old_region ^ new_region
    if difference.is_empty():
        return difference
    difference.flatten()
    return difference


def difference_flat(old, new, old_layer, new_layer, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("old", old.top_cell().begin_shapes_rec(old_layer))
    processor.input("new", new.top_cell().begin_shapes_rec(new_layer))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, old ^ new)")
    processor.execute("xor")
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the base release")
    parser.add_argument("new", help="GDS of the revision")
    parser.add_argument("--properties", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--stream-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    parser.add_argument("--mode", choices=("deep", "flat"), default="deep")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile side of the flat mode in um")
    parser.add_argument("--report", help="table of the layers that differ")
    args = parser.parse_args()
    start = time.time()

    # Only the layer numbers that the stream map gives to routing and cut
    # layers (Metal1 to TopMetal2, Via1 to TopVia2) may change. Every other
    # layer of the properties is a base layer, MIM and Passiv included, and a
    # layer that the properties do not name fails.
    names = read_layer_names(args.properties)
    metals = read_metal_layers(args.stream_map)
    print("compare_masks: %d layers named in %s, metal and via layers %s" %
          (len(names), os.path.basename(args.properties), " ".join(sorted(set(metals.values()), key=str))))

    # read both layouts
    layouts = []
    for path in (args.old, args.new):
        print("compare_masks: reading %s" % path)
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            print("compare_masks: FAIL, %s has %d top cells" % (path, len(layout.top_cells())))
            return 1
        layouts.append(layout)
    old, new = layouts
    if abs(old.dbu - new.dbu) > 1e-12:
        print("compare_masks: FAIL, database units differ (%g and %g um)" % (old.dbu, new.dbu))
        return 1

    # Take every layer/datatype of either file. A layer with no shapes in one
    # of them is compared against an empty layer made for it.
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = args.threads

    rows = []
    failures = []
    for layer, datatype in sorted(pairs):
        name = names.get((layer, datatype))
        if name is None:
            kind = "unknown"
        elif layer in metals:
            kind = "metal"
        else:
            kind = "base"
        indexes = [layout.layer(db.LayerInfo(layer, datatype)) for layout in layouts]
        began = time.time()
        if args.mode == "deep":
            difference = difference_deep(old, new, indexes[0], indexes[1], store)
        else:
            difference = difference_flat(old, new, indexes[0], indexes[1], args.threads, args.tile)
        count = difference.count()
        area = difference.area() * old.dbu * old.dbu
        label = name or "unnamed"
        print("  %-22s %3d/%-3d %-7s %8d polygons %14.3f um2 differ  %6.1f s" %
              (label, layer, datatype, kind, count, area, time.time() - began))
        if kind == "unknown":
            failures.append("%d/%d is not named by the kit" % (layer, datatype))
        elif count and kind == "base":
            failures.append("%s (%d/%d) differs" % (name, layer, datatype))
        if count or kind == "unknown":
            if kind == "unknown":
                verdict = "FAIL unknown"
            else:
                verdict = "FAIL" if kind == "base" else "allowed"
            rows.append((label, "%d/%d" % (layer, datatype), kind, count, area, verdict))

    # table of the layers that differ
    lines = ["# %s against %s, %s mode, %d threads" % (args.new, args.old, args.mode, args.threads),
             "%-24s %-8s %-8s %10s %16s  %s" % ("layer", "gds", "class", "polygons", "area_um2", "verdict")]
    for row in rows:
        lines.append("%-24s %-8s %-8s %10d %16.3f  %s" % row)
    if not rows:
        lines.append("# no layer differs")
    verdict = "FAIL" if failures else "PASS"
    lines.append("# %d layers compared, %d differ, %s" % (len(pairs), len(rows), verdict))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        print("compare_masks: table written to %s" % args.report)

    elapsed = time.time() - start
    if failures:
        print("compare_masks: FAIL, %s (%.0f s)" % ("; ".join(failures), elapsed))
        return 1
    print("compare_masks: PASS, %d layers compared, %d metal or via layers differ, no base layer (%.0f s)" %
          (len(pairs), len(rows), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
