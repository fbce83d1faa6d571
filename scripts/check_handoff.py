#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import re
import sys
from pathlib import Path

TOP = "issue_engine"
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fabric_clk")
WITHDRAWN = b"fakeram7_256x256"
SUPPLY_LAYER = "M9"


def say(text):
    print(f"check_handoff: {text}", flush=True)


def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {TOP}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_pins(path):
    pins = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = {"direction": None, "use": "SIGNAL", "layers": set()}
            pins[words[1]] = current
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            current = None
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1].lower()
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "LAYER":
            current["layers"].add(words[1])
    return pins


def liberty_cell(path):
    """Pins of the model's cell: direction, clock flag and clock-to-output delays."""
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    pins = {}
    pin = None
    arc = None
    for line in path.read_text().splitlines():
        started = group_start.match(line)
        if started:
            kind, name = started.group(1), started.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin" and "cell" in stack:
                pin = pins.setdefault(name, {"direction": None, "clock": False, "delays": [], "period": None})
            elif kind == "timing" and pin is not None:
                arc = {"related": None, "type": None, "values": [], "constraints": []}
                pin.setdefault("arcs", []).append(arc)
            continue
        if line.strip().startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            elif kind == "timing":
                arc = None
            continue
        found = attribute.match(line)
        if found and pin is not None and stack[-1] == "pin":
            if found.group(1) == "direction":
                pin["direction"] = found.group(2).strip()
            elif found.group(1) == "clock":
                pin["clock"] = found.group(2).strip() == "true"
        elif found and arc is not None and stack[-1] == "timing":
            if found.group(1) == "related_pin":
                arc["related"] = found.group(2).strip()
            elif found.group(1) == "timing_type":
                arc["type"] = found.group(2).strip()
        elif arc is not None and stack[-1] in ("cell_rise", "cell_fall") and "index_" not in line:
            arc["values"] += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line)]
        elif arc is not None and stack[-1] in ("rise_constraint", "fall_constraint") and "index_" not in line:
            arc["constraints"] += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line)]
    for pin in pins.values():
        for arc in pin.pop("arcs", []):
            if arc["type"] == "rising_edge" and arc["related"] in CLOCKS and arc["values"]:
                pin["delays"] += arc["values"]
            if arc["type"] == "minimum_period" and arc["constraints"]:
                pin["period"] = max(arc["constraints"])
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the hand-off views")
    args = parser.parse_args()
    folder = Path(args.folder)
    failures = []

    # Check every file is there
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}.sdc", "kit.sh", "README.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
        else:
            say(f"{name}, {path.stat().st_size} bytes")
    if failures:
        for failure in failures:
            say(f"FAIL, {failure}")
        return 1

    # Read the netlist's ports
    ports = netlist_ports(folder / f"{TOP}.v")
    if not ports:
        say("FAIL, the netlist has no ports")
        return 1
    say(f"netlist has {len(ports)} ports")

    # Compare the abstract's pins with the ports
    pins = lef_pins(folder / f"{TOP}.lef")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing:
        failures.append(f"abstract lacks {len(missing)} ports, first {missing[:5]}")
    if extra:
        failures.append(f"abstract has {len(extra)} pins that are no ports, first {extra[:5]}")
    turned = sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name]["direction"] != ports[name])
    if turned:
        failures.append(f"abstract gives {len(turned)} pins another direction, first {turned[:5]}")
    unshaped = sorted(name for name, pin in signal_pins.items() if not pin["layers"])
    if unshaped:
        failures.append(f"abstract has {len(unshaped)} pins without a shape, first {unshaped[:5]}")
    uses = sorted(pin["use"] for pin in supply_pins.values())
    if uses != ["GROUND", "POWER"]:
        failures.append(f"abstract has supply pins {sorted(supply_pins)}, not one power and one ground")
    for name, pin in supply_pins.items():
        if pin["layers"] != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {SUPPLY_LAYER} alone")
    layers = sorted(set().union(*(pin["layers"] for pin in signal_pins.values())))
    say(f"abstract has {len(signal_pins)} signal pins on {' '.join(layers)} and supply pins {' '.join(sorted(supply_pins))}")

    # Check each timing model's ports, clocks and clock-to-output delays
    worst_delay = {}
    min_period = {}
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.lib"
        model = liberty_cell(path)
        missing = sorted(set(ports) - set(model))
        extra = sorted(set(model) - set(ports))
        turned = sorted(name for name in set(ports) & set(model) if model[name]["direction"] != ports[name])
        if missing:
            failures.append(f"{path.name} lacks {len(missing)} ports, first {missing[:5]}")
        if extra:
            failures.append(f"{path.name} has {len(extra)} pins that are no ports, first {extra[:5]}")
        if turned:
            failures.append(f"{path.name} gives {len(turned)} pins another direction, first {turned[:5]}")
        for clock in CLOCKS:
            if not model.get(clock, {}).get("clock"):
                failures.append(f"{path.name} has no clock pin {clock}")
            elif model[clock]["period"] is None:
                failures.append(f"{path.name} gives {clock} no minimum period")
            else:
                min_period[corner, clock] = model[clock]["period"]
        worst_delay[corner] = {name: max(pin["delays"]) for name, pin in model.items() if pin["delays"]}
        if not worst_delay[corner]:
            failures.append(f"{path.name} has no clock-to-output arc")
            continue
        slowest = max(worst_delay[corner], key=worst_delay[corner].get)
        say(f"{path.name}: {len(model)} pins, {len(worst_delay[corner])} outputs timed from a clock, "
            f"slowest {slowest} {worst_delay[corner][slowest]:.1f} ps")

    # Compare the fast corner's delays and periods with the slow corner's
    for clock in CLOCKS:
        if ("SS", clock) in min_period and ("FF", clock) in min_period:
            fast, slow = min_period["FF", clock], min_period["SS", clock]
            say(f"{clock} minimum period {fast:.1f} ps at FF, {slow:.1f} ps at SS")
            if fast >= slow:
                failures.append(f"{clock} has a minimum period at FF no shorter than at SS")
    common = sorted(set(worst_delay["SS"]) & set(worst_delay["FF"]))
    if worst_delay["SS"] and set(worst_delay["SS"]) != set(worst_delay["FF"]):
        failures.append("the SS and FF models time different outputs from a clock")
    not_faster = [name for name in common if worst_delay["FF"][name] >= worst_delay["SS"][name]]
    if not_faster:
        failures.append(f"{len(not_faster)} outputs are no faster at FF than at SS, first {not_faster[:5]}")
    if common:
        ratio = max(worst_delay["FF"][name] / worst_delay["SS"][name] for name in common)
        say(f"clock-to-output at FF is at most {ratio:.2f} of SS over {len(common)} outputs")

    # Search every view for the withdrawn SRAM, leaving out the kit set-up that removes it
    views = [name for name in names if name not in ("kit.sh", "README.txt")]
    for name in views:
        with open(folder / name, "rb") as view:
            tail = b""
            while chunk := view.read(1 << 24):
                if WITHDRAWN in tail + chunk:
                    failures.append(f"{name} names {WITHDRAWN.decode()}")
                    break
                tail = chunk[-len(WITHDRAWN):]
    say(f"searched {len(views)} views for {WITHDRAWN.decode()}")

    if failures:
        for failure in failures:
            say(f"FAIL, {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
