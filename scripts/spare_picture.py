#!/usr/bin/env python3
# ======================================================================
# spare_picture.py
# Placed level with its spare cells marked
# ======================================================================

"""Draw a placed or routed level as SVG, with the spare clusters and the
metal revision bits marked, for conversion to PNG."""

import argparse
import os
import re
import sys

# No bytecode cache beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_cells  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_")
REVISION = re.compile(r"u_revision\.g_(low|high)\.u_(tie|other)$")
REGISTER = re.compile(r"^(SDF|DFF|DLL)")

SCALE = 4.0
MARK = 6.0


def die_area(path):
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    raise def_cells.LayoutError(f"no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="SVG file to write")
    arguments = parser.parse_args()

    try:
        sizes = def_cells.lef_sizes(arguments.lef)
        x0, y0, x1, y1 = die_area(arguments.def_file)
        cells = def_cells.def_components(arguments.def_file, sizes)
    except (OSError, def_cells.LayoutError) as error:
        print(f"SPARE PICTURE FAIL: {error}")
        return 1

    height = y1 - y0

    def box(x, y, width, box_height, style):
        return (f'<rect x="{(x - x0) * SCALE:.1f}" y="{(height - (y - y0) - box_height) * SCALE:.1f}" '
                f'width="{width * SCALE:.1f}" height="{box_height * SCALE:.1f}" {style}/>')

    # Blocks, macros, cells and registers below, marks on top
    shapes = {"block": [], "cell": [], "register": [], "spare": [], "revision": []}
    clusters = {}
    revisions = 0
    for name, master, x, y, orient, width, cell_height in cells:
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(spare.groups(), []).append((x, y, width, cell_height))
        elif REVISION.search(name):
            revisions += 1
            shapes["revision"].append(box(x + width / 2 - MARK / 4, y + cell_height / 2 - MARK / 4, MARK / 2, MARK / 2,
                                          'fill="#ffd000" stroke="#000000" stroke-width="1"'))
        elif width > 5.0 and cell_height > 5.0:
            shapes["block"].append(box(x, y, width, cell_height, 'fill="#b8d8b0" stroke="#507050" stroke-width="2"'))
        elif REGISTER.match(master):
            shapes["register"].append(box(x, y, width, cell_height, 'fill="#606060"'))
        else:
            shapes["cell"].append(box(x, y, width, cell_height, 'fill="#c8c8c8"'))
    if not clusters:
        print(f"SPARE PICTURE FAIL: no spare cluster in {arguments.def_file}")
        return 1
    for members in clusters.values():
        left = min(member[0] for member in members)
        right = max(member[0] + member[2] for member in members)
        bottom = min(member[1] for member in members)
        top = max(member[1] + member[3] for member in members)
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        shapes["spare"].append(box(centre_x - MARK / 2, centre_y - MARK / 2, MARK, MARK,
                                   'fill="#e02020" stroke="#000000" stroke-width="1"'))

    width_px, height_px = (x1 - x0) * SCALE, height * SCALE
    with open(arguments.out, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" height="{height_px:.0f}">\n')
        svg.write(f'<rect x="0" y="0" width="{width_px:.0f}" height="{height_px:.0f}" fill="#ffffff"/>\n')
        svg.write(f'<rect x="0" y="0" width="{width_px:.0f}" height="{height_px:.0f}" fill="none" '
                  f'stroke="#000000" stroke-width="2"/>\n')
        for kind in ("block", "cell", "register", "spare", "revision"):
            svg.write("\n".join(shapes[kind]) + "\n")
        svg.write("</svg>\n")
    print(f"{arguments.out}: {len(clusters)} spare clusters, {revisions} revision tie cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
