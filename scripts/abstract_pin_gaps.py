#!/usr/bin/env python3
"""Cut the abstract's obstructions back from its pins."""

import argparse
import re
import sys

# Room left round each pin shape, in um, more than the widest spacing rule of M4 to M9
CLEARANCE = 0.1


def say(text):
    print(f"abstract_pin_gaps: {text}", flush=True)


def pin_shapes(text):
    """Pin rectangles by layer, signal and supply pins alike."""
    shapes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return shapes


def subtract(box, holes):
    """Cover box less the holes with rectangles, by vertical slabs merged where they agree."""
    x0, y0, x1, y1 = box
    cuts = sorted({x0, x1} | {min(max(h[0], x0), x1) for h in holes} | {min(max(h[2], x0), x1) for h in holes})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        if right - left <= 1e-9:
            continue
        blocked = sorted((h[1], h[3]) for h in holes if h[0] < right - 1e-9 and h[2] > left + 1e-9)
        free = []
        bottom = y0
        for low, high in blocked:
            if low > bottom + 1e-9:
                free.append((bottom, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1 - 1e-9:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == free and abs(slabs[-1][1] - left) < 1e-9:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to rewrite in place")
    args = parser.parse_args()
    text = open(args.lef).read()

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not obs:
        say(f"FAIL: {args.lef} has no SIZE or no OBS section")
        return 1
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    shapes = pin_shapes(text)
    say(f"{sum(len(v) for v in shapes.values())} pin shapes on {len(shapes)} layers, die {die[2]} x {die[3]} um")

    # Rewrite each layer's obstruction with gaps round the pins on that layer
    lines = []
    layer = None
    done = set()
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] == ["RECT"] and layer in shapes:
            box = tuple(float(value) for value in words[1:5])
            if layer in done:
                say(f"FAIL: layer {layer} has more than one obstruction rectangle")
                return 1
            if any(abs(a - b) > 1e-6 for a, b in zip(box, die)):
                say(f"FAIL: the {layer} obstruction {box} is not the whole die")
                return 1
            holes = [(max(x0 - CLEARANCE, die[0]), max(y0 - CLEARANCE, die[1]), min(x1 + CLEARANCE, die[2]),
                      min(y1 + CLEARANCE, die[3])) for x0, y0, x1, y1 in shapes[layer]]
            pieces = subtract(die, holes)
            for piece in pieces:
                lines.append("     RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in piece) + " ;")
            covered = sum((p[2] - p[0]) * (p[3] - p[1]) for p in pieces)
            say(f"{layer}: {len(holes)} gaps, {len(pieces)} rectangles, {100 * covered / (die[2] * die[3]):.3f}% of the die blocked")
            done.add(layer)
            continue
        lines.append(line)
    missing = sorted(set(shapes) - done)
    if missing:
        say(f"FAIL: pin layers without a whole-die obstruction: {missing}")
        return 1

    text = text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):]
    with open(args.lef, "w") as handle:
        handle.write(text)
    say(f"rewrote {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
