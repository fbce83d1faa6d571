#!/usr/bin/env python3
# Worst hold path at FF, as sign-off and as the routed ECO time it

import argparse
import os
import re
import subprocess
import sys

from clock_report import corner_libraries, layout_lefs
from layout_netlist import ROOT


def run_view(arguments, view, mode, out):
    environment = dict(os.environ,
                       HOLD_DB=os.path.abspath(arguments.database),
                       HOLD_SPEF=os.path.abspath(arguments.spef),
                       HOLD_SDC=os.path.join(ROOT, "constraints", f"{mode}.sdc"),
                       HOLD_VIEW=view,
                       HOLD_FROM=arguments.start,
                       HOLD_TO=arguments.end,
                       HOLD_PORT_LIMIT=str(arguments.port_margin),
                       HOLD_LEFS=" ".join(layout_lefs()),
                       HOLD_LIBS=" ".join(corner_libraries(arguments.corner)))
    shell = os.environ.get("PNR_SHELL", "openroad")
    command = [shell, "-exit", "-no_init", "-threads", str(arguments.threads), os.path.join(ROOT, "scripts", "worst_hold.tcl")]
    print(f"worst_hold: {view} view, {mode} mode, {arguments.corner}", flush=True)
    result = subprocess.run(command, env=environment, cwd=out, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=3600)
    log = os.path.join(out, f"{view}_{mode}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "HOLD done" not in result.stdout:
        print("\n".join(line for line in result.stdout.splitlines() if "rror" in line)[-2000:])
        raise RuntimeError(f"{shell} failed, log in {log}")
    return result.stdout


def section(text, name):
    match = re.search(rf"^HOLD section {name}\n(.*?)(?=^HOLD )", text, re.M | re.S)
    return match.group(1).strip() if match else ""


def slack_of(report):
    match = re.search(r"^\s*(-?[\d.]+)\s+slack", report, re.M)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Worst hold path at FF, as sign-off and as the routed ECO time it")
    parser.add_argument("build", nargs="?", default=os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "layout")))
    parser.add_argument("--database", help="routed layout (default BUILD/final.def)")
    parser.add_argument("--spef", help="routed parasitics (default BUILD/final.spef)")
    parser.add_argument("--start", default="scan_in[0]")
    parser.add_argument("--end", default="u_reset_sync.stage1_q$_DFF_P_/SI")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--port-margin", type=float, default=10.0, help="list port paths with less hold slack (ps)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "worst_hold"))
    arguments = parser.parse_args()
    arguments.database = arguments.database or os.path.join(arguments.build, "final.def")
    arguments.spef = arguments.spef or os.path.join(arguments.build, "final.spef")
    for path in (arguments.database, arguments.spef):
        if not os.path.isfile(path):
            print(f"worst_hold: no file {path}")
            print("FAIL")
            return 1
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    figures = {}
    for view, mode in (("signoff", "shift"), ("signoff", "func"), ("eco", "shift")):
        try:
            text = run_view(arguments, view, mode, out)
        except (OSError, RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
            print(f"worst_hold: {error}")
            print("FAIL")
            return 1
        hold = section(text, "min")
        setup = section(text, "max")
        ports = re.findall(r"^HOLD port (\S+) (\S+) (\S+)$", text, re.M)
        worst = re.search(r"^HOLD worst (\S+)", text, re.M).group(1)
        print(f"\n{view} view, {mode} mode, {arguments.corner}: worst hold {float(worst):.1f} ps")
        if view == "signoff" and mode == "shift":
            print(hold)
        print(f"hold on the path {slack_of(hold)} ps, setup on the same path {slack_of(setup)} ps")
        if view == "eco":
            print("\n".join(line for line in setup.splitlines()
                            if re.search(r"external delay|max_delay|slack|required time", line)))
        print(f"port paths under {arguments.port_margin:g} ps of hold: {len(ports)}")
        for start, end, slack in sorted(ports, key=lambda port: float(port[2]))[:12]:
            print(f"  {float(slack):>6.1f} ps  {start} to {end}")
        figures[f"{view}_{mode}"] = slack_of(hold)
    for key, value in figures.items():
        if value is not None:
            print(f"FIGURE hold_{key}_ps {value:.1f}")
    if figures.get("signoff_shift") is None:
        print("worst_hold: no hold path found")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
