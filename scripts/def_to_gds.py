#!/usr/bin/env python3
# ======================================================================
# def_to_gds.py
# Routed DEF merged with the cell layouts into GDS
# ======================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(def_file, tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # LEF paths are given in full, because the technology file counts its
    # own from the DEF's folder. Cells stay empty until their layouts
    # are copied in.
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def read_cell_layouts(gds_files):
    library = db.Layout()
    for gds_file in gds_files:
        library.read(gds_file)
    return library


def main():
    arguments = parse_arguments()
    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    library = read_cell_layouts(arguments.gds)
    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    top = layout.top_cell()

    # Every cell that the DEF places and that holds no shapes of its own
    # gets the kit's layout, or stays empty where that is allowed.
    copied = 0
    empty = []
    missing = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if not cell.is_empty() and not cell.is_ghost_cell():
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            copied += 1
        elif allow_empty is not None and allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        print("error: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Layers without a GDS number come from the reader's own outputs,
    # such as placement blockages, and are left out of the stream.
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer < 0:
            layout.delete_layer(layer_index)

    # Without date records, so that the same database gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"{arguments.out}: top cell {top.name}, {copied} cell layouts, "
          f"{len(empty)} cells left empty ({' '.join(sorted(empty))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
