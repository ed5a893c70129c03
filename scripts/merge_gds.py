#!/usr/bin/env python3
# ======================================================================
# merge_gds.py
# Hardened block layouts merged into the top's GDS
# ======================================================================

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fill the empty block cells of a GDS with the blocks' own layouts.")
    parser.add_argument("--top", required=True, help="GDS of the top, with each block as an empty cell")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="block cell name and the GDS whose top cell it is")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def drawn_alike(first_layout, first, second_layout, second):
    """True when two cells have the same shapes on every layer, flattened."""
    if first.bbox() != second.bbox():
        return False
    infos = {(info.layer, info.datatype): info for info in
             [first_layout.get_info(index) for index in first_layout.layer_indexes()] +
             [second_layout.get_info(index) for index in second_layout.layer_indexes()]}
    for info in infos.values():
        first_index = first_layout.find_layer(info)
        second_index = second_layout.find_layer(info)
        first_region = db.Region(first.begin_shapes_rec(first_index)) if first_index is not None else db.Region()
        second_region = db.Region(second.begin_shapes_rec(second_index)) if second_index is not None else db.Region()
        if not (first_region ^ second_region).is_empty():
            return False
    return True


def unused_name(layout, name):
    candidate = name
    suffix = 1
    while layout.cell(candidate) is not None:
        candidate = f"{name}_{suffix}"
        suffix += 1
    return candidate


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.top)
    top = layout.top_cell()

    for entry in arguments.block:
        name, _, gds_file = entry.partition("=")
        target = layout.cell(name)
        if target is None:
            print(f"error: {arguments.top} has no cell {name}", file=sys.stderr)
            return 1
        if not target.is_empty():
            print(f"error: cell {name} of {arguments.top} is not empty", file=sys.stderr)
            return 1

        block = db.Layout()
        block.read(gds_file)
        if block.top_cell().name != name:
            print(f"error: the top cell of {gds_file} is {block.top_cell().name}, not {name}", file=sys.stderr)
            return 1
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"error: {gds_file} has a database unit of {block.dbu}, the top {layout.dbu}", file=sys.stderr)
            return 1

        # A cell that both files hold under one name, such as a kit cell,
        # keeps the top's copy when both are drawn alike, so that every
        # instance refers to one layout. Where the two are drawn
        # differently, such as via arrays of another cut pitch, the top's
        # copy takes the top's prefix, and the block keeps its own cell
        # under its own name, so that the block stays as it was signed off.
        mapping = {}
        renamed = 0
        for cell_index in block.each_cell_bottom_up():
            source = block.cell(cell_index)
            existing = layout.cell(source.name)
            if source.name == name:
                mapping[cell_index] = target.cell_index()
            elif existing is not None and drawn_alike(layout, existing, block, source):
                mapping[cell_index] = existing.cell_index()
            else:
                if existing is not None:
                    existing.name = unused_name(layout, f"{top.name}_{source.name}")
                    renamed += 1
                mapping[cell_index] = layout.add_cell(source.name)

        for cell_index in block.each_cell_bottom_up():
            source = block.cell(cell_index)
            destination = layout.cell(mapping[cell_index])
            if destination.name != name and not destination.is_empty():
                continue
            for layer_index in block.layer_indexes():
                info = block.get_info(layer_index)
                destination.shapes(layout.layer(info)).insert(source.shapes(layer_index))
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[instance.cell_index]
                destination.insert(array)

        print(f"{name}: {len(mapping)} cells from {gds_file}, {renamed} of the top's renamed as drawn differently")

    # Without date records, so that the same database gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"{arguments.out}: top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
