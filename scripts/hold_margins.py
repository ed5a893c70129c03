#!/usr/bin/env python3
# ======================================================================
# hold_margins.py
# Hold estimate optimism against sign-off, and SRAM view spread
# ======================================================================

import argparse
import bisect
import glob
import gzip
import math
import os
import re
import sys

from records import RecordError, record_lines

LEVELS = {"slice": "dpi_slice", "top": "dpi_top"}
CLASSES = ("sram", "scan", "port", "slice", "functional")
CLASS_NAMES = {
    "sram": "SRAM inputs",
    "scan": "scan inputs, lockup latches",
    "port": "ports",
    "slice": "slice pins",
    "functional": "register to register",
}
SOURCE_ORDER = ("placement", "global_route", "global_reroute", "extracted")
SOURCE_NAMES = {
    "placement": "placement estimate, 4_2_cts_repair",
    "global_route": "global-route estimate, 5_1_grt",
    "global_reroute": "global route run again, 5_1_grt",
    "extracted": "flow's extraction, 6_final",
}

# Cells whose delay from TT to FF bounds how far a typical-only view can
# be off. Slews and loads in ps and fF: a typical stage, and an SRAM
# input pin (5 fF) as the load.
SPREAD_SLEW = 20.0
SPREAD_LOADS = (2.88, 5.0)
SPREAD_ARCS = (
    ("BUFx2_ASAP7_75t_R", "Y", "A"),
    ("BUFx2_ASAP7_75t_L", "Y", "A"),
    ("INVx1_ASAP7_75t_L", "Y", "A"),
    ("SDFHx1_ASAP7_75t_L", "QN", "CLK"),
    ("DFFHQNx1_ASAP7_75t_L", "QN", "CLK"),
)
HOLD_ARCS = (
    ("SDFHx1_ASAP7_75t_L", "D", "CLK"),
    ("SDFHx1_ASAP7_75t_L", "SI", "CLK"),
    ("DFFHQNx1_ASAP7_75t_L", "D", "CLK"),
)
SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Tabulate how far hold estimates read above sign-off.")
    parser.add_argument("--output", required=True, help="report file")
    parser.add_argument("--build", required=True, help="build folder named in the report")
    parser.add_argument("--reference", default="signoff", help="source taken as sign-off")
    parser.add_argument("--limit", type=float, default=50.0, help="sign-off slack below which endpoints count, ps")
    parser.add_argument("--near", type=float, default=30.0, help="estimate slack below which endpoints count, ps")
    parser.add_argument("--signoff-timing", action="append", default=[], metavar="SCOPE=DIR",
                        help="sign-off's timing folder of a level, with MODE/FF/sta.tsv below it")
    parser.add_argument("--kit", help="platform folder, for the SRAM and cell views")
    parser.add_argument("--derate-sdc", action="append", default=[], help="SDC that derates the SRAMs")
    parser.add_argument("records", nargs="+", help="records of scripts/hold_margins.tcl")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is no number")


def read_records(path):
    session = None
    endpoints = {}
    launched = {}
    closed = False
    for where, line, fields in record_lines(path):
        kind = fields[0]
        if kind == "session" and len(fields) == 7:
            session = tuple(fields[1:])
        elif kind == "endpoint" and len(fields) == 5:
            if fields[3] not in CLASSES:
                raise RecordError(f"{where}: class '{fields[3]}' unknown")
            endpoints[fields[1]] = (number(fields[2], where), fields[3], fields[4])
        elif kind == "launch" and len(fields) == 3:
            launched[fields[1]] = number(fields[2], where)
        elif kind == "end" and len(fields) == 3:
            if int(fields[1]) != len(endpoints) or int(fields[2]) != len(launched):
                raise RecordError(f"{where}: {len(endpoints)} endpoints and {len(launched)} launched read, "
                                  f"the record closes with {fields[1]} and {fields[2]}")
            closed = True
        else:
            raise RecordError(f"{where}: line not understood: {line[:80]}")
    if session is None or not closed:
        raise RecordError(f"{path}: the record is incomplete")
    if not endpoints:
        raise RecordError(f"{path}: no endpoints")
    return session, endpoints, launched


def percentile(ordered, share):
    if not ordered:
        return None
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# ----------------------------------------------------------------------
# Optimism by class
# ----------------------------------------------------------------------

def worst_over(modes, sessions, name):
    """Least slack of an endpoint over the modes, and its class there."""
    slack, cls, _ = min((sessions[mode][0][name] for mode in modes), key=lambda entry: entry[0])
    return slack, cls


def compare(reference, estimate, limit, near):
    """Optimism samples by class where sign-off reads under limit and where
    the estimate reads under near, and the match counts, for one level."""
    modes = sorted(set(reference) & set(estimate))
    if not modes:
        raise RecordError("no mode that both sources timed")
    reference_names = set().union(*(reference[mode][0] for mode in modes))
    by_signoff = {cls: [] for cls in CLASSES}
    by_estimate = {cls: [] for cls in CLASSES}
    matched = 0
    for name in reference_names:
        common = [mode for mode in modes if name in reference[mode][0] and name in estimate[mode][0]]
        if not common:
            continue
        matched += 1
        signoff_slack, cls = worst_over(common, reference, name)
        estimate_slack, _ = worst_over(common, estimate, name)
        if signoff_slack < limit:
            by_signoff[cls].append(estimate_slack - signoff_slack)
        if estimate_slack < near:
            by_estimate[cls].append(estimate_slack - signoff_slack)
    estimate_names = set().union(*(estimate[mode][0] for mode in modes))
    return modes, (by_signoff, by_estimate), len(reference_names), len(estimate_names), matched


def statistics_row(label, values):
    ordered = sorted(values)
    if not ordered:
        return f"{label:<30} {0:>6} {'-':>7} {'-':>7} {'-':>7} {'-':>7}"
    mean = sum(ordered) / len(ordered)
    return (f"{label:<30} {len(ordered):>6} {mean:>7.1f} {percentile(ordered, 0.99):>7.1f} "
            f"{percentile(ordered, 0.999):>7.1f} {ordered[-1]:>7.1f}")


def level_report(scope, by_source, reference_name, limit, near):
    lines = []
    reference = by_source.get(reference_name)
    if reference is None:
        raise RecordError(f"{LEVELS[scope]}: no {reference_name} records")
    sources = [source for source in SOURCE_ORDER if source in by_source]
    sources += sorted(source for source in by_source if source not in SOURCE_ORDER and source != reference_name)
    if not sources:
        raise RecordError(f"{LEVELS[scope]}: nothing to compare with {reference_name}")

    lines.append(f"{LEVELS[scope]}: endpoints matched by name, worst over the modes that both sources time")
    lines.append("")
    lines.append(f"{'source':<36} {'stage':<15} {'modes':<26} {'signoff':>8} {'source':>8} {'matched':>8}")
    results = {}
    for source in sources:
        modes, samples, reference_count, estimate_count, matched = compare(reference, by_source[source], limit, near)
        stage = by_source[source][modes[0]][2][4]
        results[source] = samples
        lines.append(f"{SOURCE_NAMES.get(source, source):<36} {stage:<15} {' '.join(modes):<26} "
                     f"{reference_count:>8} {estimate_count:>8} {matched:>8}")
    lines.append("")

    # The second table holds the endpoints that a repair on the estimate
    # works on, where sign-off's own low readings favour optimistic ones.
    headings = (f"where {reference_name} reads under {limit:.0f} ps",
                f"where the estimate reads under {near:.0f} ps")
    for index, heading in enumerate(headings):
        lines.append(f"Optimism (estimate slack less {reference_name} slack, ps) {heading}")
        lines.append("")
        lines.append(f"{'class':<30} {'ends':>6} {'mean':>7} {'p99':>7} {'p99.9':>7} {'max':>7}")
        for source in sources:
            lines.append(f"-- {SOURCE_NAMES.get(source, source)}")
            everything = []
            for cls in CLASSES:
                values = results[source][index][cls]
                everything += values
                if values:
                    lines.append(statistics_row(CLASS_NAMES[cls], values))
            lines.append(statistics_row("all", everything))
        lines.append("")

    # Paths that the SRAMs launch, whose clock to output is typical-only.
    lines.append(f"Hold paths launched at the SRAM clock pins, {reference_name}")
    lines.append("")
    lines.append(f"{'mode':<10} {'ends':>6} {'least_slack':>12} {'endpoint'}")
    least = None
    for mode in sorted(reference):
        launched = reference[mode][1]
        if not launched:
            lines.append(f"{mode:<10} {0:>6} {'-':>12}")
            continue
        name = min(launched, key=launched.get)
        lines.append(f"{mode:<10} {len(launched):>6} {launched[name]:>12.1f} {name}")
        least = launched[name] if least is None else min(least, launched[name])
    lines.append("")
    return lines, least


# ----------------------------------------------------------------------
# Sign-off's own tables
# ----------------------------------------------------------------------

def read_signoff_table(path):
    slacks = {}
    worst = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "min":
                    value = float(fields[4]) * 1000.0
                    name = fields[5]
                    slacks[name] = min(value, slacks.get(name, value))
                elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                    worst = float(fields[2]) * 1000.0
    except OSError as error:
        raise RecordError(f"{path}: {error.strerror}")
    if worst is None or not slacks:
        raise RecordError(f"{path}: no hold slack in sign-off's table")
    return slacks, worst


def signoff_check(scope, folder, reference, reference_name):
    lines = [f"{LEVELS[scope]}: sign-off's own tables in {folder} against the {reference_name} records", ""]
    lines.append(f"{'mode':<10} {'table':>7} {'session':>8} {'matched':>8} {'WNS_table':>10} {'WNS_session':>12} "
                 f"{'most_above':>11} {'most_below':>11} {'over_0.5':>9}")
    agrees = True
    for mode in sorted(reference):
        path = os.path.join(folder, mode, reference[mode][2][3], "sta.tsv")
        table, table_worst = read_signoff_table(path)
        session = reference[mode][0]
        common = set(table) & set(session)
        if not common:
            raise RecordError(f"{path}: no endpoint in common with the {reference_name} records")
        differences = [session[name][0] - table[name] for name in common]
        session_worst = min(entry[0] for entry in session.values())
        over = sum(1 for value in differences if abs(value) > 0.5)
        lines.append(f"{mode:<10} {len(table):>7} {len(session):>8} {len(common):>8} {table_worst:>10.2f} "
                     f"{session_worst:>12.2f} {max(differences):>11.2f} {min(differences):>11.2f} {over:>9}")
        if abs(session_worst - table_worst) > 0.1 or len(common) != len(table):
            agrees = False

        by_class = {}
        for name in common:
            by_class.setdefault(session[name][1], []).append(session[name][0] - table[name])
        for cls in CLASSES:
            values = by_class.get(cls)
            if values and (max(values) > 0.5 or min(values) < -0.5):
                lines.append(f"{'':<10} {CLASS_NAMES[cls]:<30} {len(values):>6} ends, "
                             f"{max(values):+.2f} to {min(values):+.2f} ps")
    lines.append("")
    return lines, agrees


# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def braced(text, start):
    """Body of the group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise RecordError("unbalanced braces in a Liberty file")


def groups(text, kind, name=None):
    """(argument, body) of each group of a kind directly or deeper in text."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        if name is None or match.group(1) == name:
            found.append((match.group(1), braced(text, match.start())))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def templates(text):
    found = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(([^)]*)\)", body)}
        found[name] = (variables, indices)
    return found


def table(body, template_name, known):
    variables, indices = known.get(template_name, ({}, {}))
    indices = dict(indices)
    for key, value in re.findall(r"(index_\d)\s*\(([^)]*)\)", body):
        indices[key] = numbers(value)
    values = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
    return variables, indices, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def look_up(entry, point):
    """Bilinear value of a table at point, a dict by variable name."""
    variables, indices, values = entry
    first = indices.get("index_1", [0.0])
    second = indices.get("index_2")
    x1, x2, fx = interpolate(first, point[variables.get("variable_1")])
    if not second:
        return values[x1] + (values[x2] - values[x1]) * fx
    y1, y2, fy = interpolate(second, point[variables.get("variable_2")])
    width = len(second)
    low = values[x1 * width + y1] + (values[x1 * width + y2] - values[x1 * width + y1]) * fy
    high = values[x2 * width + y1] + (values[x2 * width + y2] - values[x2 * width + y1]) * fy
    return low + (high - low) * fx


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        unit = re.search(r'time_unit\s*:\s*"1(\w+)"', self.text).group(1)
        self.time_scale = {"ps": 1.0, "ns": 1000.0}[unit]
        self.templates = templates(self.text[:re.search(r"\bcell\s*\(", self.text).start()])

    def cell(self, name):
        match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", self.text)
        return braced(self.text, match.start()) if match else None

    def arcs(self, cell_name, pin_name, related, timing_types, table_kinds):
        """Every table of the arcs at a pin (or bus) from the related pin."""
        body = self.cell(cell_name)
        if body is None:
            raise RecordError(f"{self.path}: no cell {cell_name}")
        found = []
        for kind in ("pin", "bus"):
            for name, pin_body in groups(body, kind):
                if pin_name is not None and name != pin_name:
                    continue
                for _, timing in groups(pin_body, "timing"):
                    related_match = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
                    type_match = re.search(r"timing_type\s*:\s*(\w+)", timing)
                    if related_match is None or related_match.group(1) != related:
                        continue
                    if timing_types and (type_match is None or type_match.group(1) not in timing_types):
                        continue
                    for table_kind in table_kinds:
                        for template_name, table_body in groups(timing, table_kind):
                            found.append((name, table_kind, table(table_body, template_name, self.templates)))
        if not found:
            raise RecordError(f"{self.path}: {cell_name} has no {'/'.join(table_kinds)} at {pin_name} from {related}")
        return found


def cell_library(kit, cell_name, corner):
    """The file that the timing sessions read for a cell at a corner."""
    flavour = FLAVOURS[cell_name.rsplit("_", 1)[1]]
    lib_dir = os.path.join(kit, "lib", "NLDM")
    if re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", cell_name):
        return os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        candidates = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib.gz")))
        if candidates and re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)", read_text(candidates[0])):
            return candidates[0]
    raise RecordError(f"no {corner} view of {cell_name} in {lib_dir}")


def sram_report(kit, derate_files, launched_least):
    lines = ["SRAM views and the spread from TT to FF", ""]
    cache = {}

    def library(path):
        if path not in cache:
            cache[path] = Library(path)
        return cache[path]

    # The SRAM views: hold constraints at every input, clock to output.
    lines.append(f"{'SRAM view':<18} {'hold_min':>9} {'hold_max':>9} {'clk_to_q':>9} {'inputs':>7}   (ps, typical only)")
    hold_most = 0.0
    clock_to_q = None
    for master in SRAM_MASTERS:
        view = library(os.path.join(kit, "lib", "NLDM", f"{master}.lib"))
        holds = []
        inputs = set()
        for kind in ("pin", "bus"):
            for name, _ in groups(view.cell(master), kind):
                if name == "clk":
                    continue
                try:
                    arcs = view.arcs(master, name, "clk", ("hold_rising",), ("rise_constraint", "fall_constraint"))
                except RecordError:
                    continue
                inputs.add(name)
                holds += [value * view.time_scale for _, _, entry in arcs for value in entry[2]]
        outputs = view.arcs(master, None, "clk", ("rising_edge",), ("cell_rise", "cell_fall"))
        delays = [value * view.time_scale for _, _, entry in outputs for value in entry[2]]
        lines.append(f"{master:<18} {min(holds):>9.1f} {max(holds):>9.1f} {min(delays):>9.1f} {len(inputs):>7}")
        hold_most = max(hold_most, max(holds))
        clock_to_q = min(delays) if clock_to_q is None else min(clock_to_q, min(delays))
    lines.append("")

    # The derate that every corner gives the SRAMs' own delays.
    early = {}
    for path in derate_files:
        with open(path) as handle:
            for value, master in re.findall(r"set_timing_derate\s+-early\s+-cell_delay\s+([\d.]+)\s+"
                                            r"\[get_lib_cells\s+\*/(\w+)\]", handle.read()):
                early[master] = min(float(value), early.get(master, float(value)))
    missing = [master for master in SRAM_MASTERS if master not in early]
    if missing:
        raise RecordError(f"no early cell derate of {' '.join(missing)} in {' '.join(derate_files)}")
    derate = max(early.values())
    lines.append("Early cell derate of the SRAMs in every corner: "
                 + ", ".join(f"{master} {value:.2f}" for master, value in sorted(early.items())))
    lines.append("")

    # Delay of kit cells at FF over TT.
    lines.append(f"Kit cells, FF over TT at an input slew of {SPREAD_SLEW:.0f} ps")
    lines.append("")
    lines.append(f"{'cell':<24} {'arc':<10} {'load_fF':>7} {'TT_ps':>7} {'FF_ps':>7} {'FF/TT':>6}")
    ratios = []
    for cell_name, pin, related in SPREAD_ARCS:
        for load in SPREAD_LOADS:
            point = {"input_net_transition": SPREAD_SLEW, "total_output_net_capacitance": load}
            delays = {}
            for corner in ("TT", "FF"):
                view = library(cell_library(kit, cell_name, corner))
                arcs = view.arcs(cell_name, pin, related, (), ("cell_rise", "cell_fall"))
                delays[corner] = max(look_up(entry, point) for _, _, entry in arcs) * view.time_scale
            ratio = delays["FF"] / delays["TT"]
            ratios.append(ratio)
            lines.append(f"{cell_name:<24} {related + '>' + pin:<10} {load:>7.2f} {delays['TT']:>7.1f} "
                         f"{delays['FF']:>7.1f} {ratio:>6.3f}")
    lines.append("")
    lines.append(f"{'cell':<24} {'check':<10} {'':>7} {'TT_ps':>7} {'FF_ps':>7} {'FF-TT':>6}")
    for cell_name, pin, related in HOLD_ARCS:
        point = {"constrained_pin_transition": SPREAD_SLEW, "related_pin_transition": SPREAD_SLEW}
        values = {}
        for corner in ("TT", "FF"):
            view = library(cell_library(kit, cell_name, corner))
            arcs = view.arcs(cell_name, pin, related, ("hold_rising",), ("rise_constraint", "fall_constraint"))
            values[corner] = max(look_up(entry, point) for _, _, entry in arcs) * view.time_scale
        lines.append(f"{cell_name:<24} {'hold ' + pin:<10} {'':>7} {values['TT']:>7.1f} {values['FF']:>7.1f} "
                     f"{values['FF'] - values['TT']:>+6.1f}")
    lines.append("")

    fastest = min(ratios)
    slowest = max(ratios)
    input_margin = hold_most * (1.0 - fastest)
    output_shortfall = max(0.0, (derate - fastest) * clock_to_q)
    lines.append(f"Spread of the cells from TT to FF: {fastest:.3f} to {slowest:.3f}")
    lines.append(f"Inputs: a hold constraint of {hold_most:.1f} ps that scales like the cells reads "
                 f"{hold_most * fastest:.1f} to {hold_most * slowest:.1f} ps at FF, so the view is off by at most "
                 f"{hold_most:.1f} x (1 - {fastest:.3f}) = {input_margin:.1f} ps. A hold constraint is a difference "
                 f"of inner delays and may as well rise at FF, as the kit's flops show above, so the error is taken "
                 f"either way. No derate acts on a check, so none of it is covered.")
    lines.append(f"Outputs: the view's clock to output of {clock_to_q:.1f} ps is timed early at "
                 f"{derate:.2f} x {clock_to_q:.1f} = {derate * clock_to_q:.1f} ps, and a macro as fast as the fastest "
                 f"cell gives {fastest:.3f} x {clock_to_q:.1f} = {fastest * clock_to_q:.1f} ps, "
                 f"{output_shortfall:.1f} ps less.")
    if launched_least is not None:
        lines.append(f"The least hold slack of a path that an SRAM launches is {launched_least:.1f} ps at sign-off.")
    lines.append("")
    return lines


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    try:
        by_scope = {}
        for path in arguments.records:
            session, endpoints, launched = read_records(path)
            scope, source, mode = session[0], session[1], session[2]
            if scope not in LEVELS:
                raise RecordError(f"{path}: scope '{scope}' unknown")
            by_source = by_scope.setdefault(scope, {}).setdefault(source, {})
            if mode in by_source:
                raise RecordError(f"{path}: a second record of {scope} {source} {mode}")
            by_source[mode] = (endpoints, launched, session)

        folders = {}
        for item in arguments.signoff_timing:
            scope, _, folder = item.partition("=")
            if scope not in LEVELS or not folder:
                raise RecordError(f"--signoff-timing '{item}' is not SCOPE=DIR")
            folders[scope] = folder

        output = [
            "Hold optimism of the layout flow's parasitics, generated by scripts/hold_margins.py",
            f"from the layouts in {arguments.build}",
            "",
            "Each endpoint takes its least hold slack over the modes that both sources time, at the",
            f"corner of the records. Optimism is the estimate's slack less that of {arguments.reference},",
            f"counted where {arguments.reference} reads under {arguments.limit:.0f} ps, and again where the estimate",
            f"reads under {arguments.near:.0f} ps. The class is that of the {arguments.reference} record. Endpoints",
            "are matched by name, so the repairs of later stages stand behind the estimates of earlier",
            "stages. Percentiles interpolate between samples.",
            "",
        ]
        verdicts = []
        least_launched = None
        for scope in ("slice", "top"):
            if scope not in by_scope:
                continue
            lines, least = level_report(scope, by_scope[scope], arguments.reference, arguments.limit,
                                        arguments.near)
            output.extend(lines)
            if least is not None:
                least_launched = least if least_launched is None else min(least_launched, least)
            if scope in folders:
                check_lines, agrees = signoff_check(scope, folders[scope], by_scope[scope][arguments.reference],
                                                     arguments.reference)
                output.extend(check_lines)
                verdict = "pass" if agrees else "FAIL"
                verdicts.append(f"{verdict}  hold margins {LEVELS[scope]}: session's {arguments.reference} WNS "
                                f"{'agrees' if agrees else 'disagrees'} with sign-off's tables")
            else:
                verdicts.append(f"not checked: {LEVELS[scope]} against sign-off's own tables")
            verdicts.append(f"report hold margins {LEVELS[scope]}: {len(by_scope[scope])} sources")
        if not by_scope:
            raise RecordError("no records")

        if arguments.kit:
            output.extend(sram_report(arguments.kit, arguments.derate_sdc, least_launched))
        else:
            verdicts.append("not run: SRAM views, no --kit")
    except RecordError as error:
        print(f"FAIL  report hold margins: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for verdict in verdicts:
        print(verdict)
    print(f"report {arguments.output}")
    return 1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
