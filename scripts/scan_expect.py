#!/usr/bin/env python3
# ======================================================================
# scan_expect.py
# Scan capture of a netlist compared with its RTL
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

# Gates that a chain may pass, with their output and inversion
PASS_CELLS = (
    (re.compile(r"^(BUF|HB)"), "Y", 0),
    (re.compile(r"^INV"), "Y", 1),
    (re.compile(r"^AND\d"), "Y", 0),
    (re.compile(r"^NAND\d"), "Y", 1),
    (re.compile(r"^(DLL|DHL)"), "Q", 0),
)


class CheckError(Exception):
    pass


def fail(message):
    print("SCAN EXPECT FAIL: %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------
# Chain polarity
# ----------------------------------------------------------------------

def pass_cell(cell_type):
    for pattern, output, inversion in PASS_CELLS:
        if pattern.match(cell_type):
            return output, inversion
    return None


def reachable(graph, start):
    """Scan elements that a net reaches through pass gates, as
    (kind, inversions, target), kind being flop or port."""
    found = []
    pending = [(start, 0)]
    seen = {start}
    while pending:
        net, inversions = pending.pop()
        if net in graph.outputs and net.startswith("scan_out["):
            found.append(("port", inversions, net))
        for cell_name, pin in graph.loads.get(net, ()):
            cell = graph.cells[cell_name]
            if pin == "SI":
                found.append(("flop", inversions, cell_name))
                continue
            passing = pass_cell(cell.cell)
            if passing is None or pin == "CLK":
                continue
            output, inversion = passing
            if output == "Q" and pin != "D":
                continue
            following = cell.pins.get(output)
            if following and following not in seen:
                seen.add(following)
                pending.append((following, inversions + inversion))
    return found


def chain_polarity(graph, chains):
    """Inversions from scan_in to the stored value of each chain flop, and
    from scan_in to scan_out, as {chain: ([a(0), a(1), ...], total)}."""
    result = {}
    for chain, members in sorted(chains.items()):
        net = "scan_in[%d]" % chain
        inversions = 0
        before = []
        while True:
            found = reachable(graph, net)
            if len(found) != 1:
                raise CheckError("chain %d: net %s reaches %d scan elements" % (chain, net, len(found)))
            kind, extra, target = found[0]
            inversions += extra
            if kind == "port":
                if target != "scan_out[%d]" % chain:
                    raise CheckError("chain %d ends at %s" % (chain, target))
                break
            position = len(before)
            if position >= len(members) or members[position] != target:
                raise CheckError("chain %d position %d is %s in the netlist and %s in the chain map" %
                                 (chain, position, target, members[position] if position < len(members) else "none"))
            before.append(inversions % 2)
            cell = graph.cells[target]
            if "QN" in cell.pins:
                net = cell.pins["QN"]
                inversions += 1
            elif "Q" in cell.pins:
                net = cell.pins["Q"]
            else:
                raise CheckError("chain %d: %s drives nothing" % (chain, target))
        if len(before) != len(members):
            raise CheckError("chain %d has %d flops in the netlist and %d in the chain map" %
                             (chain, len(before), len(members)))
        result[chain] = (before, inversions % 2)
    return result


# ----------------------------------------------------------------------
# Chain map and RTL register list
# ----------------------------------------------------------------------

def read_chain_map(path):
    """Chain flops in shift order, as {chain: [name, ...]}, and each
    flop's (chain, position, domain, source)."""
    chains = defaultdict(list)
    flops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("chain map %s not readable: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6:
            raise CheckError("%s line %d not understood" % (path, number))
        chain, position, kind, domain, source, name = fields
        if kind == "lockup":
            continue
        chain, position = int(chain), int(position)
        if position != len(chains[chain]):
            raise CheckError("%s line %d: position %d out of order" % (path, number, position))
        chains[chain].append(name)
        flops[name] = (chain, position, domain, source)
    if not flops:
        raise CheckError("chain map %s lists no flop" % path)
    return chains, flops


def read_register_list(path):
    """Registers of the RTL below the bench's dut, from a VCD header, as
    {path: (left, right)}."""
    registers = {}
    scopes = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("register list %s not readable: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$enddefinitions":
                break
            if fields[0] == "$scope":
                scopes.append(fields[2])
            elif fields[0] == "$upscope":
                scopes.pop()
            elif fields[0] == "$var" and fields[1] in ("reg", "logic", "bit"):
                if len(scopes) < 2 or scopes[1] != "dut":
                    continue
                width = int(fields[2])
                name = fields[4]
                left, right = width - 1, 0
                if len(fields) > 6:
                    bounds = re.match(r"^\[(-?\d+)(?::(-?\d+))?\]$", fields[5])
                    if bounds:
                        left = int(bounds.group(1))
                        right = int(bounds.group(2)) if bounds.group(2) is not None else left
                registers[".".join(scopes[2:] + [name])] = (left, right)
    if not registers:
        raise CheckError("register list %s names no register of dut" % path)
    return registers


def rtl_bit(name, registers):
    """RTL register and bit offset of a netlist flop name, or None. The
    synthesis suffix goes, and a block path becomes a hierarchical one."""
    base = name.split("$", 1)[0].replace("/", ".")
    indexed = re.match(r"^(.*)\[(\d+)\]$", base)
    if indexed and indexed.group(1) in registers:
        variable, index = indexed.group(1), int(indexed.group(2))
    elif base in registers:
        variable, index = base, None
    else:
        return None
    left, right = registers[variable]
    if index is None:
        if left != right:
            return None
        index = right
    if not min(left, right) <= index <= max(left, right):
        return None
    return variable, abs(index - right), base


# ----------------------------------------------------------------------
# Capture dump of the netlist bench
# ----------------------------------------------------------------------

def read_dump(path, order):
    """Captures as [(index, clock, {name: (loaded, unloaded)})]."""
    positions = {(chain, position): name for name, (chain, position, _, _) in order.items()}
    captures = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("capture dump %s not readable: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("#"):
                continue
            if len(fields) == 3 and fields[0] == "capture":
                captures.append((int(fields[1]), fields[2], {}))
                continue
            if len(fields) != 4 or not captures or fields[2] not in ("0", "1"):
                raise CheckError("%s line %d not understood: %s" % (path, number, line.strip()))
            key = (int(fields[0]), int(fields[1]))
            if key not in positions:
                raise CheckError("%s line %d: chain %d position %d is not in the chain map" % ((path, number) + key))
            captures[-1][2][positions[key]] = (int(fields[2]), fields[3].lower())
    if not captures:
        raise CheckError("capture dump %s holds no capture" % path)
    for index, clock, values in captures:
        if len(values) != len(order):
            raise CheckError("capture %d (%s) has %d of %d flops" % (index, clock, len(values), len(order)))
    return captures


# ----------------------------------------------------------------------
# Prepare: access file and RTL patterns
# ----------------------------------------------------------------------

def write_access(path, access, registers):
    variables = defaultdict(list)
    for index, (name, variable, offset) in enumerate(access):
        variables[variable].append((offset, index))
    widest = max(abs(left - right) + 1 for left, right in (registers[v] for v in variables))
    banner = ["// Generated by scripts/scan_expect.py from the RTL register list and the",
              "// chain map of the netlist. Not edited by hand.",
              ""]
    with open(os.path.join(os.path.dirname(path), "scan_expect_size.svh"), "w") as handle:
        handle.write("\n".join(banner + ["localparam int FLOPS = %d;" % len(access), ""]))
    lines = list(banner)
    for task in ("deposit", "sample"):
        lines.append("task automatic %s();" % task)
        lines.append("  logic [%d:0] word;" % (widest - 1))
        for variable in sorted(variables):
            left, right = registers[variable]
            width = abs(left - right) + 1
            lines.append("  word = '0;")
            lines.append("  word[%d:0] = dut.%s;" % (width - 1, variable))
            for offset, index in sorted(variables[variable]):
                if task == "deposit":
                    lines.append("  word[%d] = state[%d];" % (offset, index))
                else:
                    lines.append("  result[%d] = word[%d];" % (index, offset))
            if task == "deposit":
                # The cast serves enumerated registers and is a no-op for others.
                lines.append("  dut.%s = type(dut.%s)'(word[%d:0]);" % (variable, variable, width - 1))
        lines.append("endtask")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    chains, order = read_chain_map(arguments.chain_map)
    registers = read_register_list(arguments.register_list)
    modules = netlist_graph.read_netlists(arguments.netlists)
    graph = netlist_graph.Graph(modules, arguments.top)
    polarity = chain_polarity(graph, chains)

    access = []
    unmapped = []
    taken = {}
    for name in sorted(order, key=lambda flop: order[flop][:2]):
        mapped = rtl_bit(name, registers)
        if mapped is None:
            unmapped.append(name)
            print("SCAN EXPECT UNMAPPED %s: no RTL register bit of that name" % name)
            continue
        variable, offset, rtl_name = mapped
        if (variable, offset) in taken:
            unmapped.append(name)
            print("SCAN EXPECT UNMAPPED %s: RTL bit %s is taken by %s" % (name, rtl_name, taken[(variable, offset)]))
            continue
        taken[(variable, offset)] = name
        access.append((name, variable, offset))
    if not access:
        raise CheckError("no chain flop maps to an RTL register bit")

    os.makedirs(arguments.out, exist_ok=True)
    write_access(os.path.join(arguments.out, "scan_expect_access.svh"), access, registers)

    # Flop table: name, RTL name, clock, source and the correction that
    # turns a value seen at scan_out into the flop's stored value.
    with open(os.path.join(arguments.out, "flops.txt"), "w") as handle:
        handle.write("# Generated by scripts/scan_expect.py: access index, chain, position, clock,\n"
                     "# source, scan_out correction, netlist name, RTL name\n")
        for index, (name, variable, offset) in enumerate(access):
            chain, position, domain, source = order[name]
            before, total = polarity[chain]
            correction = before[position] ^ total
            handle.write("%d %d %d %s %s %d %s %s\n" % (index, chain, position, domain, source, correction,
                                                        name, rtl_bit(name, registers)[2]))
    with open(os.path.join(arguments.out, "unmapped.txt"), "w") as handle:
        handle.write("# Generated by scripts/scan_expect.py: chain flops with no RTL register bit\n")
        handle.write("".join(name + "\n" for name in unmapped))

    captures = read_dump(arguments.dump, order)
    with open(os.path.join(arguments.out, "patterns.txt"), "w") as handle:
        handle.write("# Generated by scripts/scan_expect.py: loaded values of each capture in access order\n")
        for index, clock, values in captures:
            handle.write("capture %d %s\n" % (index, clock))
            bits = []
            for name, variable, offset in access:
                chain, position, _, _ = order[name]
                before, total = polarity[chain]
                bits.append(str(values[name][0] ^ before[position] ^ total))
            handle.write("".join(bits) + "\n")

    inverted = sum(1 for chain in polarity for bit in polarity[chain][0] if bit)
    clocks = Counter(clock for _, clock, _ in captures)
    print("scan_expect prepare: %d chain flops, %d mapped to RTL register bits, %d unmapped; "
          "%d stored inverted to scan_in; %d captures (%s)" %
          (len(order), len(access), len(unmapped), inverted, len(captures),
           ", ".join("%d %s" % (clocks[clock], clock) for clock in sorted(clocks))))


# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

def read_flop_table(path):
    table = []
    for line in open(path):
        if line.startswith("#"):
            continue
        index, chain, position, domain, source, correction, name, rtl_name = line.split()
        table.append((int(chain), int(position), domain, source, int(correction), name, rtl_name))
    return table


def read_results(path, flops):
    results = []
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        raise CheckError("RTL results %s not readable: %s" % (path, error.strerror))
    if not lines:
        raise CheckError("RTL results %s hold no capture" % path)
    if len(lines) % 2:
        raise CheckError("RTL results %s end inside a capture" % path)
    for header, values in zip(lines[0::2], lines[1::2]):
        fields = header.split()
        if len(fields) != 3 or fields[0] != "capture" or len(values) != flops:
            raise CheckError("RTL results %s: capture line '%s' or its %d values not understood" %
                             (path, header, len(values)))
        results.append((int(fields[1]), fields[2], values.lower()))
    return results


def compare(arguments):
    _, order = read_chain_map(arguments.chain_map)
    table = read_flop_table(os.path.join(arguments.out, "flops.txt"))
    unmapped = [line.strip() for line in open(os.path.join(arguments.out, "unmapped.txt"))
                if line.strip() and not line.startswith("#")]
    captures = read_dump(arguments.dump, order)
    results = read_results(arguments.results, len(table))
    if [(index, clock) for index, clock, _ in captures] != [(index, clock) for index, clock, _ in results]:
        raise CheckError("the RTL results hold %d captures, the netlist dump %d, or their order differs" %
                         (len(results), len(captures)))

    compared = Counter()
    known = Counter()
    changed = Counter()
    mismatches = []
    x_netlist = Counter()
    x_rtl = Counter()
    x_sources = {}
    for (index, clock, values), (_, _, expected_line) in zip(captures, results):
        for flop, (chain, position, domain, source, correction, name, rtl_name) in enumerate(table):
            loaded, unloaded = values[name]
            got = unloaded if unloaded not in ("0", "1") else str(int(unloaded) ^ correction)
            expected = expected_line[flop]
            compared[clock] += 1
            got_known = got in ("0", "1")
            expected_known = expected in ("0", "1")
            if got_known and expected_known:
                known[clock] += 1
                changed[clock] += int(got) != loaded ^ correction
                if got != expected:
                    mismatches.append((rtl_name, index, clock, expected, got, "value"))
                continue

            # Every flop must capture a known value, those fed by macro
            # outputs included, since test_mode reads the fold of each
            # macro's input pins in place of its read data.
            if not got_known:
                x_netlist[rtl_name] += 1
                x_sources[rtl_name] = source
                reason = "X in the netlist"
            else:
                x_rtl[rtl_name] += 1
                reason = "X in the RTL"
            if source != "logic":
                reason += ", D fed by %s" % source
            mismatches.append((rtl_name, index, clock, expected, got, reason))

    level = arguments.top
    with open(os.path.join(arguments.out, "x_flops.txt"), "w") as handle:
        handle.write("# Generated by scripts/scan_expect.py: flops of %s that captured X in the\n"
                     "# netlist; RTL name, captures with X of %d, sources of D\n" % (level, len(captures)))
        for name in sorted(x_netlist):
            handle.write("%s %d %s\n" % (name, x_netlist[name], x_sources[name]))
    with open(os.path.join(arguments.out, "mismatches.txt"), "w") as handle:
        handle.write("# Generated by scripts/scan_expect.py: RTL name, capture, clock, expected, "
                     "netlist, kind\n")
        for mismatch in mismatches:
            handle.write("%s %d %s %s %s %s\n" % mismatch)

    flops_by_clock = Counter(domain for _, _, domain, _, _, _, _ in table)
    captures_by_clock = Counter(clock for _, clock, _ in captures)
    for clock in sorted(captures_by_clock):
        print("scan_expect %s capture %-4s alone: %d patterns, %d flop values compared, %d of them known "
              "at both, %d changed by the capture, %d mismatches" %
              (level, clock, captures_by_clock[clock], compared[clock], known[clock], changed[clock],
               sum(1 for mismatch in mismatches if mismatch[2] == clock)))
    macro_fed = sum(1 for name in x_netlist if "macro" in x_sources[name].split("+"))
    print("scan_expect %s: %d flops compared per capture (%s); X flops allowed: none, macro outputs included; "
          "%d flops captured X in the netlist (%d of them fed by macro outputs, listed in %s), "
          "%d captured X in the RTL" %
          (level, len(table), ", ".join("%d on %s" % (flops_by_clock[c], c) for c in sorted(flops_by_clock)),
           len(x_netlist), macro_fed, os.path.join(arguments.out, "x_flops.txt"), len(x_rtl)))
    print("scan_expect %s not compared: scan shift itself, registers off the chains, macro contents, "
          "primary outputs, inputs other than the bench's constants" % level)
    for mismatch in mismatches[:arguments.show]:
        print("SCAN EXPECT MISMATCH %s capture %d %s: expected %s, netlist %s (%s)" % mismatch)
    failed_flops = sorted({mismatch[0] for mismatch in mismatches})
    if mismatches or unmapped:
        listed = " ".join(failed_flops[:8]) + (" and %d more" % (len(failed_flops) - 8) if len(failed_flops) > 8 else "")
        fail("%s: %d mismatches at %s, %d unmapped flops, flops with X: %d in the netlist, %d in the RTL" %
             (level, len(mismatches), listed or "no flop", len(unmapped), len(x_netlist), len(x_rtl)))
    print("SCAN EXPECT PASS: %s: %d captures (%s), %d flops compared per capture, 0 X flops (none allowed), "
          "0 mismatches, 0 unmapped" %
          (level, len(captures), ", ".join("%d %s" % (captures_by_clock[c], c) for c in sorted(captures_by_clock)),
           len(table)))


# ----------------------------------------------------------------------
# Case: one flop of a netlist copy changed
# ----------------------------------------------------------------------

CASE_FORMS = {"gate": 4, "rename": 3, "macro": 2}


def apply_case(arguments):
    lines = [line.split() for line in open(arguments.case) if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or CASE_FORMS.get(lines[0][0]) != len(lines[0]):
        raise CheckError("case %s: one line 'gate FLOP FROM TO', 'rename FLOP NAME' or 'macro FLOP' expected" %
                         arguments.case)
    kind, flop = lines[0][:2]
    modules = netlist_graph.read_netlists([arguments.netlist])
    if len(modules) != 1:
        raise CheckError("case: %s holds %d modules, one expected" % (arguments.netlist, len(modules)))
    graph = netlist_graph.Graph(modules, next(iter(modules)))
    matches = [name for name in graph.cells if name.split("$", 1)[0] == flop]
    if len(matches) != 1:
        raise CheckError("case: %d flops named %s" % (len(matches), flop))
    text = open(arguments.netlist).read()

    if kind == "gate":
        old_cell, new_cell = lines[0][2:]
        driver = graph.drivers.get(graph.cells[matches[0]].pins.get("D"))
        if driver is None or graph.cells[driver[0]].cell != old_cell:
            raise CheckError("case: D of %s is not driven by a %s" % (matches[0], old_cell))
        instance = written_name(driver[0])
        pattern = re.compile(r"^(\s*)%s(\s+%s\s*\()" % (re.escape(old_cell), re.escape(instance)), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + new_cell + match.group(2), text)
        message = "%s (%s) driving D of %s is now %s" % (driver[0], old_cell, matches[0], new_cell)
    elif kind == "macro":
        module = next(iter(modules.values()))
        net = macro_output(graph, graph.cells[matches[0]].pins.get("D"))
        instance = re.escape(written_name(matches[0]).rstrip())
        pattern = re.compile(r"(\s%s\s*\((?:[^;]*?))\.D\(\s*[^()]*?\s*\)" % instance, re.S)
        text, count = pattern.subn(lambda match: match.group(1) + ".D(%s)" % written_net(net, module), text)
        message = "D of %s now taken from the macro output %s, past the test-mode multiplexer" % (matches[0], net)
    else:
        suffix = matches[0][len(flop):]
        pattern = re.compile(r"(\s)%s(\s*\()" % re.escape(written_name(matches[0])))
        text, count = pattern.subn(lambda match: match.group(1) + written_name(lines[0][2] + suffix) + match.group(2),
                                   text)
        message = "%s renamed %s" % (matches[0], lines[0][2] + suffix)
    if count != 1:
        raise CheckError("case: instance found %d times" % count)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("scan_expect case: %s" % message)


def macro_output(graph, net):
    """The macro output nearest to a net in its fan-in cone."""
    pending = [net]
    seen = set()
    while pending:
        following = []
        for current in pending:
            driver = graph.drivers.get(current)
            if current in seen or driver is None:
                continue
            seen.add(current)
            cell_name, _ = driver
            if graph.kind(cell_name) == "macro":
                return current
            if graph.kind(cell_name) == "logic":
                following.extend(input_net for pin, input_net in graph.cells[cell_name].pins.items()
                                 if netlist_graph.pin_base(pin) not in netlist_graph.OUTPUT_PINS)
        pending = following
    raise CheckError("case: no macro output in the D cone of net %s" % net)


def written_net(net, module):
    """A net as the netlist writes it: a bus bit as it is, else a name."""
    bit = re.match(r"^(.*)\[(\d+)\]$", net)
    if bit and bit.group(1) in module.buses:
        return "%s[%s]" % (written_name(bit.group(1)), bit.group(2))
    return written_name(net)


def written_name(name):
    """An instance name as the netlist writes it, escaped where needed."""
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\%s " % name


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan capture of a netlist against its RTL.")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="register access and RTL patterns from the netlist run")
    step.add_argument("--top", required=True)
    step.add_argument("--chain-map", required=True)
    step.add_argument("--register-list", required=True)
    step.add_argument("--dump", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("netlists", nargs="+")

    step = commands.add_parser("compare", help="netlist captures against the RTL's")
    step.add_argument("--top", required=True)
    step.add_argument("--chain-map", required=True)
    step.add_argument("--dump", required=True)
    step.add_argument("--results", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--show", type=int, default=10)

    step = commands.add_parser("case", help="one gate of a netlist copy changed")
    step.add_argument("--netlist", required=True)
    step.add_argument("--case", required=True)
    step.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "compare": compare, "case": apply_case}[arguments.command](arguments)
    except (CheckError, netlist_graph.NetlistError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
