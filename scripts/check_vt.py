#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF."""

import argparse
import sys
from collections import Counter

from check_size import CELL_SUFFIX, classify


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    print(f"check_vt: reading {args.design}")
    try:
        cells, _ = classify(args.design)
    except (OSError, ValueError) as error:
        print(f"check_vt: FAIL, {error}")
        return 1
    flavours = Counter()
    for cell, count in cells.items():
        flavours[CELL_SUFFIX.search(cell).group(1)] += count
    total = sum(flavours.values())
    if total == 0:
        print("check_vt: FAIL, no standard cells found")
        return 1
    for flavour in ("R", "L", "SL", "SRAM"):
        print(f"check_vt: {flavour:4} {flavours[flavour]:7} cells, {100.0 * flavours[flavour] / total:5.1f}%")
    slvt_pct = 100.0 * flavours["SL"] / total
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    if slvt_pct > args.max_slvt_pct:
        print(f"check_vt: FAIL, SLVT is {slvt_pct:.1f}% of cells, more than {args.max_slvt_pct:g}%")
        return 1
    print(f"check_vt: PASS, SLVT is {slvt_pct:.1f}% of cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
