#!/usr/bin/env python3
# Idle power against full load

import argparse
import json
import os
import re
import subprocess
import sys

# Keep the source folder free of bytecode
sys.dont_write_bytecode = True

from gated_flops import (ROOT, Netlist, NetlistError, delayed_copy,
                         kit_model_files, project_model_files)
from clock_report import corner_libraries

TIMESCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise ValueError(f"{path} names no bench")
    return design, bench


def split_windows(source, windows, folder):
    """Cut one VCD into a file for each window, each opening with every value as it stood."""
    header = []
    values = {}
    outputs = {}
    state = {name: "waiting" for name in windows}
    time = 0

    def open_window(name, start):
        handle = open(os.path.join(folder, f"{name}.vcd"), "w")
        handle.write("".join(header))
        handle.write(f"#{start}\n$dumpvars\n")
        for identifier, value in values.items():
            handle.write(f"{value} {identifier}\n" if value[0] in "bBrR" else f"{value}{identifier}\n")
        handle.write("$end\n")
        outputs[name] = handle
        state[name] = "open"

    def close_window(name, end):
        outputs[name].write(f"#{end}\n")
        outputs[name].close()
        state[name] = "closed"

    with open(source) as vcd:
        # Copy the header
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
        if not match:
            raise ValueError("the VCD has no timescale")
        scale = int(match.group(1)) * TIMESCALE[match.group(2)]
        ticks = {name: (round(start * 1e-9 / scale), round(end * 1e-9 / scale))
                 for name, (start, end) in windows.items()}

        # Replay the changes
        for line in vcd:
            if not line.strip():
                continue
            first = line[0]
            if first == "#":
                time = int(line[1:])
                for name, (start, end) in ticks.items():
                    if state[name] == "open" and time >= end:
                        close_window(name, end)
                    if state[name] == "waiting" and time > start:
                        open_window(name, start)
                        if time >= end:
                            close_window(name, end)
                for name in ticks:
                    if state[name] == "open":
                        outputs[name].write(line)
                continue
            if first == "$":
                continue
            if first in "bBrR":
                value, identifier = line.split()
            else:
                value, identifier = first, line[1:].strip()
            values[identifier] = value
            for name in ticks:
                if state[name] == "open":
                    outputs[name].write(line)

    for name, (start, end) in ticks.items():
        if state[name] != "closed":
            raise ValueError(f"the simulation ended at {time * scale * 1e9:.1f} ns, inside the {name} window")


def stdcell_power(report):
    """Total power less macros and pads, in watts."""
    rows = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             report, re.M):
        rows[match.group(1)] = float(match.group(5))
    if "Total" not in rows:
        raise ValueError("no Total row in report_power")
    return rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0), rows


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of full load, at SS")
    parser.add_argument("netlist")
    parser.add_argument("sdc")
    parser.add_argument("--spef", default=None, help="SS parasitics of the same netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--test", default="+test=idle")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "power_idle"))
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    simulator = os.environ.get("GATE_SIM", os.path.join(ROOT, "tools", "gate_sim.sh"))
    estimate = arguments.spef is None

    def fail(message):
        print(f"power_idle: {message}")
        print("FAIL")
        return 1

    for path in (arguments.netlist, arguments.sdc, arguments.design, arguments.spef):
        if path and not os.path.isfile(path):
            return fail(f"no file {path}")
    try:
        design, bench = read_design(arguments.design)
        print(f"power_idle: reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist, design.get("top"))
    except (OSError, ValueError, NetlistError) as error:
        return fail(error)
    if netlist.unknown:
        return fail(f"no model for cells {sorted(netlist.unknown)[:10]}")

    # Keep the netlist as read, so that a rebuild during the run can't mix two netlists
    snapshot = os.path.join(arguments.out, "netlist_read.v")
    with open(snapshot, "w") as handle:
        handle.write(netlist.text)

    # Write the simulation copy and the dump module
    text, delayed = delayed_copy(netlist, 0.02)
    netlist_copy = os.path.join(arguments.out, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    print(f"power_idle: {delayed} register outputs delayed by 20 ps in {netlist_copy}")
    vcd = os.path.join(arguments.out, "activity.vcd")
    depth = 2 + max(path.count("/") for path, cell, pins, ports in netlist.leaves)
    dump = os.path.join(arguments.out, "power_idle_dump.sv")
    with open(dump, "w") as handle:
        handle.write(f"// Activity dump\n\nmodule power_idle_dump;\n\n  initial begin\n"
                     f"    $dumpfile(\"{vcd}\");\n    $dumpvars({depth}, {bench['top']}.dut);\n  end\n\nendmodule\n")

    # Run the bench on the netlist
    sources = os.path.join(arguments.out, "sources.f")
    with open(sources, "w") as handle:
        words = [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench.get("inc", [])]
        words += [f"+define+{define}" for define in bench.get("defines", [])]
        words += [os.path.join(ROOT, path) for path in bench["files"]]
        words += [netlist_copy, dump] + [path for path in project_model_files() if path not in words]
        handle.write("\n".join(words) + "\n")
    libraries = os.path.join(arguments.out, "libraries.f")
    with open(libraries, "w") as handle:
        handle.write("\n".join(kit_model_files()) + "\n")
    plusargs = arguments.test.split()
    clocks = design.get("clocks") or []
    if clocks and clocks[0].get("period_ns"):
        plusargs.append(f"+period_ns={clocks[0]['period_ns']}")
    command = [simulator, sources, libraries, f"{bench['top']},power_idle_dump", *plusargs]
    print(f"power_idle: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=7200)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"simulator did not run: {error}")
    log = os.path.join(arguments.out, "sim.log")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)\s*$", result.stdout, re.M))
    passed = re.search(r"^BENCH PASS\s*$", result.stdout, re.M) and not re.search(r"BENCH FAIL", result.stdout)
    if result.returncode != 0 or not passed:
        print("\n".join(result.stdout.splitlines()[-15:]))
        return fail(f"the bench did not pass on the netlist (exit {result.returncode}), log in {log}")
    try:
        windows = {name: (float(figures[f"{name}_start_ns"]), float(figures[f"{name}_end_ns"]))
                   for name in ("idle", "load")}
    except (KeyError, ValueError):
        return fail(f"the run printed no idle and load windows, log in {log}")
    for name, (start, end) in windows.items():
        print(f"power_idle: {name} window {start:.1f} to {end:.1f} ns")
        if end <= start:
            return fail(f"the {name} window is empty")

    # Cut the activity into the two windows
    try:
        split_windows(vcd, windows, arguments.out)
    except (OSError, ValueError, StopIteration) as error:
        return fail(f"can't cut {vcd}: {error}")
    os.remove(vcd)

    # Analyse power at SS, both windows at once
    libraries_ss = corner_libraries("SS")
    scope = f"{bench['top']}/dut"
    runs = {}
    for name in windows:
        script = os.path.join(arguments.out, f"{name}.tcl")
        with open(script, "w") as handle:
            handle.write("# Window power at SS\n\n")
            handle.write("".join(f"read_liberty {path}\n" for path in libraries_ss))
            handle.write(f"read_verilog {snapshot}\nlink_design {netlist.top}\n")
            handle.write(f"read_sdc {os.path.abspath(arguments.sdc)}\nset_propagated_clock [all_clocks]\n")
            if not estimate:
                handle.write(f"read_spef {os.path.abspath(arguments.spef)}\n")
            handle.write(f"read_vcd -scope {scope} {os.path.join(arguments.out, name + '.vcd')}\n")
            handle.write("report_activity_annotation\nreport_power -digits 6\n")
        print(f"power_idle: analysing the {name} window", flush=True)
        log = open(os.path.join(arguments.out, f"{name}.log"), "w+")
        try:
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                       cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return fail(f"timing analysis did not run: {error}")
        runs[name] = (process, log)

    power = {}
    for name, (process, log) in runs.items():
        try:
            code = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            return fail(f"timing analysis of the {name} window timed out")
        log.seek(0)
        report = log.read()
        log.close()
        if code != 0 or re.search(r"^Error", report, re.M):
            print("\n".join(line for line in report.splitlines() if line.startswith("Error"))[:2000])
            return fail(f"timing analysis failed on the {name} window")
        annotated = re.search(r"Annotated (\d+) pin activities", report)
        missing = re.search(r"^unannotated\s+(\d+)", report, re.M)
        print(f"power_idle: {annotated.group(1) if annotated else 'no'} pins annotated from the {name} window,"
              f" {missing.group(1) if missing else 'unknown'} left without activity")
        try:
            power[name], rows = stdcell_power(report)
        except ValueError as error:
            return fail(f"{error} for the {name} window")
        print(f"power_idle: {name} standard-cell power {power[name] * 1e3:.4f} mW"
              f" (macros {rows.get('Macro', 0.0) * 1e3:.4f} mW left out)")

    if power["load"] <= 0.0:
        return fail("full-load power is zero")
    share = 100.0 * power["idle"] / power["load"]
    print(f"FIGURE idle_power_mw {power['idle'] * 1e3:.4f}")
    print(f"FIGURE load_power_mw {power['load'] * 1e3:.4f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    if estimate:
        print("power_idle: note: no parasitics given, so this is an estimate from the netlist alone")
    if share <= arguments.max_pct:
        print("PASS")
        return 0
    print(f"power_idle: above {arguments.max_pct:g}%")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
