#!/usr/bin/env python3
"""Stream a routed DEF of Assabet-NCC into GDS with the cells' own layouts."""

import argparse
import subprocess
import sys

import klayout.db as db

SETTINGS = ["platform_dir", "sram_dir", "sram_master", "tech_lef", "cell_lef", "sram_lef"]


def read_settings(path):
    script = "source {%s}\n" % path
    for name in SETTINGS:
        script += "puts \"%s\\t$%s\"\n" % (name, name)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.strip().split("\n"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # Name the LEF files by full path. The technology file's own list counts
    # from the DEF's folder, and a DEF read elsewhere silently loses its vias.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = settings["platform_dir"] + "/sg13g2.map"
    config.lef_files = [settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]]
    config.read_lef_with_def = False
    config.produce_lef_pins = False
    layout = db.Layout()
    print("gds: reading %s" % args.def_file)
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Put each cell's drawn layout in place of its LEF view.
    libraries = [
        settings["platform_dir"] + "/gds/sg13g2_stdcell.gds",
        "%s/gds/%s.gds" % (settings["sram_dir"], settings["sram_master"]),
    ]
    views = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
    replaced = set()
    for path in libraries:
        print("gds: merging %s" % path)
        library = db.Layout()
        library.read(path)
        for cell in views:
            if cell.name in replaced:
                continue
            source = library.cell(cell.name)
            if source is None:
                continue
            cell.clear()
            cell.copy_tree(source)
            replaced.add(cell.name)
    # The DEF reader draws each via as a cell of its own, which must not be
    # empty; every other cell must have come from a library.
    used = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()})
    vias = [name for name in used if name.startswith("VIA_")]
    empty = [name for name in vias if layout.cell(name).bbox().empty()]
    missing = [name for name in used if name not in replaced and not name.startswith("VIA_")]
    if missing or empty or not vias:
        print("gds: FAIL, no layout for %s" % " ".join(missing + empty or ["the vias"]))
        return 1

    layout.write(args.out)
    print("gds: %d cells from their layouts and %d vias, written to %s" % (len(replaced), len(vias), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
