#!/usr/bin/env python3
# Coarse gate enables at their own clock arrival

import argparse
import os
import re
import subprocess
import sys

from clock_report import ROOT, corner_libraries, layout_lefs

COARSE_GATES = 35


def main():
    parser = argparse.ArgumentParser(description="Setup of each coarse gate's enable at the slow corner")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("sdc")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "gate_enables"))
    arguments = parser.parse_args()
    shell = os.environ.get("PNR_SHELL", "openroad")
    os.makedirs(arguments.out, exist_ok=True)

    for path in (arguments.def_file, arguments.spef, arguments.sdc):
        if not os.path.isfile(path):
            print(f"gate_enables: no file {path}")
            print("FAIL")
            return 1
    print(f"gate_enables: {arguments.corner} on {arguments.def_file}", flush=True)
    try:
        environment = dict(os.environ,
                           GATE_DEF=os.path.abspath(arguments.def_file),
                           GATE_SPEF=os.path.abspath(arguments.spef),
                           GATE_SDC=os.path.abspath(arguments.sdc),
                           GATE_LEFS=" ".join(layout_lefs()),
                           GATE_LIBS=" ".join(corner_libraries(arguments.corner)))
        result = subprocess.run([shell, "-exit", "-no_init", "-threads", "4", os.path.join(ROOT, "scripts", "gate_enables.tcl")],
                                env=environment, cwd=arguments.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
    except (OSError, FileNotFoundError, subprocess.TimeoutExpired) as error:
        print(f"gate_enables: {error}")
        print("FAIL")
        return 1
    log = os.path.join(arguments.out, f"{arguments.corner}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "GATE done" not in result.stdout:
        print(f"gate_enables: {shell} failed, log in {log}")
        print("FAIL")
        return 1

    # Read each gate's line and judge the enables
    gates = re.findall(r"^GATE (\S+) clock (-?[\d.]+) from (\S+) slack (-?[\d.]+)$", result.stdout, re.M)
    unconstrained = re.findall(r"^GATE unconstrained (\S+)$", result.stdout, re.M)
    pick = re.search(r"^GATE pick from (\S+) to (\S+) slack (-?[\d.]+) hold cells (\d+)$", result.stdout, re.M)
    failed = False
    print(f"{'gate':<40} {'clock ps':>9} {'slack ps':>9}  enable from")
    for name, clock, start, slack in sorted(gates, key=lambda gate: float(gate[3])):
        print(f"{name:<40} {float(clock):>9.1f} {float(slack):>9.1f}  {start}")
    for name in unconstrained:
        print(f"gate_enables: the enable of {name} is not timed")
        failed = True
    if len(gates) + len(unconstrained) != COARSE_GATES:
        print(f"gate_enables: found {len(gates) + len(unconstrained)} coarse gates, not {COARSE_GATES}")
        failed = True
    worst = min((float(gate[3]) for gate in gates), default=None)
    if worst is None or worst < 0:
        print(f"gate_enables: an enable misses setup ({worst} ps)")
        failed = True
    if not pick:
        print("gate_enables: no path into the pick's registers")
        failed = True
    else:
        print(f"pick: {pick.group(1)} to {pick.group(2)}, slack {float(pick.group(3)):.1f} ps, "
              f"{pick.group(4)} hold cells on the path")
        print(f"FIGURE pick_setup_slack_ps {float(pick.group(3)):.1f}")
        print(f"FIGURE pick_hold_cells {pick.group(4)}")
        if int(pick.group(4)) != 0:
            failed = True
    if worst is not None:
        print(f"FIGURE gate_enable_worst_slack_ps {worst:.1f}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
