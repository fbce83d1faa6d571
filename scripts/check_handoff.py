#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import bisect
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TOP = "issue_engine"
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fabric_clk")
WITHDRAWN = "fakeram7_256x256"
SRAMS = {"fakeram_256x128": 8, "fakeram7_64x256": 2}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Pin edges, layers and spans of the floorplan, in um from the die's south-west corner
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
ARRAY_WEST, ARRAY_SOUTH = 69.714, 86.640
DESCRIPTOR_TOP = 51.840 + 46.8
PIN_EDGES = [
    ("dp_action_*", "east", ARRAY_SOUTH, None),
    ("dp_*", "east", None, ARRAY_SOUTH - 2.0),
    ("mx_*", "north", None, ARRAY_WEST - 2.0),
    ("pd_*", "west", DESCRIPTOR_TOP + 2.0, None),
    ("ahb_*", "west", DESCRIPTOR_TOP + 2.0, None),
    ("fabric_clk", "west", DESCRIPTOR_TOP + 2.0, None),
    ("core_clk", "south", None, None),
    ("core_rst_n", "south", None, None),
    ("scan_*", "south", None, None),
]

# Clock of each port in functional mode, and the budget's name in the limits
PORT_CLOCKS = [
    ("ahb_*", "fabric_clk"),
    ("scan_in[7]", "fabric_clk"),
    ("scan_out[7]", "fabric_clk"),
    ("*", "core_clk"),
]
BUDGET_PREFIXES = ("dp_*", "mx_*", "pd_*", "ahb_*")
ASYNCHRONOUS = ("core_rst_n", "scan_en")
OUTPUT_LOAD_FF = 4.0

# The table of the register that the port budgets count from, written by
# scripts/clock_reference.py, and how near its models' tree paths must be
REFERENCE_FIELDS = ("corner", "clock", "register", "early_ps", "late_ps", "reference_ps",
                    "model_shortest_ps", "model_longest_ps")
REFERENCE_TREE_TOLERANCE_PS = 0.05


def say(text):
    print(f"check_handoff: {text}", flush=True)


def first_match(name, table):
    for row in table:
        if fnmatch.fnmatchcase(name, row[0].replace("[", "[[]")):
            return row
    return None


# Readers

def netlist_module(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {TOP}")
    return module.group(1)


def netlist_ports(body):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def netlist_used_ports(body, ports):
    """Ports that something in the module connects to."""
    statements = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    statements = statements.split(";", 1)[1]
    bits = {}
    for port in ports:
        bits.setdefault(port.split("[")[0], []).append(port)
    used = set()
    for name, bit in re.findall(r"(?<![\w\\.$])([A-Za-z_]\w*)\s*(\[\d+\])?", statements):
        if name not in bits:
            continue
        used.update([name + bit] if bit else bits[name])
    return used


def netlist_cells(body):
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for cell in instance.findall(body):
        cells[cell] = cells.get(cell, 0) + 1
    return cells


def def_die(path):
    units = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if units is None or len(numbers) != 4:
                    raise ValueError(f"{path} gives no rectangular DIEAREA after its UNITS")
                return units, numbers
    raise ValueError(f"{path} has no DIEAREA")


def lef_macro(path):
    """Name, size, pins and obstructions of the abstract's one macro."""
    macro = {"name": None, "size": None, "units": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ;").split()
        if not words:
            continue
        key = words[0]
        if key == "DATABASE" and words[1] == "MICRONS":
            macro["units"] = int(float(words[2]))
        elif key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and (pin is not None or in_obs):
            box = tuple(float(word) for word in words[1:5])
            if pin is not None:
                pin["rects"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def liberty_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
        templates[name] = {"variables": variables, "indices": indices}
    return templates


def liberty_cell(path):
    """Pins of the model's cell, each with its direction, clock flag and arcs."""
    text = path.read_text()
    templates = liberty_templates(text)
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    pins = {}
    pin = arc = table = None
    for line in text.splitlines():
        started = group_start.match(line)
        if started:
            kind, name = started.group(1), started.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin" and "cell" in stack:
                pin = pins.setdefault(name, {"direction": None, "clock": False, "arcs": []})
            elif kind == "timing" and pin is not None:
                arc = {"related": None, "type": None, "conditional": False, "tables": {}}
                pin["arcs"].append(arc)
            elif arc is not None and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                template = templates.get(name, {"variables": {}, "indices": {}})
                table = {"variables": template["variables"], "indices": dict(template["indices"]), "values": []}
                arc["tables"][kind] = table
            continue
        if line.strip().startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = None
            continue
        if table is not None:
            index = re.match(r'\s*index_(\d)\s*\(\s*"([^"]*)"', line)
            if index:
                table["indices"][index.group(1)] = [float(value) for value in index.group(2).split(",")]
            else:
                table["values"] += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", line)]
            continue
        found = attribute.match(line)
        if not found or pin is None:
            continue
        key, value = found.group(1), found.group(2).strip()
        if arc is not None and stack[-1] == "timing":
            if key == "related_pin":
                arc["related"] = value
            elif key == "timing_type":
                arc["type"] = value
            elif key == "sdf_cond":
                arc["conditional"] = True
        elif stack[-1] == "pin":
            if key == "direction":
                pin["direction"] = value
            elif key == "clock":
                pin["clock"] = value == "true"
    return pins


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[at], points[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def table_value(table, point):
    """Value of a table at named operating conditions, linear between its indices."""
    values = table["values"]
    if "1" not in table["indices"]:
        return values[0]
    first = table["indices"]["1"]
    x = point.get(table["variables"].get("1"), 0.0)
    if "2" not in table["indices"]:
        return interpolate(first, values, x)
    second = table["indices"]["2"]
    y = point.get(table["variables"].get("2"), 0.0)
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, y) for row in rows], x)


def arc_value(arc, kinds, point):
    found = [table_value(arc["tables"][kind], point) for kind in kinds if arc["tables"].get(kind, {}).get("values")]
    return max(found) if found else None


# Checks, each returning its failures

def check_netlist(folder):
    failures = []
    body = netlist_module(folder / f"{TOP}.v")
    ports = netlist_ports(body)
    say(f"netlist: {len(ports)} ports")
    if not ports:
        failures.append("the netlist has no ports")

    # Count the SRAMs
    cells = netlist_cells(body)
    srams = {cell: count for cell, count in cells.items() if cell.startswith("fakeram")}
    say(f"netlist: SRAMs {', '.join(f'{count} {cell}' for cell, count in sorted(srams.items())) or 'none'}")
    if srams.get(WITHDRAWN):
        failures.append(f"the netlist instantiates {srams[WITHDRAWN]} {WITHDRAWN}")
    for cell, count in sorted(srams.items()):
        if cell != WITHDRAWN and cell not in SRAMS:
            failures.append(f"the netlist instantiates {count} {cell}, which is no SRAM of the design")
    for cell, count in SRAMS.items():
        if srams.get(cell, 0) != count:
            failures.append(f"the netlist has {srams.get(cell, 0)} {cell}, not {count}")
    total = sum(srams.values())
    if total != sum(SRAMS.values()):
        failures.append(f"the netlist has {total} SRAMs, not {sum(SRAMS.values())}")
    return ports, netlist_used_ports(body, ports), failures


def check_lef(folder, ports, die_def):
    failures = []
    macro = lef_macro(folder / f"{TOP}.lef")
    say(f"abstract: macro {macro['name']}, size {macro['size']}")
    if macro["name"] != TOP:
        failures.append(f"the abstract's macro is {macro['name']}, not {TOP}")

    # Compare the size with the die, in the DEF's units
    units, (x0, y0, x1, y1) = def_die(die_def)
    if macro["size"] is None:
        failures.append("the abstract has no SIZE")
        return failures
    width, height = macro["size"]
    size = (round(width * units), round(height * units))
    say(f"abstract: die of {die_def} is {(x1 - x0) / units} x {(y1 - y0) / units} um")
    if size != (x1 - x0, y1 - y0):
        failures.append(f"the abstract's SIZE {width} BY {height} is not the die, "
                        f"{(x1 - x0) / units} x {(y1 - y0) / units} um")
    if (x0, y0) != (0, 0):
        failures.append(f"the die does not start at the origin, ({x0}, {y0})")

    # Compare the pins with the ports
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing:
        failures.append(f"the abstract lacks {len(missing)} ports, first {missing[:5]}")
    if extra:
        failures.append(f"the abstract has {len(extra)} pins that are no ports, first {extra[:5]}")
    turned = sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name]["direction"] != ports[name])
    if turned:
        failures.append(f"the abstract gives {len(turned)} pins another direction, first {turned[:5]}")
    layers = sorted({layer for pin in signal_pins.values() for layer, _ in pin["rects"]})
    say(f"abstract: {len(signal_pins)} signal pins on {' '.join(layers)}, supply pins {' '.join(sorted(supply_pins))}")

    # Check each pin's edge, span and layers
    placed = {}
    for name, pin in sorted(signal_pins.items()):
        if not pin["rects"]:
            failures.append(f"pin {name} has no shape")
            continue
        edges = set()
        for layer, (left, bottom, right, top) in pin["rects"]:
            edges |= {edge for edge, touches in (("west", left <= 0), ("east", right >= width),
                                                 ("south", bottom <= 0), ("north", top >= height)) if touches}
        rule = first_match(name, PIN_EDGES)
        if rule is None:
            failures.append(f"pin {name} has no edge in the floorplan")
            continue
        _, edge, low, high = rule
        placed[edge] = placed.get(edge, 0) + 1
        if edges != {edge}:
            failures.append(f"pin {name} is on the {' and '.join(sorted(edges)) or 'no'} edge, not the {edge} edge")
            continue
        bad_layers = sorted({layer for layer, _ in pin["rects"]} - EDGE_LAYERS[edge])
        if bad_layers:
            failures.append(f"pin {name} is on {' '.join(bad_layers)}, not {' or '.join(sorted(EDGE_LAYERS[edge]))} "
                            f"as on the {edge} edge")
        # Hold the pin's track to its span, as the pin placer does
        centres = [(box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
                   for _, box in pin["rects"]]
        if any((low is not None and centre < low) or (high is not None and centre > high) for centre in centres):
            failures.append(f"pin {name} sits at {centres[0]:.3f} um, outside its span from "
                            f"{low if low is not None else 'the corner'} to {high if high is not None else 'the corner'}")
    say("abstract: pins by edge, " + ", ".join(f"{edge} {count}" for edge, count in sorted(placed.items())))

    # Check the supply pins
    uses = sorted(pin["use"] for pin in supply_pins.values())
    if uses != ["GROUND", "POWER"] or sorted(supply_pins) != ["VDD", "VSS"]:
        failures.append(f"the abstract has supply pins {sorted(supply_pins)}, not VDD as power and VSS as ground")
    for name, pin in sorted(supply_pins.items()):
        supply_layers = {layer for layer, _ in pin["rects"]}
        say(f"abstract: {name} has {len(pin['rects'])} shapes on {' '.join(sorted(supply_layers))}")
        if supply_layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(supply_layers)}, not {SUPPLY_LAYER} alone")

    # Check that the obstructions cover the block on every routing layer, but for gaps at the pins
    for layer in BLOCKED_LAYERS:
        pins_here = [box for pin in macro["pins"].values() for shape_layer, box in pin["rects"] if shape_layer == layer]
        gaps = uncovered(macro["obstructions"].get(layer, []), (0.0, 0.0, width, height))
        near_pins = [grown(box, 1.0) for box in pins_here]
        stray = [gap for gap in gaps if uncovered([box for box in near_pins if overlaps(box, gap)], gap)]
        if stray:
            area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in stray)
            failures.append(f"the obstruction on {layer} leaves {area:.3f} um2 of the block open away from its pins, "
                            f"first at {tuple(round(value, 3) for value in stray[0])}")
        covered = [box for box in pins_here if any(overlaps(box, obstruction)
                                                   for obstruction in macro["obstructions"].get(layer, []))]
        say(f"abstract: {layer} blocked over the block, {len(covered)} of its {len(pins_here)} pin shapes "
            f"under the obstruction")
        if covered:
            failures.append(f"{len(covered)} pin shapes on {layer} lie under the obstruction, so a router above "
                            f"cannot reach them, first at {tuple(round(value, 3) for value in covered[0])}")
    blocked = sorted(macro["obstructions"])
    say(f"abstract: obstructions on {' '.join(blocked)}")
    return failures


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def uncovered(boxes, area):
    """Rectangles of area that no box covers, one row band at a time."""
    ys = sorted({area[1], area[3]} | {value for box in boxes for value in (box[1], box[3])
                                      if area[1] < value < area[3]})
    gaps = []
    for bottom, top in zip(ys, ys[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
        x = area[0]
        for left, right in spans:
            if left > x:
                gaps.append((x, bottom, min(left, area[2]), top))
            x = max(x, right)
            if x >= area[2]:
                break
        if x < area[2]:
            gaps.append((x, bottom, area[2], top))
    return gaps


def load_limits(path):
    limits = tomllib.loads(path.read_text())
    periods = {}
    for clock in limits["timing"]["clock"]:
        if "func" in clock["modes"] and clock["name"] in CLOCKS:
            periods[clock["name"]] = (clock["period_ns"] * 1000, clock["uncertainty_ns"][1] * 1000)
    budgets = {}
    for port in limits["timing"]["port"]:
        if "func" in port.get("modes", []) and port["name"] in BUDGET_PREFIXES:
            budgets[port["name"]] = (port["input_ns"][1] * 1000, port["output_ns"][1] * 1000)
    missing = [name for name in CLOCKS if name not in periods] + [name for name in BUDGET_PREFIXES if name not in budgets]
    if missing:
        raise ValueError(f"{path} gives no functional figure for {missing}")
    return periods, budgets


def load_clock_reference(path):
    """The rows of the clock reference table by (corner, clock)."""
    rows = {}
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if tuple(row) != REFERENCE_FIELDS:
            raise ValueError(f"{path} has the columns {list(row)}, not {list(REFERENCE_FIELDS)}")
        key = (row["corner"], row["clock"])
        if key in rows:
            raise ValueError(f"{path} gives {key} twice")
        rows[key] = {name: row[name] if name in ("corner", "clock", "register") else float(row[name])
                     for name in REFERENCE_FIELDS}
    missing = [(corner, clock) for corner in CORNERS for clock in CLOCKS if (corner, clock) not in rows]
    if missing:
        raise ValueError(f"{path} gives no row for {missing}")
    return rows


def check_liberty(folder, ports, used, limits, reference_table):
    failures = []
    periods, budgets = load_limits(limits)
    references = load_clock_reference(reference_table)
    for clock, (period, uncertainty) in periods.items():
        say(f"timing models: {clock} period {period:.0f} ps less {uncertainty:.0f} ps setup uncertainty")
    worst_delay = {}
    min_period = {}
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.lib"
        model = liberty_cell(path)
        name = path.name

        # Compare the pins with the ports
        missing = sorted(set(ports) - set(model))
        extra = sorted(set(model) - set(ports))
        turned = sorted(port for port in set(ports) & set(model) if model[port]["direction"] != ports[port])
        if missing:
            failures.append(f"{name} lacks {len(missing)} ports, first {missing[:5]}")
        if extra:
            failures.append(f"{name} has {len(extra)} pins that are no ports, first {extra[:5]}")
        if turned:
            failures.append(f"{name} gives {len(turned)} pins another direction, first {turned[:5]}")

        # Check the clock pins and read their tree delays
        latency = {}
        for clock in CLOCKS:
            pin = model.get(clock, {"clock": False, "arcs": []})
            if not pin["clock"]:
                failures.append(f"{name} has no clock pin {clock}")
            periods_found = [arc_value(arc, ("rise_constraint", "fall_constraint"), {})
                             for arc in pin["arcs"] if arc["type"] == "minimum_period"]
            if not periods_found or periods_found[0] is None:
                failures.append(f"{name} gives {clock} no minimum period")
            else:
                min_period[corner, clock] = max(periods_found)
            tree = {arc["type"]: arc_value(arc, ("cell_rise",), {}) for arc in pin["arcs"]
                    if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
            if len(tree) != 2 or None in tree.values():
                failures.append(f"{name} gives {clock} no clock tree delays")
                continue
            # The budgets count from the reference register's clock arrival, which the
            # table gives for the layout whose models have these tree paths
            reference = references[corner, clock]
            say(f"{name}: {clock} tree {tree['min_clock_tree_path']:.1f} to "
                f"{tree['max_clock_tree_path']:.1f} ps at the port; the budgets count from "
                f"{reference['register']} at {reference['reference_ps']:.1f} ps")
            moved = [(kind, tree[f"{kind}_clock_tree_path"], reference[f"model_{word}_ps"])
                     for kind, word in (("min", "shortest"), ("max", "longest"))
                     if abs(tree[f"{kind}_clock_tree_path"] - reference[f"model_{word}_ps"]) > REFERENCE_TREE_TOLERANCE_PS]
            if moved:
                failures.append(f"{name}: the clock reference table {reference_table} belongs to another layout: "
                                + ", ".join(f"its {clock} {kind} tree path is {in_table:.3f} ps, "
                                            f"the model's {in_model:.3f} ps" for kind, in_model, in_table in moved)
                                + "; write it again with make clock-reference")
                continue
            latency[clock] = reference["reference_ps"]

        # Check that every arc of a port is timed from that port's clock
        unclocked = []
        for port in sorted(set(ports) & set(model)):
            if port in CLOCKS:
                continue
            clock = first_match(port, PORT_CLOCKS)[1]
            direction = ports[port]
            wanted = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}.get(direction, set())
            arcs = model[port]["arcs"]
            for arc in arcs:
                if arc["related"] is None:
                    failures.append(f"{name}: a {arc['type']} arc of {port} has no related pin")
                elif arc["related"] != clock:
                    failures.append(f"{name}: a {arc['type']} arc of {port} is related to {arc['related']}, not {clock}")
                elif arc["type"] not in wanted:
                    failures.append(f"{name}: {port} has a {arc['type']} arc, not {' or '.join(sorted(wanted))}")
            kinds = {arc["type"] for arc in arcs if arc["related"] == clock}
            if port in ASYNCHRONOUS or kinds & wanted:
                continue
            if port not in used:
                unclocked.append(port)
            else:
                failures.append(f"{name}: {direction} {port} has no {' or '.join(sorted(wanted))} arc from {clock}")
        if unclocked:
            say(f"{name}: no arc at {' '.join(unclocked)}, which the netlist leaves unconnected")

        # Take each port's setup or clock-to-output delay at an ideal clock edge and the output load
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": OUTPUT_LOAD_FF}
        worst_delay[corner] = {}
        margins = {}
        for port in sorted(set(ports) & set(model)):
            rule = first_match(port, [(prefix,) for prefix in BUDGET_PREFIXES])
            clock = first_match(port, PORT_CLOCKS)[1]
            arcs = [arc for arc in model[port]["arcs"] if arc["related"] == clock]
            if ports[port] == "output":
                found = [arc_value(arc, ("cell_rise", "cell_fall"), point) for arc in arcs if arc["type"] == "rising_edge"]
            else:
                found = [arc_value(arc, ("rise_constraint", "fall_constraint"), point)
                         for arc in arcs if arc["type"] == "setup_rising"]
            found = [value for value in found if value is not None]
            if not found:
                continue
            delay = max(found)
            if ports[port] == "output":
                worst_delay[corner][port] = delay
            if rule is None or clock not in latency:
                continue
            period, uncertainty = periods[clock]
            budget = budgets[rule[0]][0 if ports[port] == "input" else 1]
            at_port = period - uncertainty - budget - delay
            shift = -latency[clock] if ports[port] == "input" else latency[clock]
            key = (rule[0], ports[port])
            if key not in margins or at_port + shift < margins[key][1]:
                margins[key] = (at_port, at_port + shift, port, delay, budget)
        for (prefix, direction), (at_port, at_tree, port, delay, budget) in sorted(margins.items()):
            what = "setup" if direction == "input" else "clock to output"
            say(f"{name}: {prefix} {direction}s, worst margin {at_port:.1f} ps from the clock port, "
                f"{at_tree:.1f} ps from the reference register, at {port} ({what} {delay:.1f} ps, "
                f"budget {budget:.0f} ps)")
            # Judge the budget from the clock arrival at the register nearest the mean,
            # which the budgets count from, as the integration notes count it
            if corner == "SS" and at_tree < 0:
                failures.append(f"{name}: {port} misses its {budget:.0f} ps budget by {-at_tree:.1f} ps")
        for prefix in BUDGET_PREFIXES:
            if not any(key[0] == prefix for key in margins):
                failures.append(f"{name}: no {prefix} port has an arc to hold against its budget")
        if worst_delay[corner]:
            slowest = max(worst_delay[corner], key=worst_delay[corner].get)
            say(f"{name}: {len(model)} pins, {len(worst_delay[corner])} outputs timed from a clock, "
                f"slowest {slowest} {worst_delay[corner][slowest]:.1f} ps at {OUTPUT_LOAD_FF:g} fF")
        else:
            failures.append(f"{name} has no clock-to-output arc")

    # Compare the fast corner's delays and periods with the slow corner's
    for clock in CLOCKS:
        if ("SS", clock) in min_period and ("FF", clock) in min_period:
            fast, slow = min_period["FF", clock], min_period["SS", clock]
            say(f"timing models: {clock} minimum period {fast:.1f} ps at FF, {slow:.1f} ps at SS")
            if fast >= slow:
                failures.append(f"{clock} has a minimum period at FF no shorter than at SS")
    common = sorted(set(worst_delay["SS"]) & set(worst_delay["FF"]))
    if set(worst_delay["SS"]) != set(worst_delay["FF"]):
        failures.append("the SS and FF models time different outputs from a clock")
    not_faster = [port for port in common if worst_delay["FF"][port] >= worst_delay["SS"][port]]
    if not_faster:
        failures.append(f"{len(not_faster)} outputs are no faster at FF than at SS, first {not_faster[:5]}")
    if common:
        ratio = max(worst_delay["FF"][port] / worst_delay["SS"][port] for port in common)
        say(f"timing models: clock-to-output at FF is at most {ratio:.2f} of SS over {len(common)} outputs")
    return failures


def check_withdrawn(folder, names):
    failures = []
    pattern = WITHDRAWN.encode()
    for name in names:
        with open(folder / name, "rb") as view:
            tail = b""
            while chunk := view.read(1 << 24):
                if pattern in tail + chunk:
                    failures.append(f"{name} names {WITHDRAWN}")
                    break
                tail = chunk[-len(pattern):]
    say(f"searched {len(names)} views for {WITHDRAWN}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the hand-off views")
    parser.add_argument("--def", dest="die_def", required=True, help="final DEF of the layout, for the die")
    parser.add_argument("--limits", default="signoff/issue_engine.limits.toml", help="limits with the port budgets")
    parser.add_argument("--clock-reference", default="runs/release_2_0_clock_reference.csv",
                        help="table of the register that the port budgets count from (scripts/clock_reference.py)")
    args = parser.parse_args()
    folder = Path(args.folder)
    failures = []

    # Check every file is there
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}.sdc", "kit.sh", "README.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    for name in names + [args.die_def, args.limits, args.clock_reference]:
        path = folder / name if name in names else Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{path} is missing or empty")
        elif name in names:
            say(f"{name}, {path.stat().st_size} bytes")
    if failures:
        for failure in failures:
            say(f"FAIL, {failure}")
        return 1

    # Check each view in turn
    try:
        ports, used, found = check_netlist(folder)
        failures += found
        failures += check_lef(folder, ports, Path(args.die_def))
        failures += check_liberty(folder, ports, used, Path(args.limits), Path(args.clock_reference))
    except (ValueError, KeyError, IndexError, csv.Error) as error:
        failures.append(f"a view could not be read: {error!r}")
    failures += check_withdrawn(folder, [name for name in names if name not in ("kit.sh", "README.txt")])

    if failures:
        for failure in failures:
            say(f"FAIL, {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
