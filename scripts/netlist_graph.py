# ======================================================================
# netlist_graph.py
# Flat connection graph of structural Verilog netlists
# ======================================================================

import re

# Output pins of the kit's cells and of the macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

MACRO_PATTERN = re.compile(r"^fakeram")
FLOP_PATTERN = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH_PATTERN = re.compile(r"^(DLL|DHL|ICG)")
TIE_PATTERN = re.compile(r"^TIE")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []


class Cell:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


# ----------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------

DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")


def connections(text):
    """Pin names and connection texts of an instance's port list."""
    result = []
    position = 0
    while True:
        match = CONNECTION.search(text, position)
        if not match:
            return result
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise NetlistError("unbalanced connection of pin %s" % match.group(1))
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), text[match.end():index - 1].strip()))
        position = index


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError("netlist %s not readable: %s" % (path, error.strerror))
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        found = 0
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            header = re.match(r"\s*(\\\S+|\S+?)\s*(?:\([^;]*\))?\s*;(.*)$", body, flags=re.S)
            if not header:
                raise NetlistError("%s: module header not understood" % path)
            module = Module(identifier(header.group(1)))
            for statement in header.group(2).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    kind, msb, lsb, names = declaration.groups()
                    for name in split_top_level(names):
                        name = identifier(name)
                        if msb is not None:
                            module.buses[name] = (int(msb), int(lsb))
                        if kind != "wire":
                            module.ports[name] = kind
                    continue
                if statement.startswith("assign"):
                    raise NetlistError("%s: assign statements are not read (%s)" % (path, statement[:60]))
                instance = INSTANCE.match(statement)
                if not instance:
                    raise NetlistError("%s: statement not understood: %s" % (path, statement[:80]))
                cell, name, port_text = instance.groups()
                module.instances.append((cell, identifier(name), connections(port_text)))
            modules[module.name] = module
            found += 1
        if found == 0:
            raise NetlistError("%s holds no module" % path)
    return modules


def bit_nets(module, text):
    """Single-bit nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        nets = []
        for part in split_top_level(text[1:-1]):
            nets.extend(bit_nets(module, part))
        return nets
    constant = re.match(r"^(\d+)'[bB]([01xXzZ]+)$", text)
    if constant:
        width = int(constant.group(1))
        return ["1'b%s" % value for value in constant.group(2).rjust(width, "0")[-width:]]
    ranged = re.match(r"^(\\\S+|[^\s\[]+)\s*\[(\d+):(\d+)\]$", text)
    if ranged:
        name = identifier(ranged.group(1))
        msb, lsb = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    name = identifier(text)
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


# ----------------------------------------------------------------------
# Flat graph
# ----------------------------------------------------------------------

class Graph:
    """Leaf cells of TOP with the blocks of other netlists opened. Cell
    and net names carry the block path, joined by '/'."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError("module %s is not in the netlists" % top)
        self.modules = modules
        self.top = top
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        root = modules[top]
        port_map = {}
        for name, kind in root.ports.items():
            for bit in bit_nets(root, name):
                port_map[bit] = bit
                if kind == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs.add(bit)
        self.flatten(root, "", port_map)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if pin_base(pin) in OUTPUT_PINS:
                    self.drivers[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))

    def flatten(self, module, prefix, port_map):
        def flat(net):
            if net.startswith("1'b"):
                return net
            if net in port_map:
                return port_map[net]
            return prefix + net

        for cell_type, name, pins in module.instances:
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_map = {}
                for pin, text in pins:
                    if pin not in child.ports:
                        raise NetlistError("%s%s: %s has no port %s" % (prefix, name, cell_type, pin))
                    nets = bit_nets(module, text)
                    bits = bit_nets(child, pin)
                    if len(nets) != len(bits):
                        raise NetlistError("%s%s: port %s has %d bits, connection %d" %
                                           (prefix, name, pin, len(bits), len(nets)))
                    for bit, net in zip(bits, nets):
                        child_map[bit] = flat(net)
                # Unconnected ports of a block become nets of their own.
                for port in child.ports:
                    for bit in bit_nets(child, port):
                        child_map.setdefault(bit, "%s%s/%s" % (prefix, name, bit))
                self.flatten(child, "%s%s/" % (prefix, name), child_map)
                continue
            cell = Cell(prefix + name, cell_type)
            for pin, text in pins:
                nets = bit_nets(module, text)
                if len(nets) == 1 and not text.strip().startswith("{") and identifier(text) not in module.buses:
                    cell.pins[pin] = flat(nets[0])
                    continue
                # Bus pins of an instance are numbered from the connection's end.
                for offset, net in enumerate(reversed(nets)):
                    cell.pins["%s[%d]" % (pin, offset)] = flat(net)
            self.cells[cell.name] = cell

    def kind(self, cell_name):
        cell_type = self.cells[cell_name].cell
        if MACRO_PATTERN.match(cell_type):
            return "macro"
        if FLOP_PATTERN.match(cell_type):
            return "flop"
        if LATCH_PATTERN.match(cell_type):
            return "latch"
        if TIE_PATTERN.match(cell_type):
            return "tie"
        return "logic"

    def output_nets(self, cell_name):
        return [net for pin, net in self.cells[cell_name].pins.items() if pin_base(pin) in OUTPUT_PINS]


def pin_base(pin):
    return pin.split("[", 1)[0]
