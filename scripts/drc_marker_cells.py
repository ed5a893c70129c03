# ======================================================================
# drc_marker_cells.py
# Placed cells under the markers of a sign-off DRC run
# ======================================================================

"""Lists, for each marker of the chosen rules, the placed cells whose
outline holds the marker's centre. A marker inside a hardened block is
followed into the block's own DEF, mirrored as the block is placed."""

import argparse
import collections
import os
import re
import sys

# No bytecode cache beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_cells import LayoutError, def_components, lef_sizes  # noqa: E402

# A marker centre on the edge between two cells counts for both (um).
EDGE = 0.0005

# Cells are looked up through a grid of square tiles (um), so that a run
# of many markers does not scan every cell for each.
TILE = 10.0


def tile_span(low, high):
    return range(int((low - EDGE) // TILE), int((high + EDGE) // TILE) + 1)


def cell_grid(cells):
    grid = collections.defaultdict(list)
    for cell in cells:
        _, _, left, bottom, _, width, height = cell
        for column in tile_span(left, left + width):
            for row in tile_span(bottom, bottom + height):
                grid[(column, row)].append(cell)
    return grid


def placed_grid(path, sizes):
    try:
        return cell_grid(def_components(path, sizes))
    except LayoutError as error:
        sys.exit(f"drc_marker_cells: {error}")


def cells_at(grid, blocks, x, y):
    found = []
    for name, master, left, bottom, orient, width, height in grid.get((int(x // TILE), int(y // TILE)), []):
        if left - EDGE <= x <= left + width + EDGE and bottom - EDGE <= y <= bottom + height + EDGE:
            if master in blocks:
                inner_x = left + width - x if orient in ("FN", "S") else x - left
                inner_y = bottom + height - y if orient in ("FS", "S") else y - bottom
                found += [f"{name}/{inner}" for inner in cells_at(blocks[master], {}, inner_x, inner_y)]
            else:
                found.append(f"{name} ({master})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes (repeat)")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block (repeat)")
    parser.add_argument("--rules", default="GATE", help="regular expression of the rules to place")
    parser.add_argument("violations", help="violations.txt of a sign-off DRC run: rule x1 y1 x2 y2 in um")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        blocks[master] = placed_grid(path, sizes)
    cells = placed_grid(arguments.design, sizes)

    rules = re.compile(arguments.rules)
    places = collections.Counter()
    with open(arguments.violations) as violations:
        for number, line in enumerate(violations, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"drc_marker_cells: line {number} of {arguments.violations} is not 'rule x1 y1 x2 y2'")
            if not rules.match(words[0]):
                continue
            x1, y1, x2, y2 = map(float, words[1:])
            under = cells_at(cells, blocks, (x1 + x2) / 2, (y1 + y2) / 2)
            places[(words[0], " + ".join(sorted(under)) or "no cell")] += 1
    for (rule, under), count in sorted(places.items()):
        print(f"{count:6d}  {rule:<18} {under}")
    print(f"DRC MARKER CELLS: {sum(places.values())} markers of rules matching '{arguments.rules}' at {len(places)} places")


if __name__ == "__main__":
    main()
