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

        # Cells that both files hold are the kit's, and the top's copy is
        # kept. Only the block cell and cells that the top lacks are
        # taken from the block's file, so that every instance of a kit
        # cell refers to one layout.
        mapping = {}
        for cell_index in block.each_cell_bottom_up():
            source = block.cell(cell_index)
            existing = layout.cell(source.name)
            if source.name == name:
                mapping[cell_index] = target.cell_index()
            elif existing is not None:
                mapping[cell_index] = existing.cell_index()
            else:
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

        print(f"{name}: {len(mapping)} cells from {gds_file}")

    layout.write(arguments.out)
    print(f"{arguments.out}: top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
