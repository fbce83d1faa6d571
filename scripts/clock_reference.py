#!/usr/bin/env python3
"""Table of the clock insertion that the port budgets count from, by corner.

write: join the lines of scripts/clock_reference.tcl, one file a corner, with
the clock tree paths of the timing models in the hand-off folder, into the
table that scripts/check_handoff.py and the integration notes take. The
models give their tree paths without the constraints' derates, so the
reference register's early and late arrival are taken on that basis too, and
the earliest and latest register arrival must give the models' own paths.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_handoff  # noqa: E402

TOP = "issue_engine"
CORNERS = check_handoff.CORNERS
CLOCKS = check_handoff.CLOCKS
FIELDS = check_handoff.REFERENCE_FIELDS
LINE = re.compile(r"^clock_reference: corner (\S+) clock (\S+) register (\S+) early_ps (\S+) late_ps (\S+) "
                  r"registers (\d+) earliest_ps (\S+) latest_ps (\S+)$")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*$", re.M)
BASIS_TOLERANCE_PS = 0.05


def say(text):
    print(f"clock_reference: {text}", flush=True)


def model_tree(path):
    """The clock pins' min and max clock tree paths of one timing model, in ps, read as the hand-off check reads them."""
    model = check_handoff.liberty_cell(path)
    trees = {}
    for clock in CLOCKS:
        arcs = model.get(clock, {"arcs": []})["arcs"]
        found = {arc["type"]: check_handoff.arc_value(arc, ("cell_rise",), {}) for arc in arcs
                 if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path")}
        if len(found) != 2 or None in found.values():
            raise ValueError(f"{path} gives {clock} no clock tree paths")
        trees[clock] = (found["min_clock_tree_path"], found["max_clock_tree_path"])
    return trees


def derates(sdc):
    """The constraints' early and late derates, which must be one for cells and nets."""
    found = {}
    for side, value, kind in DERATE.findall(Path(sdc).read_text()):
        found.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        values = found.get(side, {})
        if set(values) != {"cell", "net"} or values["cell"] != values["net"]:
            raise ValueError(f"{sdc} sets no single {side} derate for every cell and net: {values}")
    return found["early"]["cell"], found["late"]["cell"]


def write(args):
    folder = Path(args.views)
    early_derate, late_derate = derates(args.sdc)
    say(f"derates {early_derate} early and {late_derate} late, from {args.sdc}")
    rows = []
    for corner in CORNERS:
        source = Path(args.results.replace("CORNER", corner))
        found = {}
        for line in (line.strip() for line in source.read_text().splitlines()):
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{source}: line not understood: {line}")
            if match.group(1) != corner:
                raise ValueError(f"{source} holds corner {match.group(1)}, not {corner}")
            found[match.group(2)] = match.groups()
        trees = model_tree(folder / f"{TOP}_{corner}.lib")
        for clock in CLOCKS:
            if clock not in found:
                raise ValueError(f"{source} gives no reference register of {clock}")
            _, _, register, early, late, count, earliest, latest = found[clock]
            shortest, longest = float(earliest) / early_derate, float(latest) / late_derate
            low, high = trees[clock]
            say(f"{corner} {clock}: registers {count}, tree {shortest:.2f} to {longest:.2f} ps without the derates, "
                f"the model {low:.2f} to {high:.2f} ps")
            if abs(shortest - low) > BASIS_TOLERANCE_PS or abs(longest - high) > BASIS_TOLERANCE_PS:
                raise ValueError(f"{corner} {clock}: the register arrivals give a tree of {shortest:.2f} to "
                                 f"{longest:.2f} ps without the derates, not the model's {low:.2f} to {high:.2f} ps")
            reference = (float(early) / early_derate + float(late) / late_derate) / 2
            say(f"{corner} {clock}: budgets count from {register}, early {float(early):.1f} ps and late "
                f"{float(late):.1f} ps as timed, {reference:.1f} ps on the models' basis")
            rows.append((corner, clock, register, f"{float(early):.2f}", f"{float(late):.2f}", f"{reference:.2f}",
                         f"{low:.2f}", f"{high:.2f}"))
    with open(args.out, "w", newline="") as out:
        out.write(f"# Written by scripts/clock_reference.py write (make clock-reference) from {args.source}.\n")
        out.write("# Rising clock arrival from the clock pin in each corner's model session: the reference register's\n")
        out.write("# early and late as timed, and midway between them without the derates, as the models' tree paths.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerows(rows)
    say(f"wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the table")
    writing.add_argument("views", help="hand-off folder with the timing models")
    writing.add_argument("results", help="result file of scripts/clock_reference.tcl, CORNER for the corner")
    writing.add_argument("out", help="table to write")
    writing.add_argument("--sdc", default="constraints/issue_engine.sdc", help="constraints that set the derates")
    writing.add_argument("--source", default="the hand-off views", help="what the table was read from, for its header")
    args = parser.parse_args()
    try:
        return write(args)
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
