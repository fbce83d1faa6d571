#!/usr/bin/env python3
"""Floorplan picture of a placed layout."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# Unit colours, by the instance name prefix of the registers
UNITS = {
    "u_ctx_manager": (230, 159, 0),
    "u_slot_table": (0, 114, 178),
    "u_desc_store": (86, 180, 233),
    "u_scoreboard": (0, 158, 115),
    "u_action_queue": (213, 94, 0),
    "u_action_store": (204, 121, 167),
    "u_prog_loader": (240, 228, 66),
    "u_ahb_slave": (120, 80, 40),
}
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (90, 90, 90)
FENCE = (0, 0, 0)

# Pin colours, by neighbour
PIN_GROUPS = [
    ("dp_", (200, 0, 0)),
    ("mx_", (0, 0, 200)),
    ("pd_", (0, 140, 0)),
    ("ahb_", (160, 90, 0)),
]
PIN_OTHER = (0, 0, 0)

# Physical cells that the picture leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def say(text):
    print(f"floorplan_picture: {text}", flush=True)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise ValueError(f"the DEF has no {name} section")
    return found.group(1)


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[clean(name)] = (master, float(x) / units, float(y) / units, orient)
    pins = []
    for record in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if name and place and "USE POWER" not in record and "USE GROUND" not in record:
            pins.append((clean(name.group(1)), float(place.group(1)) / units, float(place.group(2)) / units))
    regions = {}
    if re.search(r"^REGIONS \d+ ;", text, re.M):
        for found in re.finditer(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "REGIONS")):
            regions[found.group(1)] = [float(v) / units for v in found.groups()[1:]]
    nets = []
    for record in section(text, "NETS").split(";"):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
        members = [clean(component) for component, pin in members if component != "PIN"]
        if 1 < len(members) <= 64:
            nets.append(members)
    return die, components, pins, regions, nets


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def assign_units(components, nets, rounds):
    """Give each register its unit by name and each other cell the unit most of its neighbours have."""
    unit = {name: unit_of(name) for name in components}
    neighbours = defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].extend(members)
    for _ in range(rounds):
        changes = {}
        for name, known in unit.items():
            if known is not None:
                continue
            votes = Counter(unit[other] for other in neighbours.get(name, ()) if other in unit and unit[other] is not None)
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        unit.update(changes)
    return unit


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def net_wires(path, wanted):
    """Wire segments, in um, of the named nets, and the spare groups on them."""
    text = open(path).read()
    body = section(text, "NETS")
    segments = []
    reached = set()
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or clean(words[1]) not in wanted:
            continue
        for group in re.findall(r"\(\s*(spare_.+?_\d{2})_\S+\s+\S+\s*\)", entry):
            reached.add(group)
        for statement in re.split(r"\bNEW\b|\+\s*ROUTED", entry)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            if "RECT" in statement or len(points) < 2:
                continue
            last = None
            for px, py in points:
                x = last[0] if px == "*" else int(px) / 1000.0
                y = last[1] if py == "*" else int(py) / 1000.0
                if last is not None:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
    return segments, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--height", type=int, default=780, help="picture height in pixels")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of unit propagation through nets")
    parser.add_argument("--nets", help="file of nets, one a line, whose wires are drawn in red")
    args = parser.parse_args()

    # Read the cell sizes and the layout
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        say("FAIL: FLOW_HOME is not set")
        return 1
    lefs = glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "fakeram*.lef"))
    lefs += glob.glob(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "kit", "lef", "*.lef"))
    sizes = lef_sizes(lefs)
    say(f"{len(sizes)} cell sizes from {len(lefs)} LEF files")
    die, components, pins, regions, nets = read_def(args.def_file)
    say(f"{len(components)} components, {len(pins)} signal pins, {len(regions)} fences, {len(nets)} nets read from {args.def_file}")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        say(f"FAIL: no size for {len(missing)} masters, such as {missing[:3]}")
        return 1

    # Colour the cells by unit
    unit = assign_units(components, nets, args.rounds)
    counts = Counter(unit[name] for name, (master, *_) in components.items()
                     if not PHYSICAL.match(master) and not master.startswith("fakeram"))
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        say(f"{name or 'no unit'}: {count} cells")

    # Rasterize the cells' area into pixels
    x0, y0, x1, y1 = die
    scale = args.height / (y1 - y0)
    width = int(round((x1 - x0) * scale))
    height = args.height
    area = defaultdict(Counter)
    macros = []
    for name, (master, x, y, orient) in components.items():
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fakeram"):
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        if PHYSICAL.match(master):
            continue
        column = min(width - 1, int((x + cell_width / 2 - x0) * scale))
        row = min(height - 1, int((y1 - y - cell_height / 2) * scale))
        area[(column, row)][unit[name]] += cell_width * cell_height
    pixel_area = 1.0 / (scale * scale)

    pixels = bytearray(BACKGROUND * (width * height))

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def box(bx0, by0, bx1, by1, colour, fill):
        c0, c1 = int((bx0 - x0) * scale), int((bx1 - x0) * scale)
        r0, r1 = int((y1 - by1) * scale), int((y1 - by0) * scale)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                if fill or row in (r0, r1) or column in (c0, c1):
                    put(column, row, colour)

    # Draw the core, the cells, the macros and the fences
    core_margin = 2.16
    box(x0 + core_margin, y0 + core_margin, x1 - core_margin, y1 - core_margin, CORE, True)
    for (column, row), by_unit in area.items():
        owner, share = by_unit.most_common(1)[0]
        colour = UNITS.get(owner, OTHER)
        density = min(1.0, sum(by_unit.values()) / pixel_area * 2.5)
        put(column, row, tuple(int(CORE[i] + (colour[i] - CORE[i]) * density) for i in range(3)))
    for macro in macros:
        box(*macro, MACRO, True)
    for region in regions.values():
        box(*region, FENCE, False)
    box(x0, y0, x1, y1, FENCE, False)

    # Mark each spare group (cells named spare_<unit>_<nn>_*) with a white square ringed in black
    groups = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        found = re.match(r"(spare_.+_\d{2})_", name)
        if found:
            cell_width, cell_height = sizes[master]
            groups[found.group(1)].append((x + cell_width / 2, y + cell_height / 2))
    for points in groups.values():
        gx = sum(p[0] for p in points) / len(points)
        gy = sum(p[1] for p in points) / len(points)
        column, row = int((gx - x0) * scale), int((y1 - gy) * scale)
        for dr in range(-3, 4):
            for dc in range(-3, 4):
                put(column + dc, row + dr, (0, 0, 0) if max(abs(dr), abs(dc)) == 3 else (255, 255, 255))
    if groups:
        say(f"{len(groups)} spare groups marked")

    # Draw the wires of the named nets, and ring in red the groups whose spares they reach
    if args.nets:
        with open(args.nets) as handle:
            wanted = {clean(line.strip()) for line in handle if line.strip()}
        segments, reached = net_wires(args.def_file, wanted)
        for ax, ay, bx, by in segments:
            steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
            for k in range(steps + 1):
                column = int((ax + (bx - ax) * k / steps - x0) * scale)
                row = int((y1 - (ay + (by - ay) * k / steps)) * scale)
                for dr in (0, 1):
                    for dc in (0, 1):
                        put(column + dc, row + dr, (220, 0, 0))
        for group in reached:
            points = groups.get(group, [])
            if not points:
                continue
            gx = sum(p[0] for p in points) / len(points)
            gy = sum(p[1] for p in points) / len(points)
            column, row = int((gx - x0) * scale), int((y1 - gy) * scale)
            for dr in range(-5, 6):
                for dc in range(-5, 6):
                    if max(abs(dr), abs(dc)) >= 4:
                        put(column + dc, row + dr, (220, 0, 0))
        say(f"{len(segments)} wire segments of {len(wanted)} nets drawn, {len(reached)} spare groups ringed")

    # Mark each pin with a short tick into the core, coloured by neighbour
    for name, x, y in pins:
        colour = next((colour for prefix, colour in PIN_GROUPS if name.startswith(prefix)), PIN_OTHER)
        column, row = int((x - x0) * scale), int((y1 - y) * scale)
        if column <= 2 or column >= width - 3:
            step = (1, 0) if column <= 2 else (-1, 0)
        else:
            step = (0, 1) if row <= 2 else (0, -1)
        for k in range(7):
            for side in (-1, 0, 1):
                put(column + step[0] * k + step[1] * side, row + step[1] * k + step[0] * side, colour)

    write_png(args.png, width, height, pixels)
    say(f"wrote {args.png}, {width} x {height} px, {len(macros)} macros, {len(regions)} fences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
