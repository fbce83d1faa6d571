#!/usr/bin/env python3
"""Cell and macro count of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

WITHDRAWN = "fakeram7_256x256"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_OR_TIE = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def instances(path):
    """Yield (cell, instance, body) for every instance in a flat Verilog netlist or a DEF."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            yield match.group(2), match.group(1), ""
        return
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1), match.group(2), match.group(3)


def classify(path):
    """Count standard cells by master, and macros, leaving physical-only cells out."""
    cells = Counter()
    macros = Counter()
    for cell, _, _ in instances(path):
        if CELL_SUFFIX.search(cell):
            if not PHYSICAL_ONLY.match(cell):
                cells[cell] += 1
        else:
            macros[cell] += 1
    return cells, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--planned", type=int, default=50000, help="planned standard cells")
    parser.add_argument("--low", type=float, default=0.5, help="least share of the plan")
    parser.add_argument("--high", type=float, default=1.5, help="largest share of the plan")
    parser.add_argument("--max-macros", type=int, default=12)
    args = parser.parse_args()

    print(f"check_size: reading {args.design}")
    try:
        cells, macros = classify(args.design)
    except (OSError, ValueError) as error:
        print(f"check_size: FAIL, {error}")
        return 1
    total = sum(cells.values())
    logic = sum(count for cell, count in cells.items() if not BUFFER_OR_TIE.match(cell))
    macro_count = sum(macros.values())
    withdrawn = macros.get(WITHDRAWN, 0)
    for name, count in sorted(macros.items()):
        print(f"check_size: macro {name} x {count}")
    print(f"FIGURE cells {total}")
    print(f"FIGURE logic_cells {logic}")
    print(f"FIGURE macros {macro_count}")
    print(f"FIGURE withdrawn_macros {withdrawn}")

    failures = []
    if total == 0:
        failures.append("no standard cells found")
    if not args.low * args.planned <= logic <= args.high * args.planned:
        failures.append(f"{logic} logic cells outside {args.low:g} to {args.high:g} times the planned {args.planned}")
    if macro_count > args.max_macros:
        failures.append(f"{macro_count} macros, more than {args.max_macros}")
    if withdrawn:
        failures.append(f"{withdrawn} instances of the withdrawn {WITHDRAWN}")
    for failure in failures:
        print(f"check_size: FAIL, {failure}")
    if not failures:
        print(f"check_size: PASS, {logic} logic cells against {args.planned} planned, {macro_count} macros")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
