#!/usr/bin/env python3
# ======================================================================
# eco_picture.py
# Patched top with used spares and rerouted nets
# ======================================================================

"""Draw a patched level as SVG, for conversion to PNG: the whole die and
a close view of the patched area, with the spare cells and revision ties
that the patch names, the nets whose wiring differs from the base DEF
and the event counters marked."""

import argparse
import os
import re
import sys

# No bytecode cache beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_cells  # noqa: E402
from spare_picture import REGISTER, SPARE, die_area  # noqa: E402

COUNTERS = "u_counters."

SCALE        = 4.0
MARK         = 6.0
MARGIN_UM    = 8.0
LEGEND_PX    = 160.0
WIRE_DIE_UM  = 0.8
WIRE_ZOOM_PX = 6.0

# The converter draws no strokes, so outlines and borders are drawn as
# filled boxes.
COLOURS = {
    "block":          "#b8d8b0",
    "cell":           "#c8c8c8",
    "register":       "#606060",
    "counter":        "#f08c00",
    "counter_area":   "#f08c00",
    "spare":          "#f4b8b8",
    "border":         "#000000",
    "spare_used":     "#e02020",
    "revision":       "#ffd000",
    "wire_neighbour": "#a020c0",
    "wire_patch":     "#1048e0",
    "window":         "#000000",
}
FILL = re.compile(r"^(DECAP|FILLER)")

LEGEND = (("spare_used", "used spare cell"), ("spare", "unused spare cell"), ("revision", "revision tie"),
          ("wire_patch", "rerouted net of the patch"), ("wire_neighbour", "other rerouted net"),
          ("counter", "event counters"))
LEGEND_COLUMNS = 3

NET_START = re.compile(r"^\s*-\s+(\S+)")
WIRING    = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


# ----------------------------------------------------------------------
# Patch and DEF reading
# ----------------------------------------------------------------------

def patch_table(path):
    """Instances and nets that the patch names, without DEF escapes."""
    instances, nets = set(), set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4:
                raise def_cells.LayoutError(f"{path}:{number}: expected instance, pin, net and was: {line.strip()}")
            instances.add(words[0])
            nets.update(word for word in words[2:] if word != "-")
    if not instances:
        raise def_cells.LayoutError(f"no connections in {path}")
    return instances, nets


def plain(name):
    return name.replace("\\", "")


def net_statements(path):
    """Wiring statements of each net of the NETS section, as text, and
    the design's units."""
    units, inside, finished = 1000, False, False
    nets, name, text = {}, None, []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif inside and line.startswith("END NETS"):
                finished = True
                break
            elif inside:
                if name is None:
                    start = NET_START.match(line)
                    if not start:
                        if line.strip():
                            raise def_cells.LayoutError(f"{path}: a net does not start here: {line.strip()[:80]}")
                        continue
                    name, text = plain(start.group(1)), []
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    nets[name] = wiring(" ".join(text))
                    name = None
    if not finished or name is not None:
        raise def_cells.LayoutError(f"{path} has no complete NETS section")
    return nets, units


def wiring(text):
    start = WIRING.search(text)
    if not start:
        return ()
    tokens = text[start.end():].rstrip(";").split()
    statements, current = [], []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            statements.append(" ".join(current))
            current = []
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("SHAPE", "MASK"):
            break
        else:
            current.append(token)
        index += 1
    statements.append(" ".join(current))
    return tuple(sorted(statement for statement in statements if statement))


def segments(statements, units):
    """Straight wire pieces of the given statements, in um; vias and
    patches are left out."""
    pieces = []
    for statement in statements:
        points, previous = [], None
        tokens = statement.split()
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    raise def_cells.LayoutError(f"unparsed wiring point in: {statement[:80]}")
                x = previous[0] if values[0] == "*" else int(values[0]) / units
                y = previous[1] if values[1] == "*" else int(values[1]) / units
                previous = (x, y)
                points.append(previous)
                index = close + 1
            elif tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
            else:
                index += 1
        pieces.extend(zip(points, points[1:]))
    return pieces


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

class Panel:
    """A window of the die drawn at one scale, with its origin at the
    given pixel offset of the picture."""

    def __init__(self, window, scale, left):
        self.window, self.scale, self.left = window, scale, left
        self.shapes = {kind: [] for kind in COLOURS}

    def width(self):
        return (self.window[2] - self.window[0]) * self.scale

    def height(self):
        return (self.window[3] - self.window[1]) * self.scale

    def box(self, kind, x0, y0, x1, y1, least=0.0):
        """A box in um, clipped to the window, at least the given number
        of pixels wide and high."""
        wx0, wy0, wx1, wy1 = self.window
        x0, x1 = max(min(x0, x1), wx0), min(max(x0, x1), wx1)
        y0, y1 = max(min(y0, y1), wy0), min(max(y0, y1), wy1)
        if x0 > x1 or y0 > y1:
            return
        width, height = (x1 - x0) * self.scale, (y1 - y0) * self.scale
        grow_x, grow_y = max(least - width, 0.0) / 2, max(least - height, 0.0) / 2
        self.shapes[kind].append(
            f'<rect x="{self.left + (x0 - wx0) * self.scale - grow_x:.1f}" '
            f'y="{(wy1 - y1) * self.scale - grow_y:.1f}" width="{width + 2 * grow_x:.1f}" '
            f'height="{height + 2 * grow_y:.1f}" fill="{COLOURS[kind]}"/>')

    def mark(self, kind, x, y, size):
        border = 2.0 / self.scale
        self.box("border", x - size / 2 - border, y - size / 2 - border, x + size / 2 + border, y + size / 2 + border)
        self.box(kind, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def frame(self, kind, x0, y0, x1, y1, thickness):
        bar = thickness / self.scale
        self.box(kind, x0 - bar, y0 - bar, x1 + bar, y0)
        self.box(kind, x0 - bar, y1, x1 + bar, y1 + bar)
        self.box(kind, x0 - bar, y0, x0, y1)
        self.box(kind, x1, y0, x1 + bar, y1)

    def wire(self, kind, first, second, width_um):
        half = width_um / 2
        self.box(kind, min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                 max(first[0], second[0]) + half, max(first[1], second[1]) + half)

    def write(self, svg, order):
        svg.write(f'<rect x="{self.left:.1f}" y="0" width="{self.width():.1f}" height="{self.height():.1f}" '
                  f'fill="#ffffff"/>\n')
        for kind in order:
            if self.shapes[kind]:
                svg.write("\n".join(self.shapes[kind]) + "\n")


def bounds(boxes, margin):
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--base-def", required=True, help="DEF of the base release")
    parser.add_argument("--patch", required=True, help="connection table of the patch")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="SVG file to write")
    arguments = parser.parse_args()

    try:
        sizes = def_cells.lef_sizes(arguments.lef)
        die = die_area(arguments.def_file)
        cells = def_cells.def_components(arguments.def_file, sizes)
        patch_instances, patch_nets = patch_table(arguments.patch)
        new_nets, units = net_statements(arguments.def_file)
        old_nets, _ = net_statements(arguments.base_def)
    except (OSError, ValueError, def_cells.LayoutError) as error:
        print(f"ECO PICTURE FAIL: {error}")
        return 1

    # Cells by role
    placed = {plain(name): (name, master, x, y, width, height) for name, master, x, y, _, width, height in cells}
    missing = sorted(name for name in patch_instances if name not in placed)
    if missing:
        print(f"ECO PICTURE FAIL: {len(missing)} instances of the patch are not in {arguments.def_file}: "
              f"{' '.join(missing[:5])}")
        return 1
    used_spares = sorted(name for name in patch_instances if SPARE.match(name))
    revisions = sorted(name for name in patch_instances if ".u_revision." in name)
    counters = {name for name, entry in placed.items() if name.startswith(COUNTERS) and REGISTER.match(entry[1])}
    if not used_spares or not counters:
        print(f"ECO PICTURE FAIL: {len(used_spares)} spare cells in the patch and "
              f"{len(counters)} registers of {COUNTERS.rstrip('.')} in the DEF")
        return 1

    # Nets whose wiring differs, the patch's own and the router's others
    rerouted = sorted(name for name in new_nets.keys() | old_nets.keys()
                      if new_nets.get(name) != old_nets.get(name))
    removed = [name for name in rerouted if name not in new_nets]
    patch_rerouted = [name for name in rerouted if name in patch_nets and name in new_nets]
    other_rerouted = [name for name in rerouted if name not in patch_nets and name in new_nets]
    unchanged = sorted(name for name in patch_nets if name not in rerouted)

    # Windows: the whole die and the cells that the patch names
    touched = [placed[name] for name in patch_instances | counters]
    zoom_window = bounds([(x, y, x + width, y + height) for _, _, x, y, width, height in touched], MARGIN_UM)
    die_panel = Panel(die, SCALE, 0.0)
    zoom_scale = die_panel.height() / (zoom_window[3] - zoom_window[1])
    zoom_panel = Panel(zoom_window, zoom_scale, die_panel.width() + 40.0)
    panels = (die_panel, zoom_panel)

    used = set(used_spares) | set(revisions)
    clusters = {}
    for name, (_, master, x, y, width, height) in placed.items():
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(spare.groups(), []).append((name, x, y, width, height))
        if name in used or spare:
            kind = "spare_used" if name in used_spares else "revision" if name in revisions else "spare"
            if kind == "spare":
                zoom_panel.box(kind, x, y, x + width, y + height)
            else:
                zoom_panel.mark(kind, x + width / 2, y + height / 2, max(width, height, 16.0 / zoom_scale))
        elif FILL.match(master):
            continue
        elif name in counters:
            for panel in panels:
                panel.box("counter", x, y, x + width, y + height)
        elif width > 5.0 and height > 5.0:
            for panel in panels:
                panel.box("block", x, y, x + width, y + height)
        else:
            for panel in panels:
                panel.box("register" if REGISTER.match(master) else "cell", x, y, x + width, y + height)

    # Clusters as marks on the die
    for members in clusters.values():
        left = min(member[1] for member in members)
        right = max(member[1] + member[3] for member in members)
        bottom = min(member[2] for member in members)
        top = max(member[2] + member[4] for member in members)
        kind = "spare_used" if any(member[0] in used_spares for member in members) else "spare"
        die_panel.mark(kind, (left + right) / 2, (bottom + top) / 2, MARK)
    for name in revisions:
        _, _, x, y, width, height = placed[name]
        die_panel.mark("revision", x + width / 2, y + height / 2, MARK / 2)

    try:
        wires = [(kind, piece) for kind, names in (("wire_neighbour", other_rerouted), ("wire_patch", patch_rerouted))
                 for name in names for piece in segments(new_nets[name], units)]
    except (ValueError, def_cells.LayoutError) as error:
        print(f"ECO PICTURE FAIL: {error}")
        return 1
    for kind, (first, second) in wires:
        die_panel.wire(kind, first, second, WIRE_DIE_UM)
        zoom_panel.wire(kind, first, second, WIRE_ZOOM_PX / zoom_scale)

    counter_box = bounds([(x, y, x + width, y + height)
                          for _, _, x, y, width, height in (placed[name] for name in counters)], 1.0)
    for panel in panels:
        panel.frame("counter_area", *counter_box, thickness=6.0)
    die_panel.frame("window", *zoom_window, thickness=4.0)

    width_px = zoom_panel.left + zoom_panel.width()
    height_px = die_panel.height() + LEGEND_PX
    order = ("block", "cell", "register", "counter", "wire_neighbour", "wire_patch", "counter_area", "border",
             "spare", "spare_used", "revision", "window")
    with open(arguments.out, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width_px:.0f}" height="{height_px:.0f}">\n')
        svg.write(f'<rect x="0" y="0" width="{width_px:.0f}" height="{height_px:.0f}" fill="#ffffff"/>\n')
        for panel in panels:
            panel.write(svg, order)
        step = width_px / LEGEND_COLUMNS
        for index, (kind, label) in enumerate(LEGEND):
            left = (index % LEGEND_COLUMNS) * step + 20.0
            top = die_panel.height() + 30.0 + (index // LEGEND_COLUMNS) * LEGEND_PX / 2
            svg.write(f'<rect x="{left:.1f}" y="{top:.1f}" width="40" height="40" fill="{COLOURS[kind]}"/>\n')
            svg.write(f'<text x="{left + 60:.1f}" y="{top + 34:.1f}" font-family="DejaVu Sans" '
                      f'font-size="40" fill="#000000">{label}</text>\n')
        svg.write("</svg>\n")

    print(f"{arguments.out}: {len(used_spares)} spare cells used in "
          f"{sum(1 for members in clusters.values() if any(member[0] in used_spares for member in members))} "
          f"of {len(clusters)} clusters, {len(revisions)} revision ties")
    print(f"nets rerouted against {arguments.base_def}: {len(patch_rerouted)} of the patch, "
          f"{len(other_rerouted)} others ({' '.join(other_rerouted) or 'none'}), "
          f"{len(removed)} removed ({' '.join(removed) or 'none'})")
    print(f"nets of the patch with the same wiring: {' '.join(unchanged) or 'none'}")
    print(f"event counters: {len(counters)} registers within ({counter_box[0]:.1f}, {counter_box[1]:.1f}) to "
          f"({counter_box[2]:.1f}, {counter_box[3]:.1f}) um, close view ({zoom_window[0]:.1f}, {zoom_window[1]:.1f}) "
          f"to ({zoom_window[2]:.1f}, {zoom_window[3]:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
