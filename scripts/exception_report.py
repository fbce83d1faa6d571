#!/usr/bin/env python3
# Endpoints under each timing exception, by mode

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

from clock_report import corner_libraries, layout_lefs
from layout_netlist import ROOT

MODES = ("func", "shift")


def run_mode(arguments, mode, out):
    table = os.path.join(out, f"{mode}.tsv")
    environment = dict(os.environ,
                       EXCEPTION_DB=os.path.abspath(arguments.database),
                       EXCEPTION_SDC=os.path.join(ROOT, "constraints", f"{mode}.sdc"),
                       EXCEPTION_MODE=mode,
                       EXCEPTION_OUT=table,
                       EXCEPTION_LEFS=" ".join(layout_lefs()),
                       EXCEPTION_LIBS=" ".join(corner_libraries("SS")))
    shell = os.environ.get("PNR_SHELL", "openroad")
    command = [shell, "-exit", "-no_init", "-threads", str(arguments.threads),
               os.path.join(ROOT, "scripts", "exception_report.tcl")]
    print(f"exception_report: {mode} mode on {arguments.database}", flush=True)
    result = subprocess.run(command, env=environment, cwd=out, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=3600)
    with open(os.path.join(out, f"{mode}.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "EXCEPTION done" not in result.stdout:
        print("\n".join(line for line in result.stdout.splitlines() if "rror" in line)[-2000:])
        raise RuntimeError(f"{shell} failed in {mode} mode, log in {out}/{mode}.log")
    counts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"EXCEPTION (\d+) (\S+) line (\d+): (\d+) endpoints", line)
        if match:
            counts[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    with open(os.path.join(out, f"{mode}_sources.tsv")) as handle:
        sources = list(csv.DictReader(handle, delimiter="\t"))
    return counts, rows, sources


def reason_above(lines, number):
    """Comment line right above an SDC line."""
    above = lines[number - 2].strip() if number >= 2 else ""
    return above.lstrip("#").strip() if above.startswith("#") else ""


def describe(endpoint, kind):
    if kind == "port":
        return re.sub(r"\[\d+\]$", "[*]", endpoint), "port"
    inst, pin = endpoint.rsplit("/", 1)
    unit = inst.split(".")[0] if "." in inst else re.sub(r"\$.*", "", inst)
    pin = re.sub(r"\[\d+\]$", "[*]", pin)
    return unit, f"{kind} {pin}"


def bus(name):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[*]", name))


def main():
    parser = argparse.ArgumentParser(description="Endpoints under each timing exception, by mode")
    parser.add_argument("build", nargs="?", default=os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "layout")))
    parser.add_argument("--database", help="routed layout (default BUILD/final.def)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "exception_report"))
    arguments = parser.parse_args()
    arguments.database = arguments.database or os.path.join(arguments.build, "final.def")
    sdc = os.path.join(ROOT, "constraints", "issue_engine.sdc")
    signoff_config = os.path.join(ROOT, "signoff", "issue_engine.toml")
    for path in (arguments.database, sdc, signoff_config):
        if not os.path.isfile(path):
            print(f"exception_report: no file {path}")
            print("FAIL")
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    with open(sdc) as handle:
        sdc_lines = handle.read().splitlines()
    with open(signoff_config, "rb") as handle:
        crossing_sources = [pattern for entry in tomllib.load(handle).get("crossing", []) for pattern in entry["from"]]

    flags = []
    table = []
    total = 0
    for mode in MODES:
        try:
            counts, rows, sources = run_mode(arguments, mode, os.path.abspath(arguments.out))
        except (OSError, RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
            print(f"exception_report: {error}")
            print("FAIL")
            return 1
        endpoints = defaultdict(list)
        for row in rows:
            endpoints[int(row["index"])].append(row)
        starts = defaultdict(Counter)
        for row in sources:
            starts[int(row["index"])][bus(row["startpoint"])] += 1

        for index, (command, line, count) in sorted(counts.items()):
            total += count
            text = sdc_lines[line - 1].strip()
            reason = reason_above(sdc_lines, line)
            groups = Counter(describe(row["endpoint"], row["kind"]) for row in endpoints[index])
            print(f"\n{mode} line {line}: {text}")
            print(f"  reason: {reason or '(none)'}")
            print(f"  endpoints: {count}")
            for (unit, what), number in groups.most_common(8):
                print(f"    {number:>6}  {unit:<22} {what}")
            if len(groups) > 8:
                print(f"    {sum(groups.values()) - sum(n for _, n in groups.most_common(8)):>6}  in {len(groups) - 8} more groups")
            if starts[index]:
                print("  startpoints (startpoint-endpoint pairs): " + ", ".join(f"{name} ({number})" for name, number in starts[index].most_common(8)))

            # Hold each count to its reason
            if count == 0:
                flags.append(f"{mode} line {line}: matches no endpoint")
            if "get_clocks" in text:
                strays = [name for name in starts[index]
                          if not any(fnmatch.fnmatch(name, pattern) for pattern in crossing_sources)]
                if strays:
                    flags.append(f"{mode} line {line}: startpoints outside the declared crossings: {', '.join(strays[:6])}")
            if "core_rst_n" in text and any(not row["endpoint"].startswith("u_reset_sync.") for row in endpoints[index]):
                flags.append(f"{mode} line {line}: endpoints outside the reset synchronizer")
            if "scan_inputs" in text and any(not row["endpoint"].endswith("/SI") for row in endpoints[index]):
                flags.append(f"{mode} line {line}: endpoints other than chain heads")
            summary = "; ".join(f"{number} {unit} {what}" for (unit, what), number in groups.most_common(4))
            if len(groups) > 4:
                summary += f"; {sum(groups.values()) - sum(n for _, n in groups.most_common(4))} more"
            table.append((text, mode, count, summary, reason))

    print(f"\nEndpoints summed over exceptions and modes: {total}")
    print(f"FIGURE excepted_endpoints {total}")

    # Draft table for the constraints' documentation
    print("\n.. list-table::\n   :header-rows: 1\n")
    print("   * - Exception\n     - Mode\n     - Endpoints\n     - What they are\n     - Reason")
    for text, mode, count, summary, reason in table:
        print(f"   * - ``{text}``\n     - {mode}\n     - {count:,}\n     - {summary}\n     - {reason}")

    if flags:
        print("\nCounts that the reasons do not explain:")
        for flag in flags:
            print(f"  {flag}")
    print("FAIL" if flags else "PASS")
    return 1 if flags else 0


if __name__ == "__main__":
    sys.exit(main())
