#!/usr/bin/env python3
# ======================================================================
# hold_buffers.py
# Hold buffer tables from the per-mode timing records
# ======================================================================

import argparse
import sys

from records import RecordError, record_lines

# A buffer that feeds several classes is counted in the first of them.
CLASSES = ("sram", "scan", "bypass", "port", "slice", "functional")
CLASS_NAMES = {
    "sram": "SRAM inputs",
    "scan": "scan inputs, lockup latches",
    "bypass": "test-mode bypass",
    "port": "ports",
    "slice": "slice pins",
    "functional": "register to register",
}
LEVELS = {"slice": "dpi_slice", "top": "dpi_top"}
CORNERS = ("FF", "SS")

# Where modes tie, the one named first here is given.
MODE_ORDER = ("func", "mbist", "shift", "capture")

# test_mode is 1 in these modes and 0 in the others.
TEST_MODES = ("shift", "capture")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Tabulate hold buffers by the endpoints they protect.")
    parser.add_argument("--output", required=True, help="report file")
    parser.add_argument("--build", required=True, help="build folder named in the report")
    parser.add_argument("--margin", type=float, required=True, help="hold target of the layout flow's repair, ps")
    parser.add_argument("--sram-margin", type=float, required=True, help="the same at the SRAM inputs, ps")
    parser.add_argument("records", nargs="+", help="records of scripts/hold_buffers.tcl, one per level, mode and corner")
    return parser.parse_args()


def slack_value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: slack '{text}' is no number")


def read_records(path):
    session = None
    buffers = {}
    endpoints = {}
    closed = False
    for where, line, fields in record_lines(path):
        kind = fields[0]
        if kind == "session" and len(fields) == 4:
            session = tuple(fields[1:])
        elif kind == "buffer" and len(fields) == 6:
            tags = []
            for tag in fields[4].split(" "):
                cls, _, name = tag.partition(":")
                if cls not in CLASSES or cls == "bypass" or not name:
                    raise RecordError(f"{where}: sink '{tag}' has no known class")
                tags.append((cls, name))
            cut = set() if fields[5] == "-" else set(fields[5].split(" "))
            stray = sorted(cut - {name for _, name in tags})
            if stray:
                raise RecordError(f"{where}: cut endpoint {stray[0]} is no sink of {fields[1]}")
            try:
                area = float(fields[3])
            except ValueError:
                raise RecordError(f"{where}: area '{fields[3]}' is no number")
            buffers[fields[1]] = (fields[2], area, tags, cut)
        elif kind == "endpoint" and len(fields) == 4:
            endpoints[fields[1]] = (slack_value(fields[2], where), slack_value(fields[3], where))
        elif kind == "end" and len(fields) == 3:
            if int(fields[1]) != len(buffers) or int(fields[2]) != len(endpoints):
                raise RecordError(f"{where}: {len(buffers)} buffers and {len(endpoints)} endpoints read, "
                                  f"the record closes with {fields[1]} and {fields[2]}")
            closed = True
        else:
            raise RecordError(f"{where}: line not understood: {line[:80]}")
    if session is None or not closed:
        raise RecordError(f"{path}: the record is incomplete")
    if not buffers:
        raise RecordError(f"{path}: no hold buffers")
    return session, buffers, endpoints


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def slack_text(entry):
    if entry is None:
        return "-"
    value, mode = entry
    return f"{value:.1f} {mode}"


def level_report(scope, sessions, margin, sram_margin):
    """Tables of one level from its sessions, keyed (mode, corner)."""
    names = None
    for key, (buffers, _) in sessions.items():
        if names is None:
            names = set(buffers)
        elif set(buffers) != names:
            raise RecordError(f"{scope}: the sessions list different hold buffers ({key[0]} {key[1]})")
    for corner in CORNERS:
        if not any(key[1] == corner for key in sessions):
            raise RecordError(f"{scope}: no session at {corner}")

    # Sinks can differ between modes where case analysis cuts the logic
    # behind a sink, so the union is taken.
    first = next(iter(sessions.values()))[0]
    tags = {name: set() for name in names}
    for buffers, _ in sessions.values():
        for name, (_, _, buffer_tags, _) in buffers.items():
            tags[name].update(buffer_tags)

    # A register endpoint that every session with test_mode at 0 cuts off
    # from the buffer, while a session with test_mode at 1 does not, is
    # reached through the test-mode bypass alone.
    normal = [key for key in sessions if key[0] not in TEST_MODES]
    test = [key for key in sessions if key[0] in TEST_MODES]
    for name in names:
        retagged = set()
        for tag_class, endpoint in tags[name]:
            if (tag_class in ("functional", "port") and normal and test and
                    all(endpoint in sessions[key][0][name][3] for key in normal) and
                    any(endpoint not in sessions[key][0][name][3] for key in test)):
                tag_class = "bypass"
            retagged.add((tag_class, endpoint))
        tags[name] = retagged

    # Slack of the bypass endpoints is taken in the test modes alone.
    def slack(endpoint, corner, index, tag_class=None):
        entries = []
        for (mode, session_corner), (_, endpoints) in sessions.items():
            if session_corner != corner:
                continue
            if tag_class == "bypass" and mode not in TEST_MODES:
                continue
            if endpoint not in endpoints:
                raise RecordError(f"{scope}: endpoint {endpoint} missing in {mode} {corner}")
            value = endpoints[endpoint][index]
            if value is not None:
                rank = MODE_ORDER.index(mode) if mode in MODE_ORDER else len(MODE_ORDER)
                entries.append((value, rank, mode))
        if not entries:
            return None
        value, _, mode = min(entries)
        return value, mode

    rows = {cls: {"buffers": 0, "area": 0.0, "mixed": 0, "unneeded": 0, "beyond": 0, "endpoints": set()}
            for cls in CLASSES}
    total_area = 0.0
    total_mixed = 0
    also_bypass = 0
    for name in sorted(names):
        _, area, _, _ = first[name]
        classes = {cls for cls, _ in tags[name]}
        cls = next(c for c in CLASSES if c in classes)
        row = rows[cls]
        row["buffers"] += 1
        row["area"] += area
        total_area += area
        if len(classes) > 1:
            row["mixed"] += 1
            total_mixed += 1
        if cls != "bypass" and "bypass" in classes:
            also_bypass += 1
        for tag_class, endpoint in tags[name]:
            rows[tag_class]["endpoints"].add(endpoint)

        # Sign-off would not miss this buffer where every endpoint behind
        # it meets hold without any hold buffer, in every mode and corner.
        # Nor would the layout flow's own repair where they meet its target.
        needed = False
        asked = False
        for tag_class, endpoint in tags[name]:
            target = sram_margin if tag_class == "sram" else margin
            for corner in CORNERS:
                entry = slack(endpoint, corner, 1, tag_class)
                if entry is not None and entry[0] < 0.0:
                    needed = True
                if entry is not None and entry[0] < target:
                    asked = True
        if not needed:
            row["unneeded"] += 1
        if not asked:
            row["beyond"] += 1

    total = len(names)
    lines = []
    lines.append(f"{LEVELS[scope]}: {total} hold buffers, {total_area:.1f} um2")
    lines.append("")
    lines.append(f"{'class':<30} {'buffers':>8} {'share':>7} {'area_um2':>9} {'share':>7} {'mixed':>6} {'not_needed':>10} "
                 f"{'beyond_target':>13}")
    for cls in CLASSES:
        row = rows[cls]
        if row["buffers"] == 0 and not row["endpoints"]:
            continue
        lines.append(f"{CLASS_NAMES[cls]:<30} {row['buffers']:>8} {100.0 * row['buffers'] / total:>6.1f}% "
                     f"{row['area']:>9.1f} {100.0 * row['area'] / total_area:>6.1f}% {row['mixed']:>6} {row['unneeded']:>10} "
                     f"{row['beyond']:>13}")
    unneeded = sum(row["unneeded"] for row in rows.values())
    beyond = sum(row["beyond"] for row in rows.values())
    lines.append(f"{'all':<30} {total:>8} {100.0:>6.1f}% {total_area:>9.1f} {100.0:>6.1f}% {total_mixed:>6} {unneeded:>10} "
                 f"{beyond:>13}")
    lines.append(f"{'earlier classes, also bypass':<30} {also_bypass:>8}")
    lines.append("")
    lines.append(f"{'class':<30} {'ends':>6} {'FF_with':>14} {'SS_with':>14} {'FF_without':>14} {'SS_without':>14} "
                 f"{'FF_median':>9} {'fail_without':>12}")
    for cls in CLASSES:
        ends = rows[cls]["endpoints"]
        if not ends:
            continue
        figures = []
        for index in (0, 1):
            for corner in CORNERS:
                entries = [slack(endpoint, corner, index, cls) for endpoint in ends]
                figures.append(worst(entries))
        medians = sorted(entry[0] for entry in (slack(endpoint, "FF", 0, cls) for endpoint in ends) if entry is not None)
        median = f"{medians[len(medians) // 2]:.1f}" if medians else "-"
        failing = 0
        for endpoint in ends:
            if any((entry := slack(endpoint, corner, 1, cls)) is not None and entry[0] < 0.0 for corner in CORNERS):
                failing += 1
        lines.append(f"{CLASS_NAMES[cls]:<30} {len(ends):>6} " + " ".join(f"{slack_text(f):>14}" for f in figures)
                     + f" {median:>9} {failing:>12}")
    lines.append("")
    return lines, total, total_area


def main():
    arguments = parse_arguments()
    try:
        by_scope = {}
        for path in arguments.records:
            session, buffers, endpoints = read_records(path)
            scope, mode, corner = session
            if scope not in LEVELS or corner not in CORNERS:
                raise RecordError(f"{path}: session '{' '.join(session)}' not understood")
            by_scope.setdefault(scope, {})[(mode, corner)] = (buffers, endpoints)

        output = [
            f"Hold buffers by protected endpoint, generated by scripts/hold_buffers.py",
            f"from the routed levels in {arguments.build}",
            "",
            "Classes in priority order: SRAM inputs, scan inputs (SI, SE, lockup",
            "latches, slice scan pins), test-mode bypass, ports (output ports, or",
            "behind an input port through buffers alone), slice pins (top only),",
            "register to register.",
            "test-mode bypass: register endpoints (read registers, collar fail and",
            "address flops) that the buffer reaches through a wrapper's fold alone,",
            "that is by paths which case analysis cuts in every mode with test_mode",
            "at 0 (func, mbist) and keeps in shift or capture. Their hold need arises",
            "in shift and capture only, so their slack is taken in those modes.",
            "earlier classes, also bypass: buffers counted under SRAM or scan inputs",
            "that also serve bypass endpoints.",
            "mixed: buffers that also feed a later class. not_needed: buffers whose",
            "endpoints all meet hold at 0 ps in every mode and corner with every",
            "hold buffer at zero delay (an estimate: the buffers' wires stay).",
            f"beyond_target: buffers whose endpoints meet even the layout flow's own target",
            f"({arguments.margin:.0f} ps, SRAM inputs {arguments.sram_margin:.0f} ps) in that estimate.",
            "Slack in ps, worst over the modes, with the mode that gives it.",
            "FF_median: median over the class's endpoints of their worst slack at FF.",
            "fail_without: endpoints below 0 ps at some mode and corner in that",
            "estimate.",
            "",
        ]
        verdicts = []
        for scope in ("slice", "top"):
            if scope not in by_scope:
                raise RecordError(f"no records of the {scope}")
            modes = sorted({mode for mode, _ in by_scope[scope]})
            lines, total, area = level_report(scope, by_scope[scope], arguments.margin, arguments.sram_margin)
            output.append(f"Sessions of {LEVELS[scope]}: modes {' '.join(modes)} at {' and '.join(CORNERS)}")
            output.extend(lines)
            verdicts.append(f"pass  report hold buffers {LEVELS[scope]}: {total} buffers, {area:.1f} um2, "
                            f"{len(by_scope[scope])} sessions")
    except RecordError as error:
        print(f"FAIL  report hold buffers: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for verdict in verdicts:
        print(verdict)
    print(f"report {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
