#!/usr/bin/env python3
# ======================================================================
# scan_unobserved.py
# Logic that scan capture cannot observe
# ======================================================================

import argparse
import os
import re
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

PASS_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")

# Spare clusters, and the open tie cell of each metal revision bit
SPARE_PATTERN = re.compile(r"^spare_\d+_\d+_|u_revision\.g_(low|high)\.u_other$")

# A remaining cell is given the first reason that holds for it.
REASONS = (
    ("spare", "spare cells and open revision ties",
     "inputs tied and outputs open until a metal change connects it"),
    ("clock", "macro clock pins alone",
     "reaches macro clock pins alone, which no flop observes"),
    ("gate", "test_mode gates and their buffers",
     "test_mode holds the chip enable low in shift and capture, so the output is constant there"),
    ("repeater", "buffers and inverters at macro pins",
     "only buffers and inverters stand between it and the macro pin, and the fold reads the net ahead of them"),
    ("logic", "other logic",
     "no reason found, so the cell counts against the target"),
)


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
        if SPARE_PATTERN.search(name):
            cells[name] = frozenset()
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
# Reasons
# ----------------------------------------------------------------------

def test_mode_nets(graph):
    """Nets that carry test_mode from the input port through buffers and
    inverters."""
    nets = set()
    pending = [net for net in graph.inputs if netlist_graph.pin_base(net) == "test_mode"]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell_name, _ in graph.loads.get(net, ()):
            if PASS_PATTERN.match(graph.cells[cell_name].cell):
                pending.extend(graph.output_nets(cell_name))
    return nets


def input_nets(graph, name):
    return [net for pin, net in graph.cells[name].pins.items()
            if netlist_graph.pin_base(pin) not in netlist_graph.OUTPUT_PINS]


def macro_pins(graph, cells):
    """Macro pins that each unobserved cell reaches, as instance/pin."""
    pins = {}

    def visit(name):
        if name in pins:
            return pins[name]
        reached = set()
        for net in graph.output_nets(name):
            for load, pin in graph.loads.get(net, ()):
                if graph.kind(load) == "macro":
                    reached.add("%s/%s" % (load, pin))
                elif load in cells:
                    reached |= visit(load)
        pins[name] = reached
        return reached

    for name in cells:
        visit(name)
    return pins


def reasons(graph, cells):
    """Reason key of each unobserved cell (see REASONS)."""
    gating = test_mode_nets(graph)
    upstream = {}

    def drivers(name):
        found = []
        for net in input_nets(graph, name):
            driver = graph.drivers.get(net)
            if driver and driver[0] in cells:
                found.append(driver[0])
        return found

    # Whether a test_mode gate, and whether logic other than buffers and
    # inverters, stands at or ahead of the cell among the unobserved cells.
    def visit(name):
        if name in upstream:
            return upstream[name]
        passing = PASS_PATTERN.match(graph.cells[name].cell) is not None
        gated = not passing and any(net in gating for net in input_nets(graph, name))
        logic = not passing and not gated
        for driver in drivers(name):
            driver_gated, driver_logic = visit(driver)
            gated |= driver_gated
            logic |= driver_logic
        upstream[name] = (gated, logic)
        return upstream[name]

    keys = {}
    for name, reached in cells.items():
        if SPARE_PATTERN.search(name):
            keys[name] = "spare"
            continue
        gated, logic = visit(name)
        if reached == {"clock"}:
            keys[name] = "clock"
        elif gated:
            keys[name] = "gate"
        elif not logic:
            keys[name] = "repeater"
        else:
            keys[name] = "logic"
    return keys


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
    by_pins = Counter(" + ".join(sorted(reached)) or "none" for reached in cells.values())
    by_type = Counter(graph.cells[name].cell.split("_ASAP7")[0] for name in cells)
    inputs = macro_inputs(graph, cells, own)
    largest = max((len(group) for group in groups), default=0)
    sizes = pin_cones(graph, cells, own)
    keys = reasons(graph, cells)
    by_reason = Counter(keys.values())
    pins = macro_pins(graph, cells)

    lines = ["%s" % label,
             "  %-54s %6d" % ("macros", len(macros)),
             "  %-54s %6d" % ("logic and tie cells", logic),
             "  %-54s %6d" % ("cells ending only at macro inputs", len(cells)),
             "  %-54s %6d (%d to %d cells, mean %.1f)" %
             ("macro input pins with such a cone", len(sizes), min(sizes, default=0), max(sizes, default=0),
              sum(sizes) / max(len(sizes), 1)),
             "  %-54s %6d (largest %d cells)" % ("connected groups of such cells", len(groups), largest),
             "  %-54s %6d" % ("flops that capture X", len(x_flops))]
    lines.append("  unobserved cells by reason")
    for key, name, _ in REASONS:
        lines.append("    %-52s %6d" % (name, by_reason[key]))
    lines.append("  unobserved cells by macro pins reached")
    for pin_kinds, count in sorted(by_pins.items(), key=lambda item: -item[1]):
        lines.append("    %-52s %6d" % (pin_kinds, count))
    lines.append("  unobserved cells by type")
    for cell_type, count in by_type.most_common():
        lines.append("    %-52s %6d" % (cell_type, count))
    lines.append("  macro input pins by driver")
    for driver, count in sorted(inputs.items()):
        lines.append("    %-52s %6d" % (driver, count))

    # Every remaining cell, with the first macro pin that it reaches
    listing = ["%s, every unobserved cell: name, type, macro pin reached, reason" % label]
    for key, name, reason in REASONS:
        members = sorted(cell for cell in cells if keys[cell] == key)
        if not members:
            continue
        listing.append("  %s (%d): %s" % (name, len(members), reason))
        for cell in members:
            reached = sorted(pins[cell])
            more = " and %d more" % (len(reached) - 1) if len(reached) > 1 else ""
            listing.append("    %-40s %-16s %s%s  %s" %
                           (cell, graph.cells[cell].cell.split("_ASAP7")[0], reached[0] if reached else "-", more,
                            name))
    summary = ("%s: %d macros, %d of %d cells end only at macro inputs (%s), in the cones of %d macro input pins, "
               "%d flops capture X" %
               (label, len(macros), len(cells), logic,
                ", ".join("%d %s" % (by_reason[key], name) for key, name, _ in REASONS),
                len(sizes), len(x_flops)))
    return lines, listing, summary, cells, by_reason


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
        slice_lines, slice_listing, slice_summary, slice_cells, slice_reasons = level_report(
            "dpi_slice", slice_graph, lambda name: True, slice_x)
        top_own_x = [name for name in top_x if not name.startswith("u_slice")]
        top_lines, top_listing, top_summary, top_cells, top_reasons = level_report(
            "dpi_top, own logic", top_graph, lambda name: "/" not in name, top_own_x)
    except (ReportError, netlist_graph.NetlistError) as error:
        print("SCAN UNOBSERVED FAIL: %s" % error)
        sys.exit(1)

    # The top holds four slices.
    block = {key: 4 * slice_reasons[key] + top_reasons[key] for key, _, _ in REASONS}
    block_total = 4 * len(slice_cells) + len(top_cells)
    outside = block_total - block["clock"] - block["spare"]
    table = ["Unobserved cells by reason", "",
             "  %-40s %8s %8s %8s" % ("reason", "slice", "top", "block")]
    for key, name, _ in REASONS:
        table.append("  %-40s %8d %8d %8d" % (name, slice_reasons[key], top_reasons[key], block[key]))
    table.append("  %-40s %8d %8d %8d" % ("all", len(slice_cells), len(top_cells), block_total))
    table.append("")
    table.append("The block holds four slices and the top's own logic. Only cells that reach macro clock")
    table.append("pins alone and the spares are to remain, and %d cells of the block remain for other reasons."
                 % outside)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/scan_unobserved.py from %s and %s,\n"
                     "# with the X flops of %s and %s\n\n" %
                     (arguments.slice_netlist, arguments.top_netlist, arguments.slice_x_flops, arguments.top_x_flops))
        handle.write("\n".join(slice_lines + [""] + top_lines) + "\n")
        handle.write("\nThe top holds four slices, so the whole block has %d cells ending only at macro "
                     "inputs and %d flops that capture X.\n\n" % (block_total, len(top_x)))
        handle.write("\n".join(table + [""] + slice_listing + [""] + top_listing) + "\n")
    if arguments.cells:
        with open(arguments.cells, "w") as handle:
            handle.write("# Generated by scripts/scan_unobserved.py: cell, level, macro pins reached\n")
            for level, cells in (("dpi_slice", slice_cells), ("dpi_top", top_cells)):
                for name in sorted(cells):
                    handle.write("%s %s %s\n" % (name, level, ",".join(sorted(cells[name])).replace(" ", "_")))
    print("scan_unobserved %s" % slice_summary)
    print("scan_unobserved %s" % top_summary)
    print("scan_unobserved block: %d cells, %d of them neither spares nor at the macro clock pins alone"
          % (block_total, outside))
    print("scan_unobserved not counted: logic between macro outputs and flops, which the X flops stand for. "
          "Clock cells that reach only macro clock pins are counted, under clock")
    print("SCAN UNOBSERVED REPORT: %s" % arguments.out)


if __name__ == "__main__":
    main()
