# Netlist, placement and pin directions of a layout

import glob
import gzip
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    """Instance or net name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FileNotFoundError("FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def lef_files():
    lefs = sorted(glob.glob(os.path.join(platform_dir(), "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    macro_list = os.path.join(ROOT, "build", "kit", "macro_lef.txt")
    if os.path.isfile(macro_list):
        with open(macro_list) as handle:
            lefs += [os.path.join(ROOT, line.strip()) if not os.path.isabs(line.strip()) else line.strip()
                     for line in handle if line.strip()]
    if not lefs:
        raise FileNotFoundError("no cell LEF found")
    return lefs


def pin_directions():
    """{master: {pin: 'INPUT' or 'OUTPUT' ...}} from the cell and macro LEFs."""
    directions = {}
    for path in lef_files():
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    """Flat gate-level netlist with net drivers and loads."""

    def __init__(self, path, directions=None):
        self.directions = directions if directions is not None else pin_directions()
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.masters[name] = master
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit and not bit.startswith(("1'b", "'b")):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    connections[pin] = plain(net)
            self.pins[name] = connections
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
        return direction == "OUTPUT"

    def net_of(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)

    def output_nets(self, inst):
        master = self.masters[inst]
        return [net for pin, net in self.pins[inst].items() if self.is_output(master, pin)]


def is_physical(master):
    return bool(PHYSICAL_ONLY.match(master))


def is_macro(master):
    return master.startswith("fake")


def def_components(path):
    """{instance: (master, x, y)} from a DEF, locations in DEF units."""
    components = {}
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                pending = [plain(words[1]), words[2], None, None]
                components[pending[0]] = (pending[1], None, None)
            if pending and "(" in words:
                at = words.index("(")
                components[pending[0]] = (pending[1], int(words[at + 1]), int(words[at + 2]))
    return components


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"no DEF units in {path}")
