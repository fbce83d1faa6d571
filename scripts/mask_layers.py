#!/usr/bin/env python3
"""Mask layers whose shapes differ between two GDS files of the block.

Each layer and datatype of either file is compared by an XOR of its shapes,
flattened from the top cell, and named from the kit's KLayout layer
properties. A layer with any difference is listed with the count and area of
the differing regions. It fails when a file cannot be read or has no single
top cell.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    """Names such as 'M2 drawing' for each layer and datatype."""
    names = {}
    if not os.path.exists(path):
        return names
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"mask_layers: FAIL cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"mask_layers: FAIL {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()

    names = layer_names(args.lyp)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    print(f"mask_layers: {len(keys)} layers in {args.before} and {args.after}")

    # Compare each layer, flattened
    changed = 0
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "unnamed")
        if difference.is_empty():
            continue
        changed += 1
        area = difference.area() * before.dbu * before.dbu
        print(f"mask_layers: {layer}/{datatype} {name}: {difference.count()} regions differ, {area:.3f} um2")
    print(f"FIGURE mask_layers_changed {changed}")
    print(f"mask_layers: {changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
