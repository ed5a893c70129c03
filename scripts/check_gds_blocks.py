#!/usr/bin/env python3
# ======================================================================
# check_gds_blocks.py
# Hardened block instances of the GDS against the DEF
# ======================================================================

import argparse
import re
import sys

import klayout.db as kdb

TOLERANCE_UM = 0.001

# DEF orientation as a KLayout transformation code: rotation in steps of
# 90 degrees and whether the cell is mirrored at the x axis first.
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold each hardened block instance of a GDS to its DEF placement.")
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF")
    parser.add_argument("--gds", required=True, help="merged GDS of the top")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--block", required=True, help="cell name of the hardened block")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    return parser.parse_args()


def lef_size(lef_file, block):
    text = open(lef_file).read()
    match = re.search(r"MACRO\s+" + re.escape(block) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"GDS BLOCKS ERROR: no SIZE of {block} in {lef_file}")
    return float(match.group(1)), float(match.group(2))


def def_instances(def_file, block):
    units = None
    instances = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(block) + r"\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                instances[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None:
        sys.exit(f"GDS BLOCKS ERROR: {def_file} gives no units")
    if not instances:
        sys.exit(f"GDS BLOCKS ERROR: {def_file} places no {block}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in instances.items()}


def expected_box(x, y, orient, width, height):
    if orient not in ORIENTATIONS:
        sys.exit(f"GDS BLOCKS ERROR: orientation {orient} is not a DEF orientation")
    rotation, mirror = ORIENTATIONS[orient]
    if rotation % 2:
        width, height = height, width
    return kdb.DBox(x, y, x + width, y + height), rotation, mirror


def main():
    arguments = parse_arguments()
    width, height = lef_size(arguments.lef, arguments.block)
    placed = def_instances(arguments.def_file, arguments.block)

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    block = layout.cell(arguments.block)
    if top is None or block is None:
        sys.exit(f"GDS BLOCKS ERROR: {arguments.gds} lacks cell {arguments.top if top is None else arguments.block}")
    block_box = block.dbbox()
    if abs(block_box.left) > TOLERANCE_UM or abs(block_box.bottom) > TOLERANCE_UM or \
       abs(block_box.width() - width) > TOLERANCE_UM or abs(block_box.height() - height) > TOLERANCE_UM:
        sys.exit(f"GDS BLOCKS ERROR: {arguments.block} spans {block_box} in the GDS, the LEF gives 0,0 to {width},{height}")

    drawn = []
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            transform = instance.dcplx_trans
            drawn.append((instance.dbbox(), int(round(transform.angle / 90.0)) % 4, transform.is_mirror(),
                          transform.mag))

    failures = 0
    print(f"{arguments.block}: {len(placed)} instances in the DEF, {len(drawn)} in the GDS, LEF size {width} x {height} um")
    for name, (x, y, orient) in sorted(placed.items()):
        box, rotation, mirror = expected_box(x, y, orient, width, height)
        match = None
        for index, (drawn_box, drawn_rotation, drawn_mirror, magnification) in enumerate(drawn):
            same_box = all(abs(a - b) <= TOLERANCE_UM for a, b in
                           ((box.left, drawn_box.left), (box.bottom, drawn_box.bottom),
                            (box.right, drawn_box.right), (box.top, drawn_box.top)))
            if same_box and drawn_rotation == rotation and drawn_mirror == mirror and magnification == 1.0:
                match = index
                break
        if match is None:
            print(f"FAIL  {name} {orient} at {x:.3f} {y:.3f}: no GDS instance spans {box} with that orientation")
            failures += 1
        else:
            print(f"pass  {name} {orient} at {x:.3f} {y:.3f}: GDS instance spans {drawn[match][0]}")
            drawn.pop(match)
    for drawn_box, rotation, mirror, magnification in drawn:
        print(f"FAIL  GDS instance of {arguments.block} at {drawn_box} has no DEF placement")
        failures += 1
    if failures:
        print(f"GDS BLOCKS FAIL: {failures} faults")
        sys.exit(1)
    print(f"GDS BLOCKS PASS: {len(placed)} instances of {arguments.block} where the DEF places them")


if __name__ == "__main__":
    main()
