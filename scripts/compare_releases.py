#!/usr/bin/env python3
"""Table of sign-off figures of two builds, for runs/.

    compare_releases.py --old REPORT_JSON --new REPORT_JSON
        [--old-checks DIR] [--new-checks DIR] [--new-leakage LOG] [--names OLD NEW]

Reads sign-off's report.json of each build, and from the project's script
folders (build/checks) the idle ratio, the final cell count and the spare
map's figures, and writes an RST list-table with each figure, both values and
the change. A figure missing from a report is a failure.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def figure_lines(path):
    values = {}
    if path and Path(path).is_file():
        for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", Path(path).read_text(), re.M):
            values[name] = float(value)
    return values


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise KeyError(f"{check}/{name}")


def number(text):
    return float(re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)", text).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-checks")
    parser.add_argument("--new-checks")
    parser.add_argument("--old-leakage")
    parser.add_argument("--new-leakage")
    parser.add_argument("--names", nargs=2, default=("Release 1.0", "Release 1.1"))
    args = parser.parse_args()
    old = json.loads(Path(args.old).read_text())
    new = json.loads(Path(args.new).read_text())
    old_checks, new_checks = {}, {}
    for folder, target in ((args.old_checks, old_checks), (args.new_checks, new_checks)):
        if folder:
            for name in ("check_size", "power_idle", "spare_map", "gated_flops"):
                target.update(figure_lines(Path(folder) / f"{name}.log"))
    if args.old_leakage:
        old_checks.update(figure_lines(args.old_leakage))
    if args.new_leakage:
        new_checks.update(figure_lines(args.new_leakage))

    rows = []

    def row(label, old_value, new_value, unit, digits=1, scale=1.0):
        if old_value is None or new_value is None:
            change = ""
        else:
            change = f"{(new_value - old_value) * scale:+,.{digits}f}"
        show = lambda v: "none" if v is None else f"{v * scale:,.{digits}f}"  # noqa: E731
        rows.append((label, show(old_value), show(new_value), change, unit))

    def fig(report, name):
        if name not in report["figures"]:
            raise KeyError(name)
        return report["figures"][name]

    row("Cells in the final netlist", old_checks.get("cells"), new_checks.get("cells"), "", 0)
    row("Placed cells (sign-off, fill aside)", fig(old, "placed_cells"), fig(new, "placed_cells"), "", 0)
    row("Spare cells", old_checks.get("spare_cells", 0.0), new_checks.get("spare_cells"), "", 0)
    row("Spare cell area", old_checks.get("spare_area_um2", 0.0), new_checks.get("spare_area_um2"), "um2", 1)
    row("Spare cells in use", old_checks.get("spare_used_cells", 0.0), new_checks.get("spare_used_cells", 0.0), "", 0)
    row("Cell area", fig(old, "cell_area_um2"), fig(new, "cell_area_um2"), "um2", 0)
    row("Utilization", fig(old, "utilisation_pct"), fig(new, "utilisation_pct"), "%", 2)
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                row(f"{kind.capitalize()} slack, {mode}, {corner}", fig(old, name), fig(new, name), "ps", 1, 1000.0)
    for corner in ("SS", "TT", "FF"):
        for side in ("output_setup", "output_hold"):
            label = f"{side.replace('_', ' ').capitalize()} slack, func, {corner}"
            row(label, number(item(old, "slack", f"{side}/func/{corner}")),
                number(item(new, "slack", f"{side}/func/{corner}")), "ps", 1, 1000.0)
    for corner in ("SS", "TT", "FF"):
        name = f"port_skew/func/{corner}/core_clk"
        row(f"Port-register skew, core_clk, {corner}", number(item(old, "clocks", name)),
            number(item(new, "clocks", name)), "ps", 1, 1000.0)
    row("Clock insertion, core_clk, SS (mean)", fig(old, "clock_arrival_core_clk_func_SS_ns"),
        fig(new, "clock_arrival_core_clk_func_SS_ns"), "ps", 1, 1000.0)
    row("Clock slew, TT", fig(old, "clock_slew_ps"), fig(new, "clock_slew_ps"), "ps", 1)
    for net in ("VDD", "VSS"):
        row(f"IR drop, {net}", number(item(old, "ir", f"drop/{net}")), number(item(new, "ir", f"drop/{net}")), "%", 3)
    row("Power, workload at SS", fig(old, "power_mw"), fig(new, "power_mw"), "mW", 2)
    row("Leakage at SS (sign-off)", fig(old, "leakage_power_mw"), fig(new, "leakage_power_mw"), "mW", 4)
    row("Leakage of the spare cells at SS", old_checks.get("spare_leakage_uw", 0.0),
        new_checks.get("spare_leakage_uw"), "uW", 3)
    row("Idle power over full load", old_checks.get("idle_power_pct"), new_checks.get("idle_power_pct"), "%", 2)
    row("Gated flops", old_checks.get("gated_flops_pct"), new_checks.get("gated_flops_pct"), "%", 1)
    row("Wire length", fig(old, "wire_length_um"), fig(new, "wire_length_um"), "um", 0)
    row("Vias", fig(old, "vias"), fig(new, "vias"), "", 0)
    row("Router violations", fig(old, "router_violations"), fig(new, "router_violations"), "", 0)
    row("DRC violations", fig(old, "drc_violations"), fig(new, "drc_violations"), "", 0)

    out = [".. Generated by scripts/compare_releases.py from the two builds' sign-off reports and script logs",
           "", ".. list-table::", "   :header-rows: 1", "   :widths: 40 16 16 14 14", "",
           "   * - Figure", f"     - {args.names[0]}", f"     - {args.names[1]}", "     - Change", "     - Unit"]
    for label, a, b, change, unit in rows:
        out += [f"   * - {label}", f"     - {a}", f"     - {b}", f"     - {change}", f"     - {unit}"]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
