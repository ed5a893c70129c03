#!/usr/bin/env python3
# ======================================================================
# spare_report.py
# Spare clusters and revision bits of the placed levels
# ======================================================================

"""Spare clusters, their reach and pins, and the revision bits of each
level's DEF. Distances are |dx| + |dy| between cell centres, in um."""

import argparse
import collections
import os
import re
import sys

# No bytecode cache beside the scripts in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_cells import LayoutError, def_components, lef_sizes  # noqa: E402

# ----------------------------------------------------------------------
# Convention
# ----------------------------------------------------------------------

TIE_LOW  = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"

CLUSTER_CELLS = {
    "nand2_0": "NAND2xp5_ASAP7_75t_L",
    "nand2_1": "NAND2xp5_ASAP7_75t_L",
    "nand2_2": "NAND2xp5_ASAP7_75t_L",
    "nor2_0":  "NOR2xp33_ASAP7_75t_L",
    "nor2_1":  "NOR2xp33_ASAP7_75t_L",
    "nor2_2":  "NOR2xp33_ASAP7_75t_L",
    "inv_0":   "INVx2_ASAP7_75t_L",
    "inv_1":   "INVx2_ASAP7_75t_L",
    "aoi22":   "AOI22xp5_ASAP7_75t_L",
    "oai22":   "OAI22xp5_ASAP7_75t_L",
    "xor2":    "XOR2xp5_ASAP7_75t_L",
    "buf":     "BUFx4_ASAP7_75t_L",
    "tielo":   TIE_LOW,
    "tiehi":   TIE_HIGH,
}
CLUSTER_MASTERS = list(dict.fromkeys(CLUSTER_CELLS.values()))

SPARE    = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
COUNTERS = "u_counters."

REACH_UM          = 30.0
COUNTER_RADIUS_UM = 50.0
COUNTER_CLUSTERS  = 8
PAIR_GAP_UM       = 2.0

# Revision fields: name, instance prefix, width, lowest bit
REVISION_FIELDS = (("ID", "u_ahb.g_id_revision", 8, 0),
                   ("IDCODE", "u_tap.g_idcode_version", 4, 28))
REVISION = re.compile(r"^(u_ahb\.g_id_revision|u_tap\.g_idcode_version)\\?\[(\d+)\\?\]"
                      r"\.u_revision\.g_(low|high)\.u_(tie|other)$")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Report:
    def __init__(self):
        self.faults = 0

    def fail(self, level, text):
        print(f"FAIL  {level}: {text}")
        self.faults += 1


def short(master):
    return master.replace("_ASAP7_75t_L", "")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ----------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------

def lef_signal_pins(paths, masters):
    """Direction of each signal pin of the given masters."""
    pins = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    pin = None
                    if macro:
                        pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif macro and pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1]
                elif macro and words[:2] == ["END", pin]:
                    pin = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise LayoutError(f"no LEF pins for {', '.join(missing)}")
    return {macro: {name: direction for name, (direction, use) in found.items() if use not in ("POWER", "GROUND")}
            for macro, found in pins.items()}


def def_nets(path):
    """Connections of each net, and the net of each component pin. Only
    the connection list of a net is read, which must hold nothing but
    ( component pin ) and ( PIN name ) before the net's first option."""
    nets, pin_nets = {}, {}
    inside = finished = False
    name, options = None, False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                finished = True
                break
            text = line.strip()
            if options:
                options = not text.endswith(";")
                continue
            if name is None:
                if not text:
                    continue
                words = text.split(None, 2)
                if words[0] != "-" or len(words) < 2:
                    raise LayoutError(f"{path}:{number}: a net does not start here: {text[:80]}")
                name = words[1]
                nets[name] = []
                text = words[2] if len(words) > 2 else ""
            ends = [place for place in (text.find("+"), text.find(";")) if place >= 0]
            head = text[:min(ends)] if ends else text
            pins = CONNECTION.findall(head)
            unparsed = CONNECTION.sub("", head).strip()
            if unparsed:
                raise LayoutError(f"{path}:{number}: net {name} has a connection that is not ( component pin ): {unparsed[:80]}")
            nets[name] += pins
            for pin in pins:
                if pin[0] != "PIN":
                    if pin in pin_nets:
                        raise LayoutError(f"{path}:{number}: {' '.join(pin)} is on nets {pin_nets[pin]} and {name}")
                    pin_nets[pin] = name
            if ends:
                options = text[min(ends)] == "+" and not text.endswith(";")
                name = None
    if not inside:
        raise LayoutError(f"{path} has no NETS section")
    if not finished or name is not None or options:
        raise LayoutError(f"{path} ends inside its NETS section")
    return nets, pin_nets


# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

def find_clusters(report, level, cells):
    clusters = collections.defaultdict(dict)
    for name, master, x, y, orient, width, height in cells:
        if not name.startswith("spare"):
            continue
        match = SPARE.match(name)
        if not match:
            report.fail(level, f"{name} ({master}) is named like a spare but not spare_<row>_<column>_<cell>")
            continue
        row, column, label = match.groups()
        clusters[(int(row), int(column))][label] = (name, master, x, y, width, height)
    return dict(sorted(clusters.items()))


def cluster_name(key):
    return f"spare_{key[0]}_{key[1]}"


def cluster_centre(members):
    left = min(x for _, _, x, _, _, _ in members.values())
    bottom = min(y for _, _, _, y, _, _ in members.values())
    right = max(x + width for _, _, x, _, width, _ in members.values())
    top = max(y + height for _, _, _, y, _, height in members.values())
    return (left + right) / 2, (bottom + top) / 2, right - left, top - bottom


def report_clusters(report, level, clusters):
    centres = {}
    totals = collections.Counter()
    header = "".join(f"{short(master):>9}" for master in CLUSTER_MASTERS)
    print(f"  {'cluster':<12}{'x':>9}{'y':>9}{'span':>12}{header}{'other':>7}{'cells':>7}")
    for key, members in clusters.items():
        x, y, width, height = cluster_centre(members)
        centres[key] = (x, y)
        counts = collections.Counter(master for _, master, _, _, _, _ in members.values())
        other = sum(count for master, count in counts.items() if master not in CLUSTER_MASTERS)
        totals.update(counts)
        columns = "".join(f"{counts[master]:>9}" for master in CLUSTER_MASTERS)
        span = f"{width:.2f}x{height:.2f}"
        print(f"  {cluster_name(key):<12}{x:>9.2f}{y:>9.2f}{span:>12}{columns}{other:>7}{len(members):>7}")
    other = sum(count for master, count in totals.items() if master not in CLUSTER_MASTERS)
    columns = "".join(f"{totals[master]:>9}" for master in CLUSTER_MASTERS)
    print(f"  {'total':<42}{columns}{other:>7}{sum(totals.values()):>7}")
    print()

    for key, members in clusters.items():
        problems = [f"lacks {label}" for label in CLUSTER_CELLS if label not in members]
        for label, (name, master, _, _, _, _) in members.items():
            if label not in CLUSTER_CELLS:
                problems.append(f"holds {name} ({master}), which the convention does not name")
            elif master != CLUSTER_CELLS[label]:
                problems.append(f"{name} is {master}, not {CLUSTER_CELLS[label]}")
        if problems:
            report.fail(level, f"cluster {cluster_name(key)} does not hold exactly its 14 cells: {'; '.join(problems)}")
    return centres


def nearest_cluster(point, centres):
    return min((distance(point, centre), key) for key, centre in centres.items())


def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise LayoutError(f"{path}:{number}: a waiver needs a level, a register prefix, a distance and a key")
            waivers.append((fields[0], fields[1], float(fields[2]), fields[3]))
    return waivers


def report_reach(report, level, cells, centres, waivers):
    registers = [cell for cell in cells if REGISTER.match(cell[1])]
    if not registers:
        report.fail(level, "no register (master SDF* or DFF*) in the DEF")
        return
    reach = []
    for name, master, x, y, _, width, height in registers:
        gap, key = nearest_cluster((x + width / 2, y + height / 2), centres)
        reach.append((gap, name, master, key))
    gap, name, master, key = max(reach)
    print(f"  registers {len(registers)}, farthest from its nearest cluster: {gap:.2f} um, "
          f"{name} ({master}) to {cluster_name(key)}")

    # A register beyond the reach is waived only by a waiver of its level
    # whose prefix it starts with and whose distance it keeps.
    beyond = []
    waived = {}
    for item in sorted(reach, reverse=True):
        if item[0] <= REACH_UM:
            break
        match = [waiver for waiver in waivers
                 if waiver[0] == level and item[1].replace("\\", "").startswith(waiver[1]) and item[0] <= waiver[2]]
        if match:
            waived.setdefault(match[0][3], []).append(item)
        else:
            beyond.append(item)
    for waiver_key, items in waived.items():
        print(f"  waived under {waiver_key}: {len(items)} registers farther than {REACH_UM:.0f} um, "
              f"the farthest {items[0][1]} at {items[0][0]:.2f} um")
    if beyond:
        gap, name, master, key = beyond[0]
        report.fail(level, f"{len(beyond)} registers lie farther than {REACH_UM:.0f} um from every cluster, "
                           f"the farthest {name} at {gap:.2f} um from {cluster_name(key)}")
    return sum(len(items) for items in waived.values())


def report_counters(report, level, cells, centres):
    registers = [cell for cell in cells if cell[0].startswith(COUNTERS) and REGISTER.match(cell[1])]
    if not registers:
        report.fail(level, f"no register of {COUNTERS.rstrip('.')} in the DEF")
        return 0
    x = sum(left + width / 2 for _, _, left, _, _, width, _ in registers) / len(registers)
    y = sum(bottom + height / 2 for _, _, _, bottom, _, _, height in registers) / len(registers)
    near = sorted((distance((x, y), centre), key) for key, centre in centres.items())
    near = [(gap, key) for gap, key in near if gap <= COUNTER_RADIUS_UM]
    print(f"  {len(registers)} registers of {COUNTERS.rstrip('.')}, centroid ({x:.2f}, {y:.2f}); "
          f"{len(near)} clusters within {COUNTER_RADIUS_UM:.0f} um:")
    for gap, key in near:
        print(f"    {cluster_name(key):<12}({centres[key][0]:7.2f}, {centres[key][1]:7.2f}) {gap:6.2f} um")
    if len(near) < COUNTER_CLUSTERS:
        report.fail(level, f"{len(near)} clusters lie within {COUNTER_RADIUS_UM:.0f} um of the counters' centroid, "
                           f"fewer than {COUNTER_CLUSTERS}")
    return len(near)


# ----------------------------------------------------------------------
# Spare pins
# ----------------------------------------------------------------------

def report_pins(report, level, clusters, pins, nets, pin_nets):
    before = report.faults
    for key, members in clusters.items():
        prefix = cluster_name(key)
        tie_net = f"{prefix}_tie_lo"
        own_pins = set()
        tielo = members.get("tielo")
        if tielo and tielo[1] == TIE_LOW:
            driven = pin_nets.get((tielo[0], "L"))
            if driven != tie_net:
                report.fail(level, f"{tielo[0]} L is on {f'net {driven}' if driven else 'no net'}, not {tie_net}")
            own_pins.add((tielo[0], "L"))
        for label, (name, master, _, _, _, _) in members.items():
            if CLUSTER_CELLS.get(label) != master:
                continue
            for pin, direction in sorted(pins[master].items()):
                net = pin_nets.get((name, pin))
                if direction == "INPUT":
                    own_pins.add((name, pin))
                    if net != tie_net:
                        report.fail(level, f"spare input {name} {pin} is on {f'net {net}' if net else 'no net'}, "
                                           f"not its cluster's tie-low net {tie_net}")
                elif label != "tielo" and net:
                    report.fail(level, f"spare output {name} {pin} is on net {net}")
        for name, pin in nets.get(tie_net, []):
            if (name, pin) not in own_pins:
                report.fail(level, f"tie-low net {tie_net} also reaches {name} {pin}")
    faults = report.faults - before
    print(f"  spare pins out of place: {faults}")
    return faults


# ----------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------

def report_revision(report, level, cells, pins, nets, pin_nets):
    found = collections.defaultdict(dict)
    for name, master, x, y, _, width, height in cells:
        if ".u_revision." not in name:
            continue
        match = REVISION.match(name)
        if not match or not any(match.group(1) == prefix and int(match.group(2)) < width_bits
                                for _, prefix, width_bits, _ in REVISION_FIELDS):
            report.fail(level, f"{name} ({master}) is no cell of the 12 revision bits")
            continue
        prefix, index, branch, role = match.groups()
        found[(prefix, int(index))][(branch, role)] = (name, master, x + width / 2, y + height / 2)

    print(f"  {'bit':<14}{'branch':<8}{'u_tie':<10}{'u_other':<10}{'loads':>6}{'gap um':>8}{'value':>7}")
    values = {}
    for field, prefix, width_bits, lowest in REVISION_FIELDS:
        bits = []
        for index in range(width_bits):
            label = f"{field}[{lowest + index}]"
            cells_of_bit = found.get((prefix, index), {})
            branches = sorted({branch for branch, _ in cells_of_bit})
            if len(branches) != 1:
                report.fail(level, f"revision bit {label} has {'cells in both g_low and g_high' if branches else 'no cells'}")
                bits.append(None)
                continue
            branch = branches[0]
            tie = cells_of_bit.get((branch, "tie"))
            other = cells_of_bit.get((branch, "other"))
            tie_master, other_master = (TIE_LOW, TIE_HIGH) if branch == "low" else (TIE_HIGH, TIE_LOW)
            problems = []
            if not tie or not other:
                problems.append(f"lacks its u_{'other' if tie else 'tie'}")
            loads, gap = 0, None
            if tie:
                if tie[1] != tie_master:
                    problems.append(f"u_tie is {tie[1]}, g_{branch} needs {tie_master}")
                outputs = [pin for pin, direction in pins.get(tie[1], {}).items() if direction == "OUTPUT"]
                net = next((pin_nets[(tie[0], pin)] for pin in outputs if (tie[0], pin) in pin_nets), None)
                if net is None:
                    problems.append("u_tie drives no net")
                else:
                    loads = len(nets[net]) - 1
                    if loads < 1:
                        problems.append(f"u_tie's net {net} has no load")
            if other:
                if other[1] != other_master:
                    problems.append(f"u_other is {other[1]}, g_{branch} needs {other_master}")
                # Synthesis gives the open output a net of its own, which
                # counts as open while it reaches no other pin.
                for pin, direction in pins.get(other[1], {}).items():
                    net = pin_nets.get((other[0], pin))
                    if direction == "OUTPUT" and net and len(nets[net]) > 1:
                        problems.append(f"u_other {pin} drives net {net}, which reaches {len(nets[net]) - 1} other pins")
            if tie and other:
                gap = distance(tie[2:], other[2:])
                if gap > PAIR_GAP_UM:
                    problems.append(f"u_tie and u_other stand {gap:.2f} um apart")
            value = {TIE_LOW: 0, TIE_HIGH: 1}.get(tie[1]) if tie else None
            bits.append(value)
            shown_gap = "-" if gap is None else f"{gap:.2f}"
            print(f"  {label:<14}{'g_' + branch:<8}{short(tie[1]) if tie else '-':<10}"
                  f"{short(other[1]) if other else '-':<10}{loads:>6}{shown_gap:>8}{'?' if value is None else value:>7}")
            if problems:
                report.fail(level, f"revision bit {label}: {'; '.join(problems)}")
        high = lowest + width_bits - 1
        if None in bits:
            values[field] = f"{field}[{high}:{lowest}] unknown"
        else:
            number = sum(bit << index for index, bit in enumerate(bits))
            values[field] = f"{field}[{high}:{lowest}] = 0x{number:0{(width_bits + 3) // 4}X}"
    print(f"  {'   '.join(values.values())}")
    return "  ".join(values.values())


# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

def report_level(report, level, path, sizes, pins, top, waivers):
    print(f"{level}  {path}")
    print()
    cells = def_components(path, sizes)
    nets, pin_nets = def_nets(path)
    clusters = find_clusters(report, level, cells)
    summary = {"clusters": len(clusters)}
    if not clusters:
        report.fail(level, "no spare cluster (spare_<row>_<column>_<cell>) in the DEF")
    else:
        print(f"  {len(clusters)} spare clusters, centre and span in um:")
        centres = report_clusters(report, level, clusters)
        summary["waived"] = report_reach(report, level, cells, centres, waivers)
        if top:
            summary["near"] = report_counters(report, level, cells, centres)
        report_pins(report, level, clusters, pins, nets, pin_nets)
    if top:
        print()
        print("  revision bits:")
        summary["revision"] = report_revision(report, level, cells, pins, nets, pin_nets)
    print()
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", help="placed or routed DEF of dpi_slice")
    parser.add_argument("--top-def", help="placed or routed DEF of dpi_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes and pins (repeat)")
    parser.add_argument("--waive", help="registers that may lie beyond the reach: level, prefix, um, key a line")
    arguments = parser.parse_args()
    levels = [(level, path, top) for level, path, top in
              (("dpi_slice", arguments.slice_def, False), ("dpi_top", arguments.top_def, True)) if path]
    if not levels:
        parser.error("give --slice-def, --top-def or both")

    report = Report()
    summaries = {}
    try:
        sizes = lef_sizes(arguments.lef)
        pins = lef_signal_pins(arguments.lef, CLUSTER_MASTERS)
        waivers = read_waivers(arguments.waive)
        for level, path, top in levels:
            summaries[level] = report_level(report, level, path, sizes, pins, top, waivers)
    except (LayoutError, OSError, ValueError, IndexError) as error:
        report.fail("read", f"{error}")
        print(f"SPARES FAIL: the layout could not be read, {report.faults} faults")
        sys.exit(1)

    if report.faults:
        print(f"SPARES FAIL: {report.faults} faults")
        sys.exit(1)
    parts = [f"{summary['clusters']} clusters in {level}" for level, summary in summaries.items()]
    waived = sum(summary.get("waived") or 0 for summary in summaries.values())
    if waived:
        parts.append(f"{waived} registers beyond the reach waived")
    if "dpi_top" in summaries:
        parts.append(f"{summaries['dpi_top']['near']} by the counters")
        parts.append(summaries["dpi_top"]["revision"])
    print(f"SPARES PASS: {', '.join(parts)}")


if __name__ == "__main__":
    main()
