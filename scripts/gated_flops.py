#!/usr/bin/env python3
# Clock-gated flop share

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE_HIGH = re.compile(r"^TIEHI")
TIE_LOW = re.compile(r"^TIELO")
MACRO = re.compile(r"^fake")
LATCH = re.compile(r"^D[HL]L")

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "logic")


class NetlistError(Exception):
    pass


def base_cell(cell):
    """Map a cell of any Vt to the RVT name that the kit's models use."""
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", cell)


def kit_model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    if len(files) < 2:
        raise NetlistError(f"no cell models in {folder}")
    return files


def project_model_files():
    return sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))


def read_cell_ports(files):
    """Port directions and widths of every module in the model files."""
    cells = {}
    module = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")
    for path in files:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in module.finditer(text):
            ports = {}
            for item in declaration.finditer(match.group(2)):
                direction, width, msb, lsb, names = item.groups()
                for port in names.split(","):
                    port = port.strip()
                    if re.fullmatch(r"\w+", port):
                        ports[port] = (direction, (int(msb), int(lsb)) if width else None)
            cells[match.group(1)] = ports
    return cells


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group(kind)
            if kind == "based":
                value = value.replace(" ", "")
            self.items.append((kind, value, match.start(), match.end()))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        if index < len(self.items):
            return self.items[index]
        return ("end", None, -1, -1)

    def next(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        item = self.next()
        if item[1] != value:
            raise NetlistError(f"expected '{value}' at offset {item[2]}, found '{item[1]}'")
        return item

    def word(self):
        item = self.next()
        if item[0] not in ("name", "escaped"):
            raise NetlistError(f"expected a name at offset {item[2]}, found '{item[1]}'")
        return item[1]

    def skip_to(self, value):
        depth = 0
        while True:
            item = self.next()
            if item[0] == "end":
                raise NetlistError(f"no '{value}' before the end of the file")
            if item[1] in "([{" and item[0] == "punct":
                depth += 1
            elif item[1] in ")]}" and item[0] == "punct":
                depth -= 1
            elif item[1] == value and depth <= 0:
                return


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    size, radix, digits = match.groups()
    digits = digits.replace("_", "").lower()
    radix = radix.lower()
    if radix == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[radix]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    width = int(size) if size else max(len(bits), 1)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [("$const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.constants = []
        self.header_offset = None
        self.end_offset = None

    def declare(self, name, bit_range):
        if bit_range is not None or name not in self.ranges:
            self.ranges[name] = bit_range

    def bits(self, name, select=None):
        bit_range = self.ranges.get(name)
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if bit_range is None:
            return [(name, None)]
        high, low = bit_range
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.named = {}
        self.ordered = []
        self.spans = {}


def parse_range(tokens):
    tokens.expect("[")
    high = int(tokens.next()[1])
    low = high
    if tokens.peek()[1] == ":":
        tokens.next()
        low = int(tokens.next()[1])
    tokens.expect("]")
    return (high, low)


def parse_expression(tokens, module):
    item = tokens.peek()
    if item[1] == "{":
        tokens.next()
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = int(tokens.next()[1])
            inner = parse_expression(tokens, module)
            tokens.expect("}")
            return inner * count
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            separator = tokens.next()[1]
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"bad concatenation in module {module.name}")
    if item[0] == "based":
        tokens.next()
        return constant_bits(item[1])
    if item[0] == "number":
        tokens.next()
        return [("$const", bit) for bit in bin(int(item[1]))[2:].zfill(32)]
    if item[0] in ("name", "escaped"):
        tokens.next()
        name = item[1]
        if tokens.peek()[1] == "[":
            return module.bits(name, parse_range(tokens))
        return module.bits(name)
    raise NetlistError(f"unexpected '{item[1]}' in an expression of module {module.name}")


def parse_declaration(tokens, module, direction):
    while tokens.peek()[1] in NET_KINDS or tokens.peek()[1] == "signed":
        tokens.next()
    bit_range = parse_range(tokens) if tokens.peek()[1] == "[" else None
    while True:
        name = tokens.word()
        module.declare(name, bit_range)
        if direction:
            module.directions[name] = direction
        if tokens.peek()[1] == "=":
            tokens.next()
            right = parse_expression(tokens, module)
            module.assigns.append((module.bits(name), right))
        if tokens.peek()[1] == ",":
            tokens.next()
            following = tokens.peek()[1]
            if following in DIRECTIONS or following in NET_KINDS:
                return
            continue
        return


def parse_instance(tokens, module, cell):
    if tokens.peek()[1] == "#":
        tokens.next()
        tokens.expect("(")
        tokens.skip_to(")")
    while True:
        instance = Instance(cell, tokens.word())
        if tokens.peek()[1] == "[":
            parse_range(tokens)
        tokens.expect("(")
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] == ".":
                tokens.next()
                pin = tokens.word()
                tokens.expect("(")
                start = tokens.peek()[2]
                bits = [] if tokens.peek()[1] == ")" else parse_expression(tokens, module)
                end = tokens.items[tokens.position - 1][3] if bits else start
                tokens.expect(")")
                instance.named[pin] = bits
                instance.spans[pin] = (start, end)
            else:
                instance.ordered.append(parse_expression(tokens, module))
            if tokens.peek()[1] == ",":
                tokens.next()
        tokens.expect(")")
        module.instances.append(instance)
        if tokens.next()[1] == ";":
            return


def parse_netlist(text):
    tokens = Tokens(text)
    modules = {}
    while tokens.peek()[0] != "end":
        item = tokens.next()
        if item[1] != "module":
            continue
        module = Module(tokens.word())
        if tokens.peek()[1] == "#":
            tokens.next()
            tokens.expect("(")
            tokens.skip_to(")")
        if tokens.peek()[1] == "(":
            tokens.next()
            while tokens.peek()[1] != ")":
                word = tokens.peek()[1]
                if word in DIRECTIONS:
                    tokens.next()
                    before = len(module.directions)
                    parse_declaration(tokens, module, word)
                    module.ports += list(module.directions)[before:]
                    continue
                if word == ",":
                    tokens.next()
                    continue
                module.ports.append(tokens.word())
            tokens.expect(")")
        module.header_offset = tokens.expect(";")[3]
        while True:
            item = tokens.peek()
            word = item[1]
            if item[0] == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if word == "endmodule":
                module.end_offset = item[2]
                tokens.next()
                break
            if word in DIRECTIONS:
                tokens.next()
                parse_declaration(tokens, module, word)
                tokens.expect(";")
            elif word in NET_KINDS:
                tokens.next()
                if word in ("supply0", "supply1"):
                    start = tokens.position
                    parse_declaration(tokens, module, None)
                    names = [entry[1] for entry in tokens.items[start:tokens.position] if entry[0] in ("name", "escaped")]
                    for name in names:
                        module.constants.append((module.bits(name), "0" if word == "supply0" else "1"))
                else:
                    parse_declaration(tokens, module, None)
                tokens.expect(";")
            elif word == "assign":
                tokens.next()
                while True:
                    left = parse_expression(tokens, module)
                    tokens.expect("=")
                    right = parse_expression(tokens, module)
                    module.assigns.append((left, right))
                    if tokens.next()[1] == ";":
                        break
            elif word in ("defparam", "parameter", "localparam", "genvar", "timeunit", "timeprecision"):
                tokens.next()
                tokens.skip_to(";")
            elif item[0] in ("name", "escaped"):
                tokens.next()
                parse_instance(tokens, module, word)
            else:
                raise NetlistError(f"unexpected '{word}' at offset {item[2]} in module {module.name}")
        modules[module.name] = module
    return modules


class Netlist:
    """A flattened gate-level netlist with the kit's and the project's cell ports."""

    def __init__(self, path, top=None):
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        self.modules = parse_netlist(self.text)
        if not self.modules:
            raise NetlistError(f"no module in {path}")
        self.cells = read_cell_ports(kit_model_files())
        self.cells.update(read_cell_ports(project_model_files()))
        self.top = top or self.guess_top()
        if self.top not in self.modules:
            raise NetlistError(f"top module {self.top} is not in {path}")
        self.parent = {}
        self.leaves = []
        self.unknown = set()
        self.flatten()
        self.index_nets()

    def guess_top(self):
        used = {instance.cell for module in self.modules.values() for instance in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"can't tell the top module among {sorted(tops)}, give --top")
        return tops[0]

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep constants as the representative of their group
        if second[0] == "$const":
            first, second = second, first
        self.parent[second] = first

    def flatten(self):
        top = self.modules[self.top]
        self.port_bits = {}
        for port in top.ports:
            self.port_bits[port] = [("", bit) for bit in top.bits(port)]
        self.expand(top, "", {})

    def expand(self, module, prefix, outer):
        def net(bit):
            if bit[0] == "$const":
                return bit
            return outer.get(bit, (prefix, bit))

        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.join(net(left_bit), net(right_bit))
        for bits, value in module.constants:
            for bit in bits:
                self.join(("$const", value), net(bit))

        for instance in module.instances:
            path = prefix + instance.name
            child = self.modules.get(instance.cell)
            if child is not None:
                mapping = {}
                connections = dict(instance.named)
                for port, bits in zip(child.ports, instance.ordered):
                    connections[port] = bits
                for port, bits in connections.items():
                    port_bits = child.bits(port)
                    for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                        mapping[port_bit] = net(bit)
                self.expand(child, path + "/", mapping)
                continue
            ports = self.cells.get(base_cell(instance.cell))
            if ports is None:
                self.unknown.add(instance.cell)
                ports = {}
            pins = {}
            connections = dict(instance.named)
            for port, bits in zip(list(ports), instance.ordered):
                connections[port] = bits
            for pin, bits in connections.items():
                width = ports.get(pin, ("input", None))[1]
                if width is None:
                    names = [(pin, None)]
                else:
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [(pin, index) for index in range(high, low + step, step)]
                for name, bit in zip(reversed(names), reversed(bits)):
                    pins[name] = net(bit)
            self.leaves.append((path, instance.cell, pins, ports))

    def index_nets(self):
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for port, bits in self.port_bits.items():
            direction = self.modules[self.top].directions.get(port)
            for index, bit in enumerate(bits):
                key = self.find(bit)
                label = port if bit[1][1] is None else f"{port}[{bit[1][1]}]"
                if direction == "input":
                    self.drivers.setdefault(key, ("port", label))
                else:
                    self.loads.setdefault(key, []).append(("port", label))
        for leaf, (path, cell, pins, ports) in enumerate(self.leaves):
            for (pin, bit), net in pins.items():
                key = self.find(net)
                self.pin_net[(leaf, pin, bit)] = key
                if ports.get(pin, ("input",))[0] == "output":
                    self.drivers[key] = ("cell", leaf, pin, bit)
                else:
                    self.loads.setdefault(key, []).append(("cell", leaf, pin, bit))

    def net(self, leaf, pin, bit=None):
        return self.pin_net.get((leaf, pin, bit))

    def cell_of(self, leaf):
        return base_cell(self.leaves[leaf][1])

    def is_constant(self, key, value):
        if key is None:
            return False
        if key == ("$const", value):
            return True
        driver = self.drivers.get(key)
        if driver and driver[0] == "cell":
            cell = self.cell_of(driver[1])
            return bool((TIE_HIGH if value == "1" else TIE_LOW).match(cell))
        return False


def delayed_copy(netlist, delay_ns):
    """Netlist text for simulation, in which every register and macro output lags its clock.

    The kit's models have no delays, so without the lag a flop late in the clock tree
    would capture the new value of a flop early in it.
    """
    edits = []
    count = 0
    for module in netlist.modules.values():
        wires = []
        lines = []
        for instance in module.instances:
            cell = base_cell(instance.cell)
            if instance.cell in netlist.modules:
                continue
            if not (FLOP.match(cell) or MACRO.match(cell) or LATCH.match(cell)):
                continue
            for pin, (direction, width) in netlist.cells.get(cell, {}).items():
                start, end = instance.spans.get(pin, (0, 0))
                if direction != "output" or start == end:
                    continue
                name = f"sim_delay_{count}"
                count += 1
                size = f"[{abs(width[0] - width[1])}:0] " if width else ""
                edits.append((start, end, name))
                wires.append(f"  wire {size}{name};\n")
                lines.append(f"  assign #{delay_ns} {netlist.text[start:end]} = {name};\n")
        if lines:
            edits.append((module.header_offset, module.header_offset, "\n" + "".join(wires)))
            edits.append((module.end_offset, module.end_offset, "".join(lines)))
    pieces = ["`timescale 1ns/1ps\n"]
    position = 0
    for start, end, replacement in sorted(edits):
        pieces += [netlist.text[position:start], replacement]
        position = end
    pieces.append(netlist.text[position:])

    # Simulate every Vt with the RVT model, which is the only one the kit has
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL|SRAM)(?=\s)", r"\1R", "".join(pieces))
    return text, count


def trace_clock(netlist, leaf):
    """Walk back from a flop's clock pin to the port that drives it."""
    key = netlist.net(leaf, "CLK")
    gates = []
    seen = set()
    while key is not None and key not in seen:
        seen.add(key)
        driver = netlist.drivers.get(key)
        if driver is None:
            return None, gates, "undriven"
        if driver[0] == "port":
            return driver[1], gates, None
        source = driver[1]
        cell = netlist.cell_of(source)
        if CLOCK_GATE.match(cell):
            gates.append(source)
            key = netlist.net(source, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            key = netlist.net(source, "A")
        else:
            return None, gates, f"driven by {netlist.leaves[source][1]}"
    return None, gates, "loop" if key is not None else "unconnected"


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--list", action="store_true", help="print every flop outside a clock gate")
    arguments = parser.parse_args()

    print(f"gated_flops: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"gated_flops: {error}")
        print("FAIL")
        return 1
    print(f"gated_flops: {len(netlist.leaves)} cells in {netlist.top}", flush=True)
    if netlist.unknown:
        print(f"gated_flops: no model for cells {sorted(netlist.unknown)[:10]}")
        print("FAIL")
        return 1

    # Classify every flop by its clock path
    roots = {}
    faults = []
    open_gates = 0
    flops = 0
    gated = 0
    spares = 0
    for leaf, (path, cell, pins, ports) in enumerate(netlist.leaves):
        if not FLOP.match(base_cell(cell)):
            continue
        # Spare flops have their clock tied low by the spare cell plan and are counted apart
        if path.startswith("spare_"):
            spares += 1
            continue
        flops += 1
        root, gates, fault = trace_clock(netlist, leaf)
        # A gate whose enable is tied high gates nothing, so only gates that can close count.
        closing = [gate for gate in gates if not netlist.is_constant(netlist.net(gate, "ENA"), "1")]
        if gates and not closing:
            open_gates += 1
        if fault:
            faults.append((path, fault))
            root = "(none)"
        count = roots.setdefault(root, [0, 0])
        count[0] += 1
        if closing and not fault:
            count[1] += 1
            gated += 1
        elif arguments.list:
            print(f"  ungated {path} ({cell}) from {root}")

    if flops == 0:
        print("gated_flops: the netlist has no flops")
        print("FAIL")
        return 1

    print(f"{'clock root':<20} {'flops':>8} {'gated':>8} {'share':>8}")
    for root, (total, behind) in sorted(roots.items()):
        print(f"{root:<20} {total:>8} {behind:>8} {100.0 * behind / total:>7.1f}%")
    for path, fault in faults[:20]:
        print(f"gated_flops: clock of {path} is {fault}")
    if open_gates:
        print(f"gated_flops: {open_gates} flops sit only behind gates whose enable is tied high")

    share = 100.0 * gated / flops
    print(f"FIGURE gated_flops_pct {share:.1f}")
    print(f"FIGURE flops {flops}")
    print(f"FIGURE spare_flops {spares}")
    if faults:
        print(f"gated_flops: {len(faults)} flops have a clock that reaches no port")
    if share >= arguments.min_pct and not faults:
        print("PASS")
        return 0
    print(f"gated_flops: below {arguments.min_pct:g}%" if share < arguments.min_pct else "gated_flops: broken clock paths")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
