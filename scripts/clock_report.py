#!/usr/bin/env python3
# Clock skew and insertion delay by corner

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FileNotFoundError("FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def macro_views(kind):
    """Macro views from the project's kit set-up, else the installed kit."""
    suffix = {"lef": "lef", "lib": "lib"}[kind]
    views = sorted(glob.glob(os.path.join(ROOT, "build", "kit", kind, f"*.{suffix}")))
    if views:
        return views
    folder = "lef" if kind == "lef" else os.path.join("lib", "NLDM")
    return sorted(glob.glob(os.path.join(platform(), folder, f"fake*.{suffix}")))


def corner_libraries(corner):
    libraries = sorted(glob.glob(os.path.join(platform(), "lib", "NLDM", f"asap7sc7p5t_*_{corner}_nldm_2*.lib*")))
    libraries = [path for path in libraries if "_SRAM_" not in path]
    if not libraries:
        raise FileNotFoundError(f"no {corner} libraries in the kit")
    return libraries + macro_views("lib")


def layout_lefs():
    lefs = [os.path.join(platform(), "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform(), "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    return lefs + macro_views("lef")


def parse_report(text, clocks):
    unit = re.search(r"^\s*time\s+1(fs|ps|ns)\s*$", text, re.M)
    if not unit:
        raise ValueError("no time unit in the report")
    scale = UNITS[unit.group(1)]
    sections = dict(re.findall(r"^CLOCK section (\w+)\n(.*?)(?=^CLOCK )", text, re.M | re.S))
    if set(sections) != {"latency", "setup", "hold"}:
        raise ValueError("the report is incomplete")
    blocks = {}
    for section, body in sections.items():
        for clock, block in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", body, re.M | re.S):
            blocks[(section, clock)] = block
    figures = {}
    for clock in clocks:
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", blocks.get(("latency", clock), ""), re.M)
        setup = re.search(r"^\s*(-?[\d.]+)\s+setup skew\s*$", blocks.get(("setup", clock), ""), re.M)
        hold = re.search(r"^\s*(-?[\d.]+)\s+hold skew\s*$", blocks.get(("hold", clock), ""), re.M)
        if not (latency and setup and hold):
            raise ValueError(f"can't read the latency and skew of {clock}")
        figures[clock] = {
            "insertion_min_ps": float(latency.group(1)) * scale,
            "insertion_max_ps": float(latency.group(2)) * scale,
            "skew_setup_ps": float(setup.group(1)) * scale,
            "skew_hold_ps": float(hold.group(1)) * scale,
        }
    return figures


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay at SS and FF")
    parser.add_argument("database", help="post-tree or final layout, .def (or .odb for the router's own shell)")
    parser.add_argument("sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--clocks", default="core_clk,fabric_clk")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock_report"))
    arguments = parser.parse_args()

    shell = os.environ.get("PNR_SHELL", "openroad")
    clocks = arguments.clocks.split(",")
    spefs = dict(entry.split("=", 1) for entry in arguments.spef)
    os.makedirs(arguments.out, exist_ok=True)
    failed = False

    for path in (arguments.database, arguments.sdc, *spefs.values()):
        if not os.path.isfile(path):
            print(f"clock_report: no file {path}")
            print("FAIL")
            return 1

    for corner in arguments.corners.split(","):
        print(f"clock_report: {corner} on {arguments.database}", flush=True)
        try:
            environment = dict(os.environ,
                               CLOCK_DB=os.path.abspath(arguments.database),
                               CLOCK_SDC=os.path.abspath(arguments.sdc),
                               CLOCK_SPEF=os.path.abspath(spefs[corner]) if corner in spefs else "",
                               CLOCK_LEFS=" ".join(layout_lefs()),
                               CLOCK_LIBS=" ".join(corner_libraries(corner)))
        except FileNotFoundError as error:
            print(f"clock_report: {error}")
            print("FAIL")
            return 1
        log = os.path.join(arguments.out, f"{corner}.log")
        command = [shell, "-exit", "-no_init", "-threads", "4", os.path.join(ROOT, "scripts", "clock_report.tcl")]
        try:
            result = subprocess.run(command, env=environment, cwd=arguments.out, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"clock_report: {shell} did not run: {error}")
            print("FAIL")
            return 1
        with open(log, "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0 or "CLOCK done" not in result.stdout:
            print("\n".join(line for line in result.stdout.splitlines() if "ERROR" in line)[-2000:])
            print(f"clock_report: {shell} failed at {corner}, log in {log}")
            print("FAIL")
            return 1
        try:
            figures = parse_report(result.stdout, clocks)
        except ValueError as error:
            print(f"clock_report: {error}, log in {log}")
            print("FAIL")
            return 1

        if "CLOCK parasitics placement" in result.stdout:
            print(f"clock_report: note: {corner} wires estimated from placement, no SPEF given")
        print(f"{'clock':<12} {'corner':<6} {'insertion min':>14} {'insertion max':>14} {'setup skew':>11} {'hold skew':>10}")
        for clock, values in figures.items():
            print(f"{clock:<12} {corner:<6} {values['insertion_min_ps']:>11.1f} ps {values['insertion_max_ps']:>11.1f} ps"
                  f" {values['skew_setup_ps']:>8.1f} ps {values['skew_hold_ps']:>7.1f} ps")
        for clock, values in figures.items():
            for key, value in values.items():
                print(f"FIGURE clock_{clock}_{corner.lower()}_{key} {value:.1f}")
            # An ideal clock reads zero insertion, which means the tree is missing.
            if values["insertion_max_ps"] <= 0.0:
                print(f"clock_report: {clock} has no insertion delay at {corner}, so the layout has no clock tree")
                failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
