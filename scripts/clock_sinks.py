#!/usr/bin/env python3
# Clock insertion by sink class and skew on timed register pairs

import argparse
import csv
import os
import statistics
import subprocess
import sys

from clock_report import corner_libraries, layout_lefs
from layout_netlist import ROOT, Netlist

GATE = "ICG"


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def gate_levels(netlist, inst):
    """Clock gates between a sink and its clock port, nearest first."""
    gates = []
    net = netlist.net_of(inst, "CLK") or netlist.net_of(inst, "clk")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        source, _pin = driver
        master = netlist.masters[source]
        if master.startswith(GATE):
            gates.append(source)
            net = netlist.net_of(source, "CLK")
        else:
            net = netlist.net_of(source, "A")
        if net is None:
            break
    return gates


def sink_class(netlist, inst, master):
    gates = gate_levels(netlist, inst)
    if master.startswith("fake"):
        return f"SRAM macros ({len(gates)} gate levels)"
    if master.startswith(GATE):
        kind = "coarse clock gates" if inst.endswith("u_icg") else "fine clock gates"
        return f"{kind} ({len(gates)} gate levels above)"
    return f"registers behind {len(gates)} gate level{'s' if len(gates) != 1 else ''}"


def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    return (f"{len(values):>6} {values[0]:>8.1f} {statistics.median(values):>8.1f} {values[-1]:>8.1f}")


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def run_session(arguments, corner, out):
    environment = dict(os.environ,
                       CLOCK_DB=os.path.abspath(arguments.database),
                       CLOCK_SDC=os.path.abspath(arguments.sdc),
                       CLOCK_SPEF=os.path.abspath(arguments.spef),
                       CLOCK_LEFS=" ".join(layout_lefs()),
                       CLOCK_LIBS=" ".join(corner_libraries(corner)),
                       CLOCK_OUT=out,
                       CLOCK_PATHS=str(arguments.paths))
    shell = os.environ.get("PNR_SHELL", "openroad")
    command = [shell, "-exit", "-no_init", "-threads", str(arguments.threads),
               os.path.join(ROOT, "scripts", "clock_sinks.tcl")]
    print(f"clock_sinks: {corner} session in {out}", flush=True)
    result = subprocess.run(command, env=environment, cwd=out, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=3600)
    with open(os.path.join(out, "session.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or "SINKS done" not in result.stdout:
        print("\n".join(line for line in result.stdout.splitlines() if "ERROR" in line or "Error" in line)[-2000:])
        raise RuntimeError(f"{shell} failed at {corner}, log in {out}/session.log")
    return result.stdout


def skew_report(log):
    lines = []
    keep = False
    for line in log.splitlines():
        if line.startswith("SINKS section skew"):
            keep = True
            continue
        if line.startswith("SINKS paths"):
            break
        if keep:
            lines.append(line.replace("SINKS pair", "pair"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion by sink class and skew on timed register pairs")
    parser.add_argument("build", nargs="?", default=os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "layout")))
    parser.add_argument("--database", help="layout to time (default BUILD/final.def)")
    parser.add_argument("--spef", help="routed parasitics (default BUILD/final.spef)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--paths", type=int, default=100000, help="endpoints to take the worst path of")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock_sinks"))
    arguments = parser.parse_args()
    arguments.database = arguments.database or os.path.join(arguments.build, "final.def")
    arguments.spef = arguments.spef or os.path.join(arguments.build, "final.spef")
    netlist_path = os.path.join(arguments.build, "final.v")

    for path in (arguments.database, arguments.spef, arguments.sdc, netlist_path):
        if not os.path.isfile(path):
            print(f"clock_sinks: no file {path}")
            print("FAIL")
            return 1

    print(f"clock_sinks: reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)

    for corner in arguments.corners.split(","):
        out = os.path.abspath(os.path.join(arguments.out, corner))
        os.makedirs(out, exist_ok=True)
        try:
            log = run_session(arguments, corner, out)
        except (OSError, RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
            print(f"clock_sinks: {error}")
            print("FAIL")
            return 1

        arrivals = read_table(os.path.join(out, "arrivals.tsv"))
        if not arrivals:
            print(f"clock_sinks: no clock pin has an arrival at {corner}")
            print("FAIL")
            return 1
        late = {}
        early = {}
        middle = {}
        classes = {}
        for row in arrivals:
            inst = instance_of(row["pin"])
            late[inst] = float(row["late_ps"])
            early[inst] = float(row["early_ps"])
            middle[inst] = (late[inst] + early[inst]) / 2
            for clock in row["clocks"].split(","):
                key = (clock, sink_class(netlist, inst, row["master"]))
                classes.setdefault(key, []).append(late[inst])

        # Insertion by sink class
        print(f"\nInsertion delay at {corner} (late, ps), by sink class")
        print(f"{'clock':<11} {'sink class':<42} {'sinks':>6} {'min':>8} {'median':>8} {'max':>8}")
        for (clock, name), values in sorted(classes.items()):
            print(f"{clock:<11} {name:<42} {spread(values)}")
        for (clock, name), values in sorted(classes.items()):
            slug = name.replace(" ", "_").replace("(", "").replace(")", "")
            print(f"FIGURE insertion_{clock}_{corner.lower()}_{slug}_max_ps {max(values):.1f}")

        print(f"\nClock skew as the clock report reads it at {corner}:")
        print(skew_report(log))

        # Skew on the worst path of each endpoint, capture minus launch
        for check, side in (("hold", "hold_paths.tsv"), ("setup", "setup_paths.tsv")):
            rows = read_table(os.path.join(out, side))
            groups = {}
            for row in rows:
                start = instance_of(row["startpoint"])
                end = instance_of(row["endpoint"])
                if start not in late or end not in late or start == end:
                    continue
                pin = row["endpoint"].rsplit("/", 1)[-1]
                kind = "scan links (SI)" if pin == "SI" else "macro pins" if end not in netlist.masters or \
                    netlist.masters[end].startswith("fake") else f"{pin} pins"
                if row["start_clock"] != row["end_clock"]:
                    continue
                skew = middle[end] - middle[start] if check == "hold" else middle[start] - middle[end]
                groups.setdefault(kind, []).append((skew, float(row["slack_ps"]), start, end))
            print(f"\nSkew at {corner} on the worst {check} path of each register endpoint "
                  f"({'capture minus launch' if check == 'hold' else 'launch minus capture'}, ps, midway between early and late)")
            print(f"{'endpoints':<18} {'paths':>6} {'min':>8} {'median':>8} {'p95':>8} {'max':>8}  worst slack")
            for kind, items in sorted(groups.items(), key=lambda entry: -len(entry[1])):
                skews = [item[0] for item in items]
                worst = min(items, key=lambda item: item[1])
                print(f"{kind:<18} {len(items):>6} {min(skews):>8.1f} {statistics.median(skews):>8.1f} "
                      f"{percentile(skews, 0.95):>8.1f} {max(skews):>8.1f}  {worst[1]:.1f} ps at {worst[3]}")
            every = [item for items in groups.values() for item in items]
            if every:
                largest = max(every, key=lambda item: item[0])
                print(f"largest: {largest[0]:.1f} ps from {largest[2]} to {largest[3]} (slack {largest[1]:.1f} ps)")
                print(f"FIGURE pair_skew_{check}_{corner.lower()}_max_ps {largest[0]:.1f}")
                print(f"FIGURE pair_skew_{check}_{corner.lower()}_median_ps {statistics.median(item[0] for item in every):.1f}")

    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
