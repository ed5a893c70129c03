#!/usr/bin/env python3
# ======================================================================
# bump_sources.py
# Bump feed points of the top from its final DEF
# ======================================================================

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 1.0
BUMP_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the bump feed points of the supply nets as sign-off power sources.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--out", required=True, help="TOML file to write")
    return parser.parse_args()


def read_def(def_file):
    units = 1000.0
    die = None
    straps = {net: [] for net in SUPPLY_NETS}
    net = None
    in_special = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                found = segment.search(line)
                if not found or net not in straps or found.group(1) != BUMP_LAYER:
                    continue
                width, x1, y1 = (int(found.group(index)) for index in (2, 3, 4))
                x2 = x1 if found.group(5) == "*" else int(found.group(5))
                y2 = y1 if found.group(6) == "*" else int(found.group(6))
                if x1 != x2:
                    continue
                straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    if die is None:
        raise ValueError(f"{def_file} has no DIEAREA")
    return die, straps


def bump_columns(straps, first, last, offset):
    # Each column of pads stands midway between two straps of its net
    # near a point of the bump grid, so that the pad covers both.
    positions = sorted(x for x, _, _, _ in straps)
    middles = [(left + right) / 2 for left, right in zip(positions, positions[1:])
               if right - left <= PAD_SIZE]
    if not middles:
        middles = positions
    columns = []
    x = first + offset
    while x <= last:
        nearest = min(middles, key=lambda middle: abs(middle - x))
        if nearest not in columns:
            columns.append(nearest)
        x += BUMP_PITCH
    return columns


def main():
    arguments = parse_arguments()
    die, straps = read_def(arguments.def_file)
    for net in SUPPLY_NETS:
        if len(straps[net]) < 2:
            print(f"error: {net} has {len(straps[net])} straps on {BUMP_LAYER}", file=sys.stderr)
            return 1

    x_low, y_low, x_high, y_high = die

    # The rails take turns column by column and row by row, half a pitch
    # apart, so that each rail's bumps stand on a square grid of the bump
    # pitch over the whole die.
    half_pitch = BUMP_PITCH / 2
    count = int((x_high - x_low) // half_pitch)
    first = (x_low + x_high) / 2 - half_pitch * (count - 1) / 2
    last = x_high - half_pitch / 2
    columns = {"VDD": bump_columns(straps["VDD"], first, last, 0.0),
               "VSS": bump_columns(straps["VSS"], first, last, half_pitch)}

    rows = int((y_high - y_low) // half_pitch)
    first_row = (y_low + y_high) / 2 - half_pitch * (rows - 1) / 2

    sources = {net: [] for net in SUPPLY_NETS}
    bumps = {net: 0 for net in SUPPLY_NETS}
    half = PAD_SIZE / 2
    for row in range(rows):
        net = SUPPLY_NETS[row % 2]
        y_bump = first_row + row * half_pitch
        for x_bump in columns[net]:
            points = []
            for x, y_start, y_end, _ in straps[net]:
                if abs(x - x_bump) > half:
                    continue
                steps = int(round(PAD_SIZE / POINT_STEP))
                for step in range(steps + 1):
                    y = y_bump - half + step * POINT_STEP
                    if y_start <= y <= y_end:
                        points.append((x, y))
            if not points:
                print(f"error: the {net} bump at ({x_bump:.2f}, {y_bump:.2f}) has no strap under it", file=sys.stderr)
                return 1
            sources[net].extend(points)
            bumps[net] += 1

    with open(arguments.out, "w") as handle:
        handle.write("# " + "-" * 70 + "\n")
        handle.write("# dpi_top_power.toml\n")
        handle.write("# Bump feed points, generated by scripts/bump_sources.py\n")
        handle.write("# " + "-" * 70 + "\n\n")
        handle.write(f"# Each rail has a {PAD_SIZE:g} um pad on {BUMP_LAYER} every {BUMP_PITCH:g} um, fed at points\n")
        handle.write(f"# {POINT_STEP:g} um apart along the {BUMP_LAYER} straps of its net under the pad.\n\n")
        handle.write("[power]\n")
        for net in SUPPLY_NETS:
            handle.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                handle.write(f'  ["{BUMP_LAYER}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")

    for net in SUPPLY_NETS:
        print(f"{net}: {bumps[net]} bumps, {len(sources[net])} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
