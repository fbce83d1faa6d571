#!/usr/bin/env python3
# Routed nets to special wiring, for a metal-only ECO

import argparse
import re
import sys

# Default wire widths of the kit's routing layers, in DEF units (1 nm)
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    print(f"def_freeze: FAIL {message}")
    sys.exit(1)


def split_entries(lines):
    """Split a NETS or SPECIALNETS body into entries, each ending with ';'."""
    entries = []
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        fail("a net entry does not end with ';'")
    return entries


def entry_name(entry):
    words = entry[0].split()
    if len(words) < 2 or words[0] != "-":
        fail(f"cannot read a net entry: {entry[0].strip()}")
    return words[1]


def tokens(text):
    """Words and points of one routing statement, in order."""
    out = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = POINT.match(text, position)
        if match:
            out.append(("point", match.groups()))
            position = match.end()
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        out.append(("word", text[position:end]))
        position = end
    return out


RECT = re.compile(r"^\s*(M\d)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                  r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$")


def convert_statement(text, net):
    """One regular routing statement as special wiring statements."""
    # A patch is a rectangle about its point: written as a straight special
    # wire along its longer side, with no extension.
    match = RECT.match(text)
    if match:
        layer = match.group(1)
        x, y, x1, y1, x2, y2 = (int(n) for n in match.groups()[1:])
        x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
        # Special wire widths must be even: an odd patch grows by one unit.
        if x2 - x1 >= y2 - y1:
            centre = (y1 + y2) // 2
            width = y2 - y1 + (y2 - y1) % 2
            return [f"{layer} {width} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )"]
        centre = (x1 + x2) // 2
        width = x2 - x1 + (x2 - x1) % 2
        return [f"{layer} {width} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )"]
    if "RECT" in text:
        fail(f"net {net}: cannot read '{text.strip()}'")
    items = tokens(text)
    if not items or items[0][0] != "word" or items[0][1] not in WIDTHS:
        fail(f"net {net}: unexpected routing statement '{text.strip()}'")
    layer = items[0][1]
    width = WIDTHS[layer]
    out = []
    last = None
    index = 1
    while index < len(items):
        kind, value = items[index]
        if kind == "word" and value == "TAPER":
            index += 1
            continue
        if kind == "point":
            x = last[0] if value[0] == "*" else int(value[0])
            y = last[1] if value[1] == "*" else int(value[1])
            ext = int(value[2]) if value[2] is not None else width // 2
            if last is not None and last[3] == "point":
                out.append(f"{layer} {width} ( {last[0]} {last[1]} {last[2]} ) ( {x} {y} {ext} )")
            last = (x, y, ext, "point")
            index += 1
            continue
        if kind == "word" and re.match(r"^[A-Za-z]\w*$", value) and last is not None:
            out.append(f"{layer} 0 ( {last[0]} {last[1]} ) {value}")
            last = (last[0], last[1], last[2], "via")
            index += 1
            continue
        fail(f"net {net}: cannot read '{text.strip()}'")
    if not out:
        fail(f"net {net}: routing statement with no shape '{text.strip()}'")
    return out


def convert_entry(entry, net):
    """A routed regular net entry as a special net entry."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip()
    if not text.endswith(";"):
        fail(f"net {net}: entry does not end with ';'")
    text = text[:-1]
    head, separator, routing = text.partition("+ ROUTED")
    if not separator:
        fail(f"net {net}: no routing")
    head = re.sub(r"\+\s+NONDEFAULTRULE\s+\S+", "", head).strip()
    statements = [part for part in re.split(r"\bNEW\b", routing) if part.strip()]
    special = []
    for statement in statements:
        special.extend(convert_statement(statement, net))
    lines = [f"    {head}\n"]
    for number, statement in enumerate(special):
        keyword = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {keyword} {statement}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("nets", help="file with the nets left to route, one a line")
    parser.add_argument("def_out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        open_nets = {line.strip() for line in handle if line.strip()}
    with open(args.def_in) as handle:
        lines = handle.readlines()

    # Find the sections
    def section(name):
        start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
        if start is None or end is None or end < start:
            fail(f"no {name} section in {args.def_in}")
        return start, end

    special_start, special_end = section("SPECIALNETS")
    nets_start, nets_end = section("NETS")
    if special_end > nets_start:
        fail("SPECIALNETS must come before NETS")

    special_entries = split_entries(lines[special_start + 1:special_end])
    net_entries = split_entries(lines[nets_start + 1:nets_end])

    # Convert every routed net that is not left to route
    kept = []
    frozen = []
    seen = set()
    for entry in net_entries:
        name = entry_name(entry)
        seen.add(name)
        routed = any("+ ROUTED" in line for line in entry)
        if name in open_nets or not routed:
            kept.append(entry)
        else:
            frozen.append(convert_entry(entry, name))
    missing = open_nets - seen
    if missing:
        fail(f"{len(missing)} nets to route are not in the layout, such as {sorted(missing)[0]}")

    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(special_entries) + len(frozen)} ;\n")
    for entry in special_entries + frozen:
        out.extend(entry)
    out.append("END SPECIALNETS\n")
    out.extend(lines[special_end + 1:nets_start])
    out.append(f"NETS {len(kept)} ;\n")
    for entry in kept:
        out.extend(entry)
    out.extend(lines[nets_end:])
    with open(args.def_out, "w") as handle:
        handle.writelines(out)
    print(f"def_freeze: {len(frozen)} routed nets held as special wiring, {len(kept)} nets left in NETS, "
          f"{len(open_nets)} of them to route")


if __name__ == "__main__":
    main()
