#!/usr/bin/env python3
# ======================================================================
# block_totals.py
# Instances, area and power of the whole block
# ======================================================================

"""Count the placed instances of both routed levels and add up the
sign-off figures of the whole block, the top with its slice copies.

Instances are the components of the final DEF without fill and decap,
taps and SRAMs included; the top's slice copies count through the
slice's own components. Areas and power come from each level's
sign-off report, at TT on the workload.
"""

import argparse
import json
import re
import sys

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
HOLD_PATTERN = re.compile(r"^hold\d+$")
SLICE_MASTER = "dpi_slice"


def fail(message):
    print(f"FAIL  block totals: {message}")
    sys.exit(2)


def count_components(path):
    counts = {"placed": 0, "hold": 0, "slices": 0}
    inside = False
    ended = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master == SLICE_MASTER:
                counts["slices"] += 1
            elif not FILL_PATTERN.match(master):
                counts["placed"] += 1
                if HOLD_PATTERN.match(name):
                    counts["hold"] += 1
    if not ended:
        fail(f"{path}: no complete COMPONENTS section")
    return counts


def read_figures(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    wanted = ("cell_area_um2", "leakage_power_mw", "power_mw")
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-report", required=True, help="sign-off report.json of the slice")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    arguments = parser.parse_args()

    slice_counts = count_components(arguments.slice_def)
    top_counts = count_components(arguments.top_def)
    copies = top_counts["slices"]
    if copies == 0:
        fail(f"{arguments.top_def} holds no {SLICE_MASTER}")
    slice_figures = read_figures(arguments.slice_report)
    top_figures = read_figures(arguments.top_report)

    placed = copies * slice_counts["placed"] + top_counts["placed"]
    hold = copies * slice_counts["hold"] + top_counts["hold"]
    area = copies * slice_figures["cell_area_um2"] + top_figures["cell_area_um2"]

    print(f"{'figure':<34} {'slice':>10} {'top':>10} {'block':>10}")
    print(f"{'placed instances':<34} {slice_counts['placed']:>10,} {top_counts['placed']:>10,} {placed:>10,}")
    print(f"{'hold buffers':<34} {slice_counts['hold']:>10,} {top_counts['hold']:>10,} {hold:>10,}")
    print(f"{'without hold buffers':<34} {slice_counts['placed'] - slice_counts['hold']:>10,} "
          f"{top_counts['placed'] - top_counts['hold']:>10,} {placed - hold:>10,}")
    print(f"{'standard-cell area, um2':<34} {slice_figures['cell_area_um2']:>10.1f} "
          f"{top_figures['cell_area_um2']:>10.1f} {area:>10.1f}")
    # The top's total takes in its slice copies as macros through their
    # views, whereas its leakage is that of its own cells.
    leakage = copies * slice_figures["leakage_power_mw"] + top_figures["leakage_power_mw"]
    print(f"{'leakage power at TT, mW':<34} {slice_figures['leakage_power_mw']:>10.3f} "
          f"{top_figures['leakage_power_mw']:>10.3f} {leakage:>10.3f}")
    print(f"{'total power at TT, mW':<34} {slice_figures['power_mw']:>10.2f} "
          f"{top_figures['power_mw']:>10.2f} {top_figures['power_mw']:>10.2f}")
    print(f"slice copies in the top: {copies}")


if __name__ == "__main__":
    main()
