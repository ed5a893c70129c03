# ======================================================================
# def_cells.py
# Cell sizes from LEF and placed components from DEF
# ======================================================================

import re


class LayoutError(Exception):
    pass


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path, sizes):
    """Name, master, lower left corner (um), orientation and size of each
    placed component. Every component must be placed on its own line."""
    units, inside, cells = 1000, False, []
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise LayoutError(f"a component of {path} is not placed on its own line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise LayoutError(f"no LEF size for {master} ({name})")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    raise LayoutError(f"{name} is rotated ({orient}), which is not handled")
                cells.append((name, master, int(x) / units, int(y) / units, orient, width, height))
    if not cells:
        raise LayoutError(f"no placed component in {path}")
    return cells
