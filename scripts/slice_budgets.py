#!/usr/bin/env python3
# ======================================================================
# slice_budgets.py
# Slice pin hold budgets from the top's arrivals
# ======================================================================

"""Derive the slice's minimum input and output delays from the records
of scripts/slice_budgets.tcl and write them as constraints, or check
the committed constraints against the records of a routed top.

For a slice input, the budget is the top's early arrival at the pin, less
the late clock arrival at that slice's clock pin, less the early arrival
of the slice's reference register in the slice alone. For an output, it
is the top's worst hold slack through the pin plus the hold uncertainty,
less the slice's own clock-to-pin delay in the top, plus the late arrival
of the reference register. Each pin takes the least figure over every
slice instance and mode, with the top's hold buffers at zero delay, and
then loses the margin. The check takes the same figure as routed, with
the hold buffers, and no margin, at every instance and mode apart.
"""

import argparse
import collections
import math
import re
import sys

from records import RecordError, record_lines


class BudgetError(Exception):
    pass


def fail(message):
    raise BudgetError(message)


RECORD_FIELDS = {"reference": 4, "clock": 4, "pin": 8}


def read_record(path):
    rows = []
    session = None
    ended = False
    try:
        for where, line, fields in record_lines(path):
            kind = fields[0]
            if kind == "session" and len(fields) == 4:
                session = fields[1:]
            elif kind == "end":
                ended = True
            elif RECORD_FIELDS.get(kind) == len(fields):
                rows.append(fields)
            else:
                fail(f"{where}: unparsed line '{line}'")
    except RecordError as error:
        fail(str(error))
    if session is None or not ended:
        fail(f"{path}: record without its session or end line")
    return session, rows


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is no number")


def pin_figures(records, uncertainty, routed):
    """Figure of each slice pin at every instance and mode: None where
    nothing launched reaches the pin or no hold check follows it."""
    reference = None
    entries = collections.defaultdict(list)
    modes = collections.Counter()
    arrival_field, slack_field = (4, 5) if routed else (6, 7)
    for path in records:
        (scope, mode, corner), rows = read_record(path)
        if corner != "FF":
            fail(f"{path}: corner {corner}, the budgets are read at FF")
        if scope == "slice":
            if reference is not None:
                fail(f"{path}: a second record of the slice alone")
            for fields in rows:
                if fields[0] == "reference":
                    reference = (fields[1], number(fields[2], path), number(fields[3], path))
            if reference is None:
                fail(f"{path}: the record of the slice alone gives no reference register")
            continue
        if scope != "top":
            fail(f"{path}: scope {scope}")
        modes[mode] += 1
        clocks = {}
        for fields in rows:
            if fields[0] == "clock":
                clocks[fields[1]] = (number(fields[2], path), number(fields[3], path))
            elif fields[0] == "pin":
                instance, pin, direction = fields[1:4]
                arrival = number(fields[arrival_field], path)
                slack = number(fields[slack_field], path)
                if instance not in clocks:
                    fail(f"{path}: {instance} has no clock line ahead of its pins")
                if direction not in ("input", "output"):
                    fail(f"{path}: {pin} of {instance} has direction {direction}")
                entries[(direction, pin)].append((mode, instance, arrival, slack, clocks[instance]))
    if reference is None:
        fail("no record of the slice alone gives the reference register")
    if not modes:
        fail("no record of the top")
    repeated = sorted(mode for mode, count in modes.items() if count > 1)
    if repeated:
        fail(f"more than one record of the top in mode {', '.join(repeated)}")

    _, reference_early, reference_late = reference
    figures = {}
    for (direction, pin), pin_entries in entries.items():
        figures[(direction, pin)] = []
        for mode, instance, arrival, slack, (clock_early, clock_late) in pin_entries:
            figure = None
            if arrival is not None and direction == "input":
                figure = arrival - clock_late - reference_early
            elif arrival is not None and slack is not None:
                figure = slack + uncertainty - (arrival - clock_early) + reference_late
            figures[(direction, pin)].append((figure, mode, instance, slack))
    return reference, sorted(modes), figures


def derive(records, uncertainty, margin, unbudgeted):
    reference, modes, figures = pin_figures(records, uncertainty, routed=False)
    derived = {}
    for key, entries in figures.items():
        if key[1] in unbudgeted or bus_name(key[1]) in unbudgeted:
            continue
        known = [entry[:3] for entry in entries if entry[0] is not None]
        if known:
            least = min(known)
            derived[key] = (least[0] - margin, least[0], least[1], least[2])
    return reference, modes, derived, sorted(figures)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_key(pin):
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def write_banner(stream, rule, name, title):
    stream.write(f"# {rule * 70}\n# {name}\n# {title}\n# {rule * 70}\n\n")


def write_constraints(path, reference, modes, derived, margin, run, unbudgeted):
    with open(path, "w") as stream:
        write_banner(stream, "=", "hold_budgets.sdc", "Slice pin hold budgets from the routed top")
        stream.write(f"# Generated by scripts/slice_budgets.py (make slice-budgets) from the signed-off top of run {run}\n")
        stream.write(f"# on its own FF extraction, in the modes {', '.join(modes)}, less a margin of {margin:.1f} ps.\n")
        stream.write(f"# Reference register {reference[0]}: early {reference[1]:.1f} ps,"
                     f" late {reference[2]:.1f} ps at FF.\n")
        stream.write("# Pins without a figure keep the minimum delay of 0 ps.\n")
        if unbudgeted:
            stream.write(f"# So do {', '.join(unbudgeted)}, whose paths at the top end at its ports.\n")
        stream.write("\n")
        for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
            pins = sorted((pin for (kind, pin) in derived if kind == direction), key=pin_key)
            for pin in pins:
                value = derived[(direction, pin)][0]
                stream.write(f"{command} {{*}}$core_edge -min {value:.1f} [get_ports {{{pin}}}]\n")
            stream.write("\n")


def write_port_budgets(path, pins, derived, periods, share, run):
    if not periods:
        fail("no --period given for the port budgets")
    groups = collections.defaultdict(list)
    for direction, pin in pins:
        # The budget is the figure before the margin, which the top gives.
        figure = derived[(direction, pin)][1] if (direction, pin) in derived else 0.0
        groups[(direction, max(0.0, math.floor(figure * 10.0) / 10.0))].append(pin)
    by_period = collections.defaultdict(list)
    for mode, period in sorted(periods.items()):
        by_period[period].append(mode)
    with open(path, "w") as stream:
        write_banner(stream, "-", "dpi_slice_budgets.toml", "Minimum delays that the top gives each slice pin")
        stream.write(f"# Generated by scripts/slice_budgets.py (make slice-budgets) from the signed-off\n")
        stream.write(f"# top of run {run}: the least figure of each pin, before the constraints' margin.\n")
        for (direction, figure), names in sorted(groups.items()):
            names = sorted(names, key=pin_key)
            for period, modes in sorted(by_period.items()):
                key = "input_ns" if direction == "input" else "output_ns"
                stream.write("\n[[timing.port]]\n")
                stream.write("name  = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
                stream.write("modes = [" + ", ".join(f'"{mode}"' for mode in modes) + "]\n")
                stream.write(f"{key} = [{figure / 1000.0:.4f}, {share / 100.0 * period:.4f}]\n")


def print_table(derived):
    groups = collections.defaultdict(list)
    for (direction, pin), figures in derived.items():
        groups[(direction, bus_name(pin))].append(figures)
    print(f"{'direction':<10} {'pins':<16} {'bits':>5} {'least':>8} {'greatest':>9}  least from")
    for (direction, bus) in sorted(groups):
        entries = groups[(direction, bus)]
        least = min(entries)
        greatest = max(entry[0] for entry in entries)
        print(f"{direction:<10} {bus:<16} {len(entries):>5} {least[0]:>8.1f} {greatest:>9.1f}  "
              f"{least[3]} {least[2]}")


BUDGET_LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$core_edge -min (-?[\d.]+) \[get_ports \{([^{}]+)\}\]$")


def read_budgets(path):
    budgets = {}
    try:
        for where, line, fields in record_lines(path):
            match = BUDGET_LINE.match(line)
            if not match:
                fail(f"{where}: unparsed line '{line}'")
            direction, value, pin = match.groups()
            if (direction, pin) in budgets:
                fail(f"{where}: a second budget for {pin}")
            budgets[(direction, pin)] = float(value)
    except RecordError as error:
        fail(str(error))
    if not budgets:
        fail(f"{path}: no budget")
    return budgets


def check(records, uncertainty, constraints, required_modes):
    budgets = read_budgets(constraints)
    reference, modes, figures = pin_figures(records, uncertainty, routed=True)
    missing = [mode for mode in required_modes if mode not in modes]
    if missing:
        fail(f"no record of the top in mode {', '.join(missing)}")

    # A pin that the constraints leave out keeps the 0 ps of the slice's
    # boundary constraints. An instance without a figure in a mode where
    # the others have one counts as a pin without a figure.
    checked = 0
    short = []
    unknown = []
    least = None
    for key in sorted(set(budgets) | set(figures), key=lambda key: (key[0], pin_key(key[1]))):
        direction, pin = key
        entries = [entry[:3] for entry in figures.get(key, [])]
        known = [entry for entry in entries if entry[0] is not None]
        if key not in budgets and not known:
            continue
        checked += 1
        budget = budgets.get(key, 0.0)
        timed = {mode for figure, mode, instance in known}
        gaps = [f"{mode} {instance}" for figure, mode, instance in entries if figure is None and mode in timed]
        if not known or gaps:
            unknown.append((pin, direction, ", ".join(gaps) or "any instance or mode"))
            continue
        for figure, mode, instance in known:
            if figure < budget:
                short.append((figure - budget, pin, direction, mode, instance, figure, budget))
        worst = min(known)
        if least is None or worst[0] - budget < least[0]:
            least = (worst[0] - budget, pin, worst[1], worst[2])

    for pin, direction, where in unknown:
        print(f"no figure  {pin:<16} {direction:<7} at {where}")

    # The modes in which an instance gives a pin the same figure share a line.
    lines = collections.defaultdict(list)
    for difference, pin, direction, mode, instance, figure, budget in short:
        lines[(round(difference, 1), pin, direction, instance, round(figure, 1), budget)].append(mode)
    for (difference, pin, direction, instance, figure, budget), line_modes in sorted(lines.items()):
        print(f"short  {pin:<16} {direction:<7} {instance:<9} {figure:7.1f} ps  budget {budget:6.1f} ps"
              f"  {difference:+6.1f} ps  {','.join(sorted(line_modes))}")

    if short or unknown:
        summary = f"{len({entry[1:3] for entry in short})} of {checked} pins below their budgets"
        if short:
            worst = min(short)
            summary += f", worst {worst[0]:+.1f} ps at {worst[1]} ({worst[3]}, {worst[4]})"
        if unknown:
            summary += f", {len(unknown)} without a figure"
        print(f"SLICE BUDGETS FAIL: {summary}")
        return False
    print(f"SLICE BUDGETS PASS: {checked} pins at or above their budgets in {len(modes)} modes,"
          f" least headroom {least[0]:+.1f} ps at {least[1]} ({least[2]}, {least[3]})")
    return True


def write_floor(path, records, uncertainty, constraints, run):
    """Hold targets of the top's repair at the budgeted slice pins: the
    minimum delay that raises each path's hold requirement until its slack
    reads the pin's figure less its budget, and never lowers it."""
    budgets = read_budgets(constraints)
    reference, modes, figures = pin_figures(records, uncertainty, routed=True)
    floors = {}
    for (direction, pin), entries in figures.items():
        if (direction, pin) not in budgets:
            continue
        for figure, mode, instance, slack in entries:
            if figure is None or slack is None:
                continue
            raise_by = max(0.0, slack - (figure - budgets[(direction, pin)]))
            key = (direction, instance, pin)
            floors[key] = max(floors.get(key, raise_by), raise_by)
    if not floors:
        fail("no budgeted slice pin has a figure")
    with open(path, "w") as stream:
        write_banner(stream, "=", "slice_budget_floor.sdc", "Slice pin budgets as hold targets of the top")
        stream.write(f"# Generated by scripts/slice_budgets.py (make slice-budget-floor) from the\n")
        stream.write(f"# committed slice budgets and the routed top of run {run} at FF, in the modes\n")
        stream.write(f"# {', '.join(modes)}.\n\n")
        stream.write("# The top's layout flow reads this file in every mode. Each minimum delay\n")
        stream.write("# raises the hold requirement of the paths into or out of a slice pin so\n")
        stream.write("# that their slack reads the pin's figure less its budget, and the hold\n")
        stream.write("# repair aims at the budget. Sign-off, flat timing and the hand-off keep\n")
        stream.write("# the slice view's own check.\n\n")
        stream.write("set sequential_ends [all_registers -data_pins]\n\n")
        for direction in ("input", "output"):
            keys = sorted((key for key in floors if key[0] == direction), key=lambda key: (pin_key(key[2]), key[1]))
            for key in keys:
                target = f"[get_pins {{{key[1]}/{key[2]}}}]"
                if direction == "input":
                    stream.write(f"set_min_delay {floors[key]:.1f} -to {target}\n")
                else:
                    stream.write(f"set_min_delay {floors[key]:.1f} -through {target} -to $sequential_ends\n")
            stream.write("\n")
    return floors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", metavar="SDC", help="committed budgets to check instead of deriving them")
    parser.add_argument("--floor", metavar="SDC", help="with --check, the top's hold targets to write instead")
    parser.add_argument("--mode", action="append", default=[], help="mode that the check must find a record of")
    parser.add_argument("--unbudgeted", action="append", default=[], metavar="PIN",
                        help="pin or bus that keeps the minimum delay of 0 ps")
    parser.add_argument("--margin", type=float, help="ps taken off every figure")
    parser.add_argument("--uncertainty", type=float, required=True, help="hold uncertainty in ps")
    parser.add_argument("--run", help="run that made the records")
    parser.add_argument("--output", help="constraints to write")
    parser.add_argument("--budgets", help="sign-off port budgets to write")
    parser.add_argument("--period", action="append", default=[], metavar="MODE=NS",
                        help="clock period of a mode, for the maximum delays of the budgets")
    parser.add_argument("--share", type=float, default=60.0, help="percent of the period outside the slice")
    parser.add_argument("records", nargs="+")
    arguments = parser.parse_args()

    if arguments.check and arguments.floor:
        try:
            floors = write_floor(arguments.floor, arguments.records, arguments.uncertainty, arguments.check,
                                 arguments.run or fail("--run is needed for the floor"))
        except BudgetError as error:
            print(f"FAIL  slice budget floor: {error}")
            sys.exit(2)
        raised = sum(1 for value in floors.values() if value > 0.0)
        print(f"slice budget floor: {len(floors)} pins, {raised} of them raised, by up to"
              f" {max(floors.values()):.1f} ps, written to {arguments.floor}")
        return

    if arguments.check:
        try:
            passed = check(arguments.records, arguments.uncertainty, arguments.check, arguments.mode)
        except BudgetError as error:
            print(f"SLICE BUDGETS FAIL: {error}")
            sys.exit(2)
        sys.exit(0 if passed else 1)

    try:
        if arguments.margin is None or not arguments.run or not arguments.output:
            fail("--margin, --run and --output are needed to derive the budgets")
        reference, modes, derived, pins = derive(arguments.records, arguments.uncertainty, arguments.margin,
                                                 arguments.unbudgeted)
        if not derived:
            fail("no slice pin has a figure")
        write_constraints(arguments.output, reference, modes, derived, arguments.margin, arguments.run,
                          arguments.unbudgeted)
        if arguments.budgets:
            periods = {}
            for entry in arguments.period:
                mode, _, value = entry.partition("=")
                periods[mode] = float(value)
            write_port_budgets(arguments.budgets, pins, derived, periods, arguments.share, arguments.run)
    except BudgetError as error:
        print(f"FAIL  slice budgets: {error}")
        sys.exit(2)
    print_table(derived)
    print(f"pins with a budget: {len(derived)}, written to {arguments.output}")


if __name__ == "__main__":
    main()
