#!/usr/bin/env python3
"""Share of flops behind a clock gate."""

import argparse
import re
import sys

from check_size import instances

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    print(f"check_gating: reading {args.netlist}")
    gated_nets = set()
    repeaters = {}
    flop_clocks = []
    gates = 0
    try:
        for cell, _, body in instances(args.netlist):
            pins = dict(PIN.findall(body))
            if GATE.match(cell):
                gates += 1
                gated_nets.add(pins.get("GCLK"))
            elif REPEATER.match(cell) and "A" in pins and "Y" in pins:
                repeaters[pins["Y"]] = pins["A"]
            elif FLOP.match(cell):
                flop_clocks.append(pins.get("CLK"))
    except OSError as error:
        print(f"check_gating: FAIL, {error}")
        return 1
    if not flop_clocks:
        print("check_gating: FAIL, no flops found")
        return 1

    # Walk each clock pin back through buffers and inverters
    gated = 0
    for net in flop_clocks:
        seen = set()
        while net in repeaters and net not in seen and net not in gated_nets:
            seen.add(net)
            net = repeaters[net]
        gated += net in gated_nets
    share = 100.0 * gated / len(flop_clocks)
    print(f"check_gating: {gates} clock gates, {gated} of {len(flop_clocks)} flops behind one")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    if share < args.min_pct:
        print(f"check_gating: FAIL, {share:.1f}% of flops gated, less than {args.min_pct:g}%")
        return 1
    print(f"check_gating: PASS, {share:.1f}% of flops gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
