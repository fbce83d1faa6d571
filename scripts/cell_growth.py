#!/usr/bin/env python3
# Cell growth from synthesis to the final layout, by cause

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

from layout_netlist import ROOT, Netlist, def_components, def_units, is_macro, is_physical, plain

# Stages in flow order, with the file that holds each
STAGES = [
    ("1_floorplan", "odb"),
    ("2_global_place", "def"),
    ("3_detail_place", "def"),
    ("3_spares", "def"),
    ("4_clock_tree", "odb"),
    ("5_global_route", "odb"),
    ("6_detail_route", "def"),
    ("6_eco", "odb"),
    ("final", "def"),
]
# Builds from before the spare cell plan have no spares stage
OPTIONAL_STAGES = {"3_spares"}
CLOCK_PINS = {"CLK", "clk"}
BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
COARSE_GATE = re.compile(r"[./]u_icg$")
HOLD_CLASSES = ["scan links", "macro input pins", "port paths", "reset wires", "core paths"]
CLOCK_CLASSES = ["above the coarse gates", "below the coarse gates", "below other gates only",
                 "macro clock buffers", "fabric_clk"]


def stage_cells(build, stage, kind, out):
    """{instance: master} of one stage."""
    path = os.path.join(build, f"{stage}.{kind}")
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no file {path}")
    if kind == "def":
        return {name: entry[0] for name, entry in def_components(path).items()}
    listing = os.path.join(out, f"{stage}.cells")
    shell = os.environ.get("PNR_SHELL", "openroad")
    environment = dict(os.environ, STAGE_DB=os.path.abspath(path), STAGE_LIST=listing)
    result = subprocess.run([shell, "-exit", "-no_init", "-threads", "4", os.path.join(ROOT, "scripts", "stage_cells.tcl")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(listing):
        raise RuntimeError(f"{shell} could not list {path}: {result.stdout[-500:]}")
    cells = {}
    with open(listing) as handle:
        for line in handle:
            name, master = line.split()
            cells[plain(name)] = master
    return cells


def logic_cells(cells):
    return {name: master for name, master in cells.items() if not is_physical(master) and not is_macro(master)}


def is_port(netlist, net):
    return re.sub(r"\[\d+\]$", "", net) in netlist.port_nets


def sinks_through_buffers(netlist, inst):
    """Pins that a cell's output reaches through buffers, and the buffers passed."""
    pins = []
    passed = []
    pending = list(netlist.output_nets(inst))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            master = netlist.masters.get(load, "")
            if BUFFER.match(master):
                passed.append(load)
                pending.extend(netlist.output_nets(load))
            else:
                pins.append((load, pin, master))
        if is_port(netlist, net):
            pins.append((net, "port", "port"))
    return pins, passed


def source_through_buffers(netlist, inst, pin):
    """Driver of a pin behind buffers, and the buffers on the way."""
    passed = []
    net = netlist.net_of(inst, pin)
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("port", net), passed
        source, out_pin = driver
        if not BUFFER.match(netlist.masters[source]):
            return (source, out_pin), passed
        passed.append(source)
        net = netlist.net_of(source, "A")
    return (None, None), passed


def first_endpoint(netlist, inst):
    """Unit and pin of the first register, macro or port that a cell's output reaches."""
    pending = list(netlist.output_nets(inst))
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if is_port(netlist, net):
            return ("ports", "output")
        for load, pin in netlist.loads.get(net, []):
            master = netlist.masters.get(load, "")
            if master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")) or is_macro(master):
                unit = load.split(".")[0] if "." in load else re.sub(r"\$.*", "", load)
                return (unit, "macro pins" if is_macro(master) else f"{master[:3]} {pin}")
            pending.extend(netlist.output_nets(load))
    return ("none", "-")


def reset_cone(netlist):
    """Nets in the combinational fan-out of the reset synchronizer's registers."""
    sources = [inst for inst, master in netlist.masters.items()
               if inst.startswith("u_reset_sync.") and SEQUENTIAL.match(master)]
    if not sources:
        raise RuntimeError("no register named u_reset_sync.* in the final netlist")
    pending = [net for inst in sources for net in netlist.output_nets(inst)]
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for load, _pin in netlist.loads.get(net, []):
            master = netlist.masters.get(load, "")
            if SEQUENTIAL.match(master) or is_macro(master):
                continue
            pending.extend(netlist.output_nets(load))
    return nets


def hold_class(name, netlist, reset_nets):
    """Class of one hold buffer, from the pins that it reaches and the wire that it sits on."""
    pins, _ = sinks_through_buffers(netlist, name)
    kinds = {pin for _, pin, _ in pins}
    if kinds == {"SI"}:
        return "scan links"
    if any(is_macro(master) for _, _, master in pins):
        return "macro input pins"
    source, _ = source_through_buffers(netlist, name, "A")
    if "port" in kinds or source[0] == "port":
        return "port paths"
    if netlist.net_of(name, "A") in reset_nets:
        return "reset wires"
    return "core paths"


def clock_root(netlist, inst):
    """Clock port above a clock cell, and the gates passed on the way up."""
    gates = []
    net = netlist.net_of(inst, "A")
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return net, gates
        cell, _pin = driver
        master = netlist.masters[cell]
        if master.startswith("ICG"):
            gates.append(cell)
            net = netlist.net_of(cell, "CLK")
        elif master.startswith(("BUF", "INV", "HB")):
            net = netlist.net_of(cell, "A")
        else:
            return None, gates
    return None, gates


def clock_class(name, netlist):
    root, gates = clock_root(netlist, name)
    if root == "fabric_clk":
        return "fabric_clk"
    if root != "core_clk":
        return None
    if name.startswith("clock_macro_buffer_"):
        return "macro clock buffers"
    pins, _ = sinks_through_buffers(netlist, name)
    if pins and all(is_macro(master) for _, _, master in pins):
        return "macro clock buffers"
    if any(COARSE_GATE.search(gate) for gate in gates):
        return "below the coarse gates"
    if gates:
        return "below other gates only"
    return "above the coarse gates"


def gate_depth(netlist, gate):
    """Cells between a clock gate's clock pin and the clock port."""
    depth = 0
    net = netlist.net_of(gate, "CLK")
    while depth < 100:
        driver = netlist.driver.get(net)
        if driver is None:
            return depth, net
        depth += 1
        cell, _pin = driver
        net = netlist.net_of(cell, "CLK" if netlist.masters[cell].startswith("ICG") else "A")
    return None, net


def classify(name, master, born, netlist):
    """Cause of one new cell, from its name, the stage that made it and its nets."""
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("hold"):
        pins, _ = sinks_through_buffers(netlist, name)
        kinds = {pin for _, pin, _ in pins}
        if kinds == {"SI"}:
            source, _ = source_through_buffers(netlist, name, "A")
            return "hold, scan input to chain head" if source[0] == "port" else "hold, scan links"
        if kinds == {"port"}:
            return "hold, to output ports"
        return "hold, core paths"
    if name.startswith(("clkbuf_", "clkinv_", "clkload", "clock_macro_buffer_")):
        return "clock tree buffers and inverters"
    if name.startswith("port_buffer_"):
        return "port buffers"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("scan_enable_leaf_", "scan_enable_branch_")):
        return "scan-enable tree"
    if name.startswith("scan_link_buffer_"):
        return "scan link buffers"
    pins, _ = sinks_through_buffers(netlist, name)
    if pins and all(pin in CLOCK_PINS for _, pin, _ in pins):
        return "clock tree buffers and inverters"
    if pins and all(pin == "SE" for _, pin, _ in pins):
        return "scan-enable tree"
    if name.startswith(("load_slew", "far_load_buffer_", "wire")):
        return "electrical repair"
    if name.startswith("rebuffer") and born == "2_global_place":
        return "electrical repair"
    if name.startswith(("rebuffer", "remap")):
        return "setup repair"
    return "unclassified"


def removal_cause(stage, master):
    if master.startswith("TIE"):
        return "tie cells"
    return {
        "2_global_place": "electrical repair",
        "3_detail_place": "scan-enable tree",
        "5_global_route": "setup repair",
        "4_clock_tree": "setup repair",
    }.get(stage, "unclassified")


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            inst = row["pin"].rsplit("/", 1)[0]
            arrivals[inst] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
    return arrivals


def quartiles(values):
    if not values:
        return "     -"
    values = sorted(values)
    pick = lambda fraction: values[min(len(values) - 1, int(fraction * len(values)))]
    return (f"{len(values):>6} {pick(0.1):>7.1f} {statistics.median(values):>7.1f} "
            f"{pick(0.9):>7.1f} {values[-1]:>7.1f}")


def main():
    parser = argparse.ArgumentParser(description="Cell growth from synthesis to the final layout, by cause")
    parser.add_argument("build", nargs="?", default=os.environ.get("LAYOUT_DIR", os.path.join(ROOT, "build", "layout")))
    parser.add_argument("--synth", default=os.environ.get("SYNTH_NETLIST"),
                        help="synthesized netlist (default: the build's sibling synth/issue_engine.v)")
    parser.add_argument("--arrivals", help="clock arrivals at FF from clock_sinks.py (FF/arrivals.tsv)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "cell_growth"))
    arguments = parser.parse_args()
    build = arguments.build
    synth_path = arguments.synth or os.path.join(os.path.dirname(os.path.abspath(build)), "synth", "issue_engine.v")
    final_netlist = os.path.join(build, "final.v")
    os.makedirs(arguments.out, exist_ok=True)

    for path in (synth_path, final_netlist, os.path.join(build, "final.def")):
        if not os.path.isfile(path):
            print(f"cell_growth: no file {path}")
            print("FAIL")
            return 1

    # Read both netlists and every stage
    print(f"cell_growth: reading {synth_path} and {final_netlist}", flush=True)
    try:
        synth_all = Netlist(synth_path).masters
        netlist = Netlist(final_netlist)
        netlist.port_nets = set()
        with open(final_netlist) as handle:
            for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", handle.read(), re.M):
                netlist.port_nets.update(plain(name) for name in match.group(1).split(","))
        stages = {}
        for stage, kind in list(STAGES):
            if stage in OPTIONAL_STAGES and not os.path.isfile(os.path.join(build, f"{stage}.{kind}")):
                print(f"cell_growth: no {stage}.{kind}, stage skipped", flush=True)
                STAGES.remove((stage, kind))
                continue
            print(f"cell_growth: listing {stage}.{kind}", flush=True)
            stages[stage] = stage_cells(build, stage, kind, arguments.out)
        placement = def_components(os.path.join(build, "final.def"))
        units = def_units(os.path.join(build, "final.def"))
        reset_nets = reset_cone(netlist)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"cell_growth: {error}")
        print("FAIL")
        return 1

    # Say what each count holds
    synth = logic_cells(synth_all)
    final_all = stages["final"]
    final = logic_cells(final_all)
    kinds = Counter("macros" if is_macro(m) else "taps" if m.startswith("TAPCELL") else
                    "fill and decap" if is_physical(m) else "logic" for m in final_all.values())
    print(f"\nSynthesized netlist: {len(synth_all)} instances, {len(synth)} standard cells and "
          f"{len(synth_all) - len(synth)} macros")
    print(f"Final layout: {len(final_all)} instances: {kinds['logic']} standard cells, {kinds['macros']} macros, "
          f"{kinds['taps']} taps, {kinds['fill and decap']} fill and decap cells")
    growth = len(final) - len(synth)
    print(f"Growth in standard cells, taps, fill and macros aside: {len(final)} - {len(synth)} = {growth}")
    print(f"FIGURE synth_cells {len(synth)}")
    print(f"FIGURE final_cells {len(final)}")
    print(f"FIGURE final_taps {kinds['taps']}")

    # Find the stage that made or removed each cell
    born = {}
    died = {}
    previous = synth
    for stage, _ in STAGES:
        current = logic_cells(stages[stage])
        for name, master in current.items():
            if name not in previous and name not in born:
                born[name] = stage
        for name, master in previous.items():
            if name not in current:
                died[name] = (stage, master)
        previous = current

    # Classify the new cells and the removed ones
    new_cells = {name: final[name] for name in final if name not in synth}
    causes = {}
    for name, master in new_cells.items():
        causes[name] = classify(name, master, born.get(name, "?"), netlist)
    removed = {name: died[name] for name in synth if name not in final}
    removals = Counter(removal_cause(stage, master) for stage, master in removed.values())
    added = Counter(causes.values())

    print(f"\n{'cause':<34} {'added':>7} {'removed':>8} {'net':>7} {'share':>7}")
    order = ["hold, scan links", "hold, scan input to chain head", "hold, core paths", "hold, to output ports",
             "clock tree buffers and inverters", "setup repair", "electrical repair", "scan-enable tree",
             "scan link buffers",
             "port buffers", "spare cells", "tie cells", "unclassified"]
    total = 0
    for cause in order:
        net = added[cause] - removals[cause]
        total += net
        if added[cause] or removals[cause]:
            print(f"{cause:<34} {added[cause]:>7} {removals[cause]:>8} {net:>7} {100.0 * net / growth:>6.1f}%")
            print(f"FIGURE growth_{cause.replace(',', '').replace(' ', '_').replace('-', '_')} {net}")
    print(f"{'total':<34} {sum(added.values()):>7} {sum(removals.values()):>8} {total:>7} {100.0 * total / growth:>6.1f}%")
    print(f"Taps: {kinds['taps']} (placed at the floorplan, in neither count)")
    if total != growth:
        print(f"cell_growth: the classes add up to {total}, not {growth}")
        print("FAIL")
        return 1

    # Show where each class came in
    print("\nAdded cells by the stage that made them")
    by_stage = defaultdict(Counter)
    for name, cause in causes.items():
        by_stage[cause][born.get(name, "?")] += 1
    for cause in order:
        if by_stage[cause]:
            print(f"  {cause:<34} " + ", ".join(f"{stage} {count}" for stage, count in sorted(by_stage[cause].items())))
    print("Removed synthesized cells by the stage that removed them")
    for stage, count in sorted(Counter(stage for stage, _ in removed.values()).items()):
        masters = Counter(re.sub(r"_ASAP7.*", "", master) for s, master in removed.values() if s == stage)
        print(f"  {stage:<16} {count:>5}  " + ", ".join(f"{m} {c}" for m, c in masters.most_common(6)))
    core = Counter()
    for name, cause in causes.items():
        if cause == "hold, core paths":
            endpoint = first_endpoint(netlist, name)
            core[endpoint] += 1
    print("Core-path hold buffers by the first endpoint that they reach (unit, pin)")
    for (unit, pin), count in core.most_common(12):
        print(f"  {unit:<28} {pin:<12} {count:>6}")
    unclassified = sorted(name for name, cause in causes.items() if cause == "unclassified")
    print(f"Unclassified cells: {len(unclassified)}" + (": " + ", ".join(unclassified[:40]) if unclassified else ""))

    # Sort the hold buffers by the path that they serve
    holds = [name for name, cause in causes.items() if cause.startswith("hold")]
    hold_classes = {name: hold_class(name, netlist, reset_nets) for name in holds}
    print(f"\nHold buffers by class ({len(holds)}; reset wires are buffers whose input net lies in the "
          f"combinational fan-out of u_reset_sync.*, {len(reset_nets)} nets)")
    stage_names = [stage for stage, _ in STAGES]
    print(f"  {'class':<20} {'count':>6} {'pins':>6}  by stage")
    for kind in HOLD_CLASSES:
        members = [name for name in holds if hold_classes[name] == kind]
        stages_seen = Counter(born.get(name, "?") for name in members)
        pins = set()
        for name in members:
            pins.update((load, pin) for load, pin, _ in sinks_through_buffers(netlist, name)[0])
        print(f"  {kind:<20} {len(members):>6} {len(pins):>6}  " +
              ", ".join(f"{stage} {stages_seen[stage]}" for stage in stage_names if stages_seen[stage]))
        print(f"FIGURE hold_{kind.replace(' ', '_')} {len(members)}")
        print(f"FIGURE hold_{kind.replace(' ', '_')}_pins {len(pins)}")
        for stage in stage_names:
            if stages_seen[stage]:
                print(f"FIGURE hold_{kind.replace(' ', '_')}_{stage} {stages_seen[stage]}")

    # Sort the repair buffers by kind and stage
    print("\nRepair cells by kind and stage (added, before removals)")
    for kind in ("electrical repair", "setup repair"):
        members = [name for name, cause in causes.items() if cause == kind]
        prefixes = Counter(re.sub(r"\d+$", "", name) for name in members)
        stages_seen = Counter(born.get(name, "?") for name in members)
        print(f"  {kind:<20} {len(members):>6}  " +
              ", ".join(f"{stage} {stages_seen[stage]}" for stage in stage_names if stages_seen[stage]) +
              "; names " + ", ".join(f"{prefix}* {count}" for prefix, count in prefixes.most_common(4)))

    # Sort the clock tree cells by their place in the tree
    clocks = [name for name, cause in causes.items() if cause == "clock tree buffers and inverters"]
    clock_classes = {name: clock_class(name, netlist) for name in clocks}
    lost = sorted(name for name, kind in clock_classes.items() if kind is None)
    print(f"\nClock tree cells by place ({len(clocks)})")
    for kind in CLOCK_CLASSES:
        count = sum(1 for value in clock_classes.values() if value == kind)
        print(f"  {kind:<24} {count:>6}")
        print(f"FIGURE clock_{kind.replace(' ', '_')} {count}")
    trunk = [name for name, kind in clock_classes.items() if kind == "above the coarse gates"]
    gate_only = 0
    for name in trunk:
        pins, _ = sinks_through_buffers(netlist, name)
        if pins and all(COARSE_GATE.search(load) for load, _, _ in pins):
            gate_only += 1
    print(f"  trunk cells that reach coarse gates only: {gate_only}")
    print(f"FIGURE clock_trunk_to_coarse_gates_only {gate_only}")
    per_gate = Counter()
    for name, kind in clock_classes.items():
        if kind in ("below the coarse gates", "below other gates only"):
            _, gates_above = clock_root(netlist, name)
            per_gate[gates_above[0]] += 1
    all_gates = [name for name, master in netlist.masters.items()
                 if master.startswith("ICG") and not name.startswith("spare_")]
    sizes = Counter(min(count, 4) for count in per_gate.values())
    print(f"  gated subtrees: {len(per_gate)} of {len(all_gates)} clock gates drive tree cells of their own; "
          "cells per gate " + ", ".join(f"{k if k < 4 else '4+'}: {sizes[k]}" for k in sorted(sizes)))
    print(f"FIGURE clock_gates_with_subtree {len(per_gate)}")

    # List each coarse gate with its depth below the port
    gates = sorted(name for name, master in netlist.masters.items()
                   if COARSE_GATE.search(name) and master.startswith("ICG"))
    depths = Counter()
    print(f"\nCoarse gates ({len(gates)}), cells between the clock port and the gate")
    for gate in gates:
        depth, root = gate_depth(netlist, gate)
        depths[depth] += 1
        print(f"  {gate:<44} {netlist.masters[gate]:<20} depth {depth} from {root}")
    print("  " + ", ".join(f"{count} at depth {depth}" for depth, count in sorted(depths.items(), key=str)))
    for depth, count in sorted(depths.items(), key=str):
        print(f"FIGURE coarse_gates_depth_{depth} {count}")
    if lost or None in depths:
        print(f"cell_growth: clock cells with no clock port above them: {', '.join(lost[:20])}")
        print("FAIL")
        return 1

    # Measure the scan links and where the hold buffers sit on them
    arrivals = read_arrivals(arguments.arrivals) if arguments.arrivals else {}
    if arguments.arrivals and not arrivals:
        print(f"cell_growth: no arrivals in {arguments.arrivals}")
        print("FAIL")
        return 1
    links = []
    for inst, master in netlist.masters.items():
        if not master.startswith("SDF"):
            continue
        (source, _pin), passed = source_through_buffers(netlist, inst, "SI")
        if source is None or source == "port" or source not in placement:
            continue
        holds = sum(1 for buffer in passed if buffer.startswith("hold"))
        _, x0, y0 = placement[source]
        _, x1, y1 = placement[inst]
        length = (abs(x1 - x0) + abs(y1 - y0)) / units
        same_leaf = netlist.net_of(source, "CLK") == netlist.net_of(inst, "CLK")
        skew = arrivals[inst] - arrivals[source] if source in arrivals and inst in arrivals else None
        links.append((source, inst, length, holds, same_leaf, skew))
    with open(os.path.join(arguments.out, "scan_links.tsv"), "w") as handle:
        handle.write("launch\tcapture\tlength_um\thold_buffers\tsame_leaf\tskew_ff_ps\n")
        for link in links:
            handle.write("\t".join(str(value) for value in link) + "\n")

    buffered = [link for link in links if link[3] > 0]
    print(f"\nScan links: {len(links)}, {len(buffered)} with hold buffers "
          f"({sum(link[3] for link in links)} buffers, up to {max((link[3] for link in links), default=0)} on one link)")
    print(f"{'links':<34} {'count':>6} {'p10':>7} {'median':>7} {'p90':>7} {'max':>7}")
    print(f"{'length (um), with hold buffers':<34} {quartiles([l[2] for l in buffered])}")
    print(f"{'length (um), without':<34} {quartiles([l[2] for l in links if l[3] == 0])}")
    per_count = Counter(min(link[3], 6) for link in links)
    print("hold buffers per link: " + ", ".join(f"{k if k < 6 else '6+'}: {per_count[k]}" for k in sorted(per_count)))
    same = [link for link in links if link[4]]
    print(f"links within one clock leaf: {len(same)}, {sum(1 for l in same if l[3])} of them with hold buffers "
          f"({sum(l[3] for l in same)} buffers); across leaves: {len(links) - len(same)}, "
          f"{sum(1 for l in links if not l[4] and l[3])} with hold buffers ({sum(l[3] for l in links if not l[4])} buffers)")
    if arrivals:
        print(f"{'skew at FF (ps), with hold buffers':<34} {quartiles([l[5] for l in buffered if l[5] is not None])}")
        print(f"{'skew at FF (ps), without':<34} {quartiles([l[5] for l in links if l[3] == 0 and l[5] is not None])}")
        for low, high in ((-1e9, 0), (0, 10), (10, 20), (20, 40), (40, 1e9)):
            group = [l for l in links if l[5] is not None and low <= l[5] < high]
            label = f"skew {'' if low < -1e8 else f'{low:g}'}..{'' if high > 1e8 else f'{high:g}'} ps"
            print(f"  {label:<18} {len(group):>6} links, {sum(1 for l in group if l[3]):>5} buffered, "
                  f"{sum(l[3] for l in group):>5} buffers")
    print(f"FIGURE scan_links {len(links)}")
    print(f"FIGURE scan_links_buffered {len(buffered)}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
