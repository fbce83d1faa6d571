#!/usr/bin/env python3
"""Compare the kill lists of two benches on the same mutant draws.

Each pair is the sign-off's mutants/mutants.csv from one draw (one --seed)
run with the old bench and with the new one on the same RTL, so the two files
list the same mutants under the same numbers. A mutant is killed when its
verdict is 'caught' or 'hung'; 'survived', 'equivalent' and 'set aside' are
not kills, and any other verdict is a problem. Prints one table for each draw and exits 1
when a mutant that the old bench killed survives the new one, when the two
files of a pair list different mutants, or when a file can't be read.
"""

import argparse
import csv
import sys

sys.dont_write_bytecode = True

KILLED = {"caught", "hung"}
# Replaced mutants stay listed: "equivalent" (a proof shows no output change)
# and "set aside" (a change only at idle RAM pins or a held test pin)
KNOWN = KILLED | {"survived", "equivalent", "set aside"}


def read(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = {"number", "draw", "verdict", "run", "change"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, need {sorted(need)}")
        for row in reader:
            rows[row["number"]] = row
    if not rows:
        raise ValueError(f"{path}: no mutants")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pairs", nargs="+", help="LABEL=OLD.csv,NEW.csv for each draw")
    parser.add_argument("--header", action="append", default=[], help="a line to print first, as '# TEXT'")
    arguments = parser.parse_args()
    for line in arguments.header:
        print(f"# {line}")

    problems = []
    totals = {"old": 0, "new": 0, "both": 0, "mutants": 0}
    for pair in arguments.pairs:
        try:
            label, files = pair.split("=", 1)
            old_path, new_path = files.split(",")
            old = read(old_path)
            new = read(new_path)
        except (ValueError, OSError) as error:
            print(f"mutant_kills: {pair}: {error}")
            return 1
        print(f"Draw {label}: {len(old)} mutants")
        print(f"  {'no.':>4} {'draw':<8} {'old bench':<34} {'new bench':<34} change")
        if set(old) != set(new):
            problems.append(f"{label}: the two files list different mutant numbers")
        for number in sorted(old, key=int):
            a = old[number]
            b = new.get(number)
            if b is None:
                continue
            if a["change"] != b["change"] or a["draw"] != b["draw"]:
                problems.append(f"{label} mutant {number}: the files describe it differently")
                continue
            for row, side in ((a, "old"), (b, "new")):
                if row["verdict"] not in KNOWN:
                    problems.append(f"{label} mutant {number}: unknown verdict '{row['verdict']}' with the {side} bench")
            killed_old = a["verdict"] in KILLED
            killed_new = b["verdict"] in KILLED
            totals["mutants"] += 1
            totals["old"] += killed_old
            totals["new"] += killed_new
            totals["both"] += killed_old and killed_new
            mark = ""
            if killed_old and not killed_new:
                mark = "  LOST"
                problems.append(f"{label} mutant {number}: killed by the old bench ({a['run']}), not by the new one")
            elif killed_new and not killed_old:
                mark = "  gained"
            old_text = f"{a['verdict']} {a['run']}".strip()
            new_text = f"{b['verdict']} {b['run']}".strip()
            print(f"  {number:>4} {a['draw']:<8} {old_text:<34} {new_text:<34} {a['change'][:90]}{mark}")
        print()
    print(f"{totals['mutants']} mutants: {totals['old']} killed by the old bench, {totals['new']} by the new one, "
          f"{totals['both']} by both; {len(problems)} problems")
    for line in problems:
        print(f"problem: {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
