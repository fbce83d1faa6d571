#!/usr/bin/env python3
"""Spare cell map of a placed or routed layout.

Reads a DEF and the cell LEFs, finds every spare by its name (spare_*),
groups the spares by the name's prefix spare_<unit>_<nn>, and reports the
groups by unit and place with their cells and area. It fails when:

- a spare input is on no net, or on a net that its own group's tie cell
  does not drive (it floats or is tied from elsewhere);
- a spare output drives a net (a tie's output aside);
- a group holds no tie-low cell, or a spare is named outside the scheme;
- a unit with more registers than --small has no group;
- a fence (a DEF region) has no group inside it;
- a register lies farther than the reach (Manhattan, between cell centres)
  from every group's centre;
- with --start (the spare stage's DEF), a spare of the start is missing,
  has moved or turned, or is not fixed.

A metal-only ECO puts spares to use. Each --eco file names the spares it
uses on its gate lines (gate SPARE PIN=NET ...; net and rewire lines are
read and left to the ECO's own checks). A spare on a gate line must have
each named pin on its net, every other input on its group's tie net and
every other output open; a spare connected otherwise but on no gate line
fails as above, and the map names it. Used spares count in their groups,
units, fences and reach like free ones.

The reach defaults to spare_reach in flow/spare_plan.tcl.
"""

import argparse
import collections
import glob
import os
import re
import sys

NAME = re.compile(r"^spare_(.+)_(\d{2})_([a-z0-9]+(?:_\d+)?)$")
REGISTER_MASTERS = ("SDF", "DFF")
NOT_LOGIC = ("TAPCELL", "FILLER", "FILL", "DECAP")


def fail_line(messages, text):
    messages.append(text)


def read_lefs(paths):
    """Size and pin directions of every macro in the LEFs."""
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            pins[name] = directions
    return sizes, pins


def section(text, name):
    found = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not found:
        raise SystemExit("spare_map: FAIL, the DEF has no %s section" % name)
    return found.group(1)


def clean(name):
    return name.replace("\\", "")


def read_ecos(paths):
    """Gate lines of the ECO files: spare -> (file:line, {pin: net})."""
    gates = collections.OrderedDict()
    for path in paths:
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "net" and len(words) == 2:
                continue
            if words[0] == "rewire" and len(words) == 4:
                continue
            if words[0] != "gate" or len(words) < 3:
                raise SystemExit("spare_map: FAIL, %s: unread ECO line: %s" % (where, line.strip()[:80]))
            spare = words[1]
            if spare in gates:
                raise SystemExit("spare_map: FAIL, %s: %s has a gate line already, at %s" % (where, spare, gates[spare][0]))
            connections = collections.OrderedDict()
            for word in words[2:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    raise SystemExit("spare_map: FAIL, %s: %s is not PIN=NET" % (where, word))
                if pin in connections:
                    raise SystemExit("spare_map: FAIL, %s: pin %s of %s is named twice" % (where, pin, spare))
                connections[pin] = net
            gates[spare] = (where, connections)
    return gates


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit("spare_map: FAIL, the DEF has no UNITS line")
    dbu = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            if statement.strip():
                raise SystemExit("spare_map: FAIL, unread component statement: %s" % statement.strip()[:80])
            continue
        name, master, rest = clean(found.group(1)), found.group(2), found.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4), place.group(1))
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    nets = {}
    pin_net = {}
    written = {}
    for statement in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            if statement.strip():
                raise SystemExit("spare_map: FAIL, unread net statement: %s" % statement.strip()[:80])
            continue
        net = clean(found.group(1))
        written[net] = found.group(1)
        connections = found.group(2).split("+", 1)[0]
        members = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[net] = members
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    regions = {}
    found = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if found:
        for region in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", found.group(1)):
            boxes = []
            numbers = [int(v) / dbu for v in re.findall(r"-?\d+", region.group(2))]
            for i in range(0, len(numbers), 4):
                boxes.append(tuple(numbers[i:i + 4]))
            regions[clean(region.group(1))] = boxes
    return components, nets, pin_net, regions, written


def centre(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def check_used(name, master, directions, gate, tie_net, nets, pin_net, shown, problems):
    """A used spare against its gate line."""
    where, connections = gate
    if master.startswith("TIELO"):
        fail_line(problems, "%s uses %s, its group's tie" % (where, name))
        return
    for pin in connections:
        if pin not in directions:
            fail_line(problems, "%s names pin %s, which %s (%s) does not have" % (where, pin, name, master))
    for pin, direction in sorted(directions.items()):
        net = pin_net.get((name, pin))
        wanted = connections.get(pin)
        if wanted is not None:
            if net != clean(wanted):
                fail_line(problems, "%s/%s is on %s, not on %s as %s says" % (name, pin, shown(net), wanted, where))
        elif direction == "INPUT":
            if net is None:
                fail_line(problems, "%s/%s floats: %s leaves it out, so it must stay on its group's tie net"
                          % (name, pin, where))
            elif net != tie_net:
                fail_line(problems, "%s/%s is on %s: %s leaves it out, so it must stay on its group's tie net"
                          % (name, pin, shown(net), where))
        elif direction == "OUTPUT":
            if net is not None and len(nets.get(net, [])) > 1:
                fail_line(problems, "%s/%s drives %s, but %s leaves it out: it must stay open"
                          % (name, pin, shown(net), where))
        else:
            fail_line(problems, "%s/%s has direction %s" % (name, pin, direction))


def plan_reach(path):
    text = open(path).read()
    found = re.search(r"^set spare_reach ([\d.]+)", text, re.M)
    if not found:
        raise SystemExit("spare_map: FAIL, %s sets no spare_reach" % path)
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF; default: the kit's standard-cell LEFs")
    parser.add_argument("--reach", type=float, help="um, Manhattan; default from flow/spare_plan.tcl")
    parser.add_argument("--small", type=int, default=8, help="units with no more registers need no group")
    parser.add_argument("--report", help="write the map here as well")
    parser.add_argument("--start", help="DEF of the spare stage: every spare must stand there still, fixed")
    parser.add_argument("--eco", action="append", default=[],
                        help="ECO file whose gate lines name the spares it uses; may be given more than once")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise SystemExit("spare_map: FAIL, no --lef and no FLOW_HOME")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
        if not lefs:
            raise SystemExit("spare_map: FAIL, no standard-cell LEF under FLOW_HOME")
    reach = args.reach if args.reach is not None else plan_reach(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare_plan.tcl"))

    sizes, pins = read_lefs(lefs)
    components, nets, pin_net, regions, written = read_def(args.def_file)
    gates = read_ecos(args.eco)
    problems = []
    lines = []

    def shown(net):
        return "no net" if net is None else written.get(net, net)

    # Spares the ECO files name
    for spare, (where, connections) in gates.items():
        if not spare.startswith("spare_"):
            fail_line(problems, "%s names %s, which is not a spare" % (where, spare))
        elif spare not in components:
            fail_line(problems, "%s names %s, which is not in the layout" % (where, spare))

    # Spares by group
    groups = collections.OrderedDict()
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        found = NAME.match(name)
        if not found:
            fail_line(problems, "%s is named outside the scheme spare_<unit>_<nn>_<kind>" % name)
            continue
        master = components[name][0]
        if master not in pins:
            fail_line(problems, "%s: master %s is in no LEF" % (name, master))
            continue
        if components[name][1] is None:
            fail_line(problems, "%s is not placed" % name)
            continue
        groups.setdefault((found.group(1), found.group(2)), []).append((name, found.group(3), master))
    if not groups:
        fail_line(problems, "the layout holds no spare cell")

    # Ties and open outputs
    group_centre = {}
    unit_groups = collections.defaultdict(list)
    area_by_unit = collections.Counter()
    cells_by_unit = collections.Counter()
    kinds = collections.Counter()
    used = collections.OrderedDict()
    for (unit, number), members in groups.items():
        prefix = "spare_%s_%s" % (unit, number)
        ties = [name for name, kind, master in members if master.startswith("TIELO")]
        if len(ties) != 1:
            fail_line(problems, "%s has %d tie-low cells, not one" % (prefix, len(ties)))
        tie_net = pin_net.get((ties[0], "L")) if ties else None
        if ties and tie_net is None:
            fail_line(problems, "%s: the tie-low cell drives no net" % prefix)
        for name, kind, master in members:
            kinds[master] += 1
            if name in gates:
                used.setdefault(prefix, (len(members), []))[1].append(kind)
                check_used(name, master, pins[master], gates[name], tie_net, nets, pin_net, shown, problems)
                continue
            connected = False
            for pin, direction in sorted(pins[master].items()):
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        fail_line(problems, "%s/%s floats: it is on no net" % (name, pin))
                    elif net != tie_net:
                        connected = True
                        fail_line(problems, "%s/%s is on %s, not on its group's tie net" % (name, pin, net))
                elif direction == "OUTPUT":
                    if master.startswith("TIELO"):
                        continue
                    if net is not None and len(nets.get(net, [])) > 1:
                        connected = True
                        fail_line(problems, "%s/%s drives %s: a spare output must stay open" % (name, pin, net))
                else:
                    fail_line(problems, "%s/%s has direction %s" % (name, pin, direction))
            if connected and gates:
                fail_line(problems, "%s is connected like a used spare, but no ECO file names it" % name)
        if tie_net is not None:
            outsiders = [inst for inst, pin in nets[tie_net] if not inst.startswith(prefix + "_")]
            if outsiders:
                fail_line(problems, "%s's tie net %s reaches %s outside the group" % (prefix, tie_net, outsiders[0]))
        points = [centre(components[name], sizes) for name, kind, master in members]
        group_centre[prefix] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(abs(p[0] - group_centre[prefix][0]) + abs(p[1] - group_centre[prefix][1]) for p in points)
        unit_groups[unit].append(prefix)
        for name, kind, master in members:
            width, height = sizes[master]
            area_by_unit[unit] += width * height
            cells_by_unit[unit] += 1
        if spread > 10.0:
            fail_line(problems, "%s is spread %.1f um from its centre: it is not one group" % (prefix, spread))

    # Registers by unit, standard-cell area
    registers = collections.defaultdict(list)
    cell_area = 0.0
    for name, component in components.items():
        master = component[0]
        if master not in sizes or component[1] is None:
            continue
        if not master.startswith(NOT_LOGIC) and master in pins and pins[master]:
            cell_area += sizes[master][0] * sizes[master][1]
        if master.startswith(REGISTER_MASTERS) and not name.startswith("spare_"):
            unit = name.split(".", 1)[0] if "." in name else ""
            registers[unit].append(centre(component, sizes))
    if not registers:
        fail_line(problems, "the layout holds no register")

    for unit, points in sorted(registers.items()):
        short = unit[2:] if unit.startswith("u_") else unit
        if len(points) > args.small and not unit_groups.get(short):
            fail_line(problems, "unit %s (%d registers) has no group" % (unit, len(points)))

    fence_groups = collections.defaultdict(list)
    for prefix, (x, y) in group_centre.items():
        for region, boxes in regions.items():
            if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                fence_groups[region].append(prefix)
    for region in sorted(regions):
        if not fence_groups.get(region):
            fail_line(problems, "fence %s has no group" % region)

    worst = (0.0, None, None)
    far = 0
    for unit, points in registers.items():
        for point in points:
            if not group_centre:
                break
            nearest = min(abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in group_centre.values())
            if nearest > reach:
                far += 1
            if nearest > worst[0]:
                worst = (nearest, unit, point)
    if far:
        fail_line(problems, "%d registers lie farther than %.1f um from every group, the worst %.1f um (%s at %.1f, %.1f)"
                  % (far, reach, worst[0], worst[1], worst[2][0], worst[2][1]))

    # Spares held where the spare stage put them
    start_line = None
    if args.start:
        start_components = read_def(args.start)[0]
        start_spares = {name: c for name, c in start_components.items() if name.startswith("spare_")}
        if not start_spares:
            fail_line(problems, "the start %s holds no spare" % args.start)
        moved = 0
        for name, (master, x, y, orient, status) in sorted(start_spares.items()):
            now = components.get(name)
            if now is None:
                fail_line(problems, "%s of the start is gone" % name)
            elif (now[0], now[1], now[2], now[3]) != (master, x, y, orient):
                moved += 1
                if moved <= 5:
                    fail_line(problems, "%s moved from %s (%.3f, %.3f) %s to %s (%.3f, %.3f) %s"
                              % (name, master, x, y, orient, now[0], now[1], now[2], now[3]))
            elif now[4] != "FIXED":
                fail_line(problems, "%s is %s, not FIXED" % (name, now[4]))
        if moved > 5:
            fail_line(problems, "%d spares moved in all" % moved)
        start_line = "spare_map: %d spares of the start %s checked in place" % (len(start_spares), args.start)

    # Report
    total_cells = sum(cells_by_unit.values())
    total_area = sum(area_by_unit.values())
    lines.append("spare_map: %s" % args.def_file)
    lines.append("spare_map: %d groups, %d cells, %.2f um2, %.2f%% of %.1f um2 of standard cells"
                 % (len(groups), total_cells, total_area, 100.0 * total_area / cell_area if cell_area else 0.0, cell_area))
    lines.append("spare_map: farthest register %.1f um from a group (reach %.1f um)" % (worst[0], reach))
    if start_line:
        lines.append(start_line)
    used_cells = sum(len(used_kinds) for size, used_kinds in used.values())
    lines.append("spare_map: %d of %d spares used (%s), %d free; groups and reach count used spares too"
                 % (used_cells, total_cells, ", ".join(args.eco) or "no --eco", total_cells - used_cells))
    for prefix, (size, used_kinds) in sorted(used.items()):
        lines.append("spare_map: group %-26s used %2d of %d: %s" % (prefix, len(used_kinds), size, " ".join(sorted(used_kinds))))
    lines.append("spare_map: unit            groups  cells  area_um2  registers")
    for unit in sorted(unit_groups):
        lines.append("spare_map: %-16s %5d %6d %9.2f %10d" % (unit, len(unit_groups[unit]), cells_by_unit[unit],
                                                             area_by_unit[unit], len(registers.get("u_" + unit, []))))
    for region in sorted(regions):
        lines.append("spare_map: fence %-22s %s" % (region, " ".join(sorted(fence_groups.get(region, []))) or "none"))
    lines.append("spare_map: cells by master: %s" % ", ".join("%s %d" % (m, n) for m, n in sorted(kinds.items())))
    lines.append("spare_map: group                        x_um     y_um")
    for prefix, (x, y) in sorted(group_centre.items(), key=lambda item: (item[1][1], item[1][0])):
        lines.append("spare_map: %-26s %8.2f %8.2f" % (prefix, x, y))
    lines.append("FIGURE spare_groups %d" % len(groups))
    lines.append("FIGURE spare_cells %d" % total_cells)
    lines.append("FIGURE spare_area_um2 %.2f" % total_area)
    lines.append("FIGURE spare_reach_worst_um %.1f" % worst[0])
    lines.append("FIGURE spare_used_cells %d" % used_cells)
    lines.append("FIGURE spare_free_cells %d" % (total_cells - used_cells))
    for problem in problems:
        lines.append("spare_map: FAIL, %s" % problem)
    lines.append("spare_map: %s" % ("FAIL, %d problems" % len(problems) if problems else "pass"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
