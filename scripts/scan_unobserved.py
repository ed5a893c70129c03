#!/usr/bin/env python3
# ======================================================================
# scan_unobserved.py
# Logic that scan capture cannot observe
# ======================================================================

import argparse
import os
import sys
from collections import Counter, defaultdict

# No bytecode cache beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402

MACRO_PINS = {
    "addr_in": "address",
    "wd_in":   "write data",
    "we_in":   "write enable",
    "ce_in":   "chip enable",
    "clk":     "clock",
}

MACRO = 1
OBSERVED = 2
OPEN = 4


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Forward ends of every net
# ----------------------------------------------------------------------

def forward_ends(graph):
    """Ends that each net reaches forward through logic, as a mask of
    MACRO, OBSERVED and OPEN, and the macro pin kinds that it reaches.
    A flop, latch or clock gate pin and an output port observe a net;
    a macro input pin does not, since test_mode keeps the macros off."""
    ends = {}
    kinds = {}
    sys.setrecursionlimit(100000)

    def visit(net):
        if net in ends:
            return
        ends[net] = 0
        mask = OBSERVED if net in graph.outputs else 0
        reached = set()
        loads = graph.loads.get(net, ())
        if not loads and not mask:
            mask = OPEN
        for cell_name, pin in loads:
            kind = graph.kind(cell_name)
            if kind == "macro":
                mask |= MACRO
                reached.add(MACRO_PINS.get(netlist_graph.pin_base(pin), "other"))
            elif kind in ("flop", "latch"):
                mask |= OBSERVED
            else:
                for following in graph.output_nets(cell_name):
                    visit(following)
                    mask |= ends[following]
                    reached |= kinds[following]
        ends[net] = mask
        kinds[net] = frozenset(reached)

    for net in list(graph.drivers) + list(graph.inputs):
        visit(net)
    return ends, kinds


def unobserved_cells(graph, ends, kinds, own):
    """Logic and tie cells whose every forward path ends at a macro input."""
    cells = {}
    for name in graph.cells:
        if graph.kind(name) not in ("logic", "tie") or not own(name):
            continue
        outputs = graph.output_nets(name)
        if not outputs:
            continue
        mask = 0
        reached = set()
        for net in outputs:
            mask |= ends[net]
            reached |= kinds[net]
        if mask == MACRO:
            cells[name] = frozenset(reached)
    return cells


def cones(graph, cells):
    """Groups of unobserved cells joined by the nets between them."""
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in cells:
        for net in graph.output_nets(name):
            for load, _ in graph.loads.get(net, ()):
                if load in cells:
                    parent[root(load)] = root(name)
    groups = defaultdict(list)
    for name in cells:
        groups[root(name)].append(name)
    return list(groups.values())


def pin_cones(graph, cells, own):
    """Size of the unobserved fan-in cone of each macro input pin."""
    sizes = []
    for name, cell in graph.cells.items():
        if graph.kind(name) != "macro" or not own(name):
            continue
        for pin, net in cell.pins.items():
            if netlist_graph.pin_base(pin) in netlist_graph.OUTPUT_PINS:
                continue
            members = set()
            pending = [net]
            while pending:
                driver = graph.drivers.get(pending.pop())
                if not driver or driver[0] not in cells or driver[0] in members:
                    continue
                members.add(driver[0])
                for input_pin, input_net in graph.cells[driver[0]].pins.items():
                    if netlist_graph.pin_base(input_pin) not in netlist_graph.OUTPUT_PINS:
                        pending.append(input_net)
            if members:
                sizes.append(len(members))
    return sizes


def macro_inputs(graph, cells, own):
    """Macro input pins by what drives them: an unobserved cell, or a
    flop, port or other cell that scan observes."""
    counts = Counter()
    for name, cell in graph.cells.items():
        if graph.kind(name) != "macro" or not own(name):
            continue
        for pin, net in cell.pins.items():
            if netlist_graph.pin_base(pin) in netlist_graph.OUTPUT_PINS:
                continue
            driver = graph.drivers.get(net)
            if driver and driver[0] in cells:
                counts["unobserved cell"] += 1
            elif driver and graph.kind(driver[0]) == "flop":
                counts["scan flop"] += 1
            elif driver:
                counts["other cell"] += 1
            else:
                counts["port or constant"] += 1
    return counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def read_x_flops(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError("X flop list %s not readable: %s (run check-scan-expect first)" % (path, error.strerror))
    names = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
    return names


def level_report(label, graph, own, x_flops):
    macros = [name for name in graph.cells if graph.kind(name) == "macro" and own(name)]
    if not macros:
        raise ReportError("%s has no macro instance, so there is nothing to report" % label)
    ends, kinds = forward_ends(graph)
    cells = unobserved_cells(graph, ends, kinds, own)
    groups = cones(graph, cells)
    logic = sum(1 for name in graph.cells if graph.kind(name) in ("logic", "tie") and own(name))
    by_pins = Counter(" + ".join(sorted(reached)) for reached in cells.values())
    by_type = Counter(graph.cells[name].cell.split("_ASAP7")[0] for name in cells)
    inputs = macro_inputs(graph, cells, own)
    largest = max((len(group) for group in groups), default=0)
    sizes = pin_cones(graph, cells, own)

    lines = ["%s" % label,
             "  %-54s %6d" % ("macros", len(macros)),
             "  %-54s %6d" % ("logic and tie cells", logic),
             "  %-54s %6d" % ("cells ending only at macro inputs", len(cells)),
             "  %-54s %6d (%d to %d cells, mean %.1f)" %
             ("macro input pins with such a cone", len(sizes), min(sizes, default=0), max(sizes, default=0),
              sum(sizes) / max(len(sizes), 1)),
             "  %-54s %6d (largest %d cells)" % ("connected groups of such cells", len(groups), largest),
             "  %-54s %6d" % ("flops that capture X (macro outputs)", len(x_flops))]
    lines.append("  unobserved cells by macro pins reached")
    for pins, count in sorted(by_pins.items(), key=lambda item: -item[1]):
        lines.append("    %-52s %6d" % (pins, count))
    lines.append("  unobserved cells by type")
    for cell_type, count in by_type.most_common():
        lines.append("    %-52s %6d" % (cell_type, count))
    lines.append("  macro input pins by driver")
    for driver, count in sorted(inputs.items()):
        lines.append("    %-52s %6d" % (driver, count))
    summary = ("%s: %d macros, %d of %d cells end only at macro inputs, in the cones of %d macro input pins, "
               "%d flops capture X" % (label, len(macros), len(cells), logic, len(sizes), len(x_flops)))
    return lines, summary, cells


def main():
    parser = argparse.ArgumentParser(description="Count the logic that scan capture leaves unobserved.")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-x-flops", required=True)
    parser.add_argument("--top-x-flops", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file to list every unobserved cell in")
    arguments = parser.parse_args()

    try:
        slice_x = read_x_flops(arguments.slice_x_flops)
        top_x = read_x_flops(arguments.top_x_flops)
        slice_modules = netlist_graph.read_netlists([arguments.slice_netlist])
        top_modules = netlist_graph.read_netlists([arguments.top_netlist, arguments.slice_netlist])
        slice_graph = netlist_graph.Graph(slice_modules, "dpi_slice")
        top_graph = netlist_graph.Graph(top_modules, "dpi_top")

        # The top's own logic is judged with the slices opened, so that
        # a path into a slice ends where it ends inside the slice.
        slice_lines, slice_summary, slice_cells = level_report(
            "dpi_slice", slice_graph, lambda name: True, slice_x)
        top_own_x = [name for name in top_x if not name.startswith("u_slice")]
        top_lines, top_summary, top_cells = level_report(
            "dpi_top, own logic", top_graph, lambda name: "/" not in name, top_own_x)
    except (ReportError, netlist_graph.NetlistError) as error:
        print("SCAN UNOBSERVED FAIL: %s" % error)
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/scan_unobserved.py from %s and %s,\n"
                     "# with the X flops of %s and %s\n\n" %
                     (arguments.slice_netlist, arguments.top_netlist, arguments.slice_x_flops, arguments.top_x_flops))
        handle.write("\n".join(slice_lines + [""] + top_lines) + "\n")
        handle.write("\nThe top holds four slices, so the whole block has %d cells ending only at macro "
                     "inputs and %d flops that capture X.\n" %
                     (4 * len(slice_cells) + len(top_cells), len(top_x)))
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            handle.write("# Generated by scripts/scan_unobserved.py: cell, level, macro pins reached\n")
            for level, cells in (("dpi_slice", slice_cells), ("dpi_top", top_cells)):
                for name in sorted(cells):
                    handle.write("%s %s %s\n" % (name, level, ",".join(sorted(cells[name])).replace(" ", "_")))
    print("scan_unobserved %s" % slice_summary)
    print("scan_unobserved %s" % top_summary)
    print("scan_unobserved not counted: logic between macro outputs and flops, which the X flops stand for. "
          "Clock cells that reach only macro clock pins are counted, under clock")
    print("SCAN UNOBSERVED REPORT: %s" % arguments.out)


if __name__ == "__main__":
    main()
