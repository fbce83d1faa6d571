#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys

# Keep the source folder free of bytecode
sys.dont_write_bytecode = True

from gated_flops import (BUFFER, CLOCK_GATE, FLOP, INVERTER, ROOT, Netlist, NetlistError,
                         delayed_copy, kit_model_files,
                         project_model_files, trace_clock)

SCAN_FLOP = re.compile(r"^SDF")


def follow(netlist, key, inversions):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [(key, inversions)]
    seen = set()
    while pending:
        key, inversions = pending.pop()
        if key in seen:
            continue
        seen.add(key)
        for load in netlist.loads.get(key, []):
            if load[0] == "port":
                found.append(("port", load[1], inversions))
                continue
            leaf, pin = load[1], load[2]
            cell = netlist.cell_of(leaf)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", leaf, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.net(leaf, "Y"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.net(leaf, "Y"), inversions + 1))
    return found


def trace_chain(netlist, chain):
    """Flops from scan_in[chain] to scan_out[chain], and the inversions on the way."""
    start = [bit for bit in netlist.port_bits.get("scan_in", []) if bit[1][1] == chain]
    if not start:
        return None, 0, f"no port scan_in[{chain}]"
    key = netlist.find(start[0])
    flops = []
    inversions = 0
    visited = set()
    while True:
        targets = follow(netlist, key, inversions)
        targets = [target for target in targets if target[0] == "flop" or target[1].startswith("scan_out")]
        if not targets:
            return flops, inversions, f"ends after {len(flops)} flops with no scan input or scan_out"
        if len(targets) > 1:
            names = [netlist.leaves[target[1]][0] if target[0] == "flop" else target[1] for target in targets[:4]]
            return flops, inversions, f"forks after {len(flops)} flops into {names}"
        kind, target, inversions = targets[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, inversions, f"ends at {target}"
            return flops, inversions, None
        if target in visited:
            return flops, inversions, "loops"
        visited.add(target)
        flops.append(target)
        output = "QN" if netlist.net(target, "QN") is not None else "Q"
        inversions += 1 if output == "QN" else 0
        key = netlist.net(target, output)


def best_alignment(shifted, observed, longest):
    """Smallest delay and polarity at which the output repeats the input."""
    for length in range(1, longest + 1):
        tail = observed[length:]
        if len(tail) < 16 or "x" in tail:
            continue
        for polarity in (0, 1):
            expected = "".join(str(int(bit) ^ polarity) for bit in shifted[:len(tail)])
            if tail == expected:
                return length, polarity
    return None, None


def write_harness(netlist, path, clocks):
    """Wrap the netlist so that the testbench sees only the shift ports."""
    top = netlist.modules[netlist.top]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_dut (",
             "  input  logic       clock,", "  input  logic       scan_en,",
             "  input  logic [7:0] scan_in,", "  output logic [7:0] scan_out", ");", ""]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            # Hold resets inactive and every other input low
            level = "'1" if re.search(r"(rst|reset)n?(_n)?$", port, re.I) else "'0"
            connections.append(f".{port}({level})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {netlist.top} u_netlist (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    simulator = os.environ.get("GATE_SIM", os.path.join(ROOT, "tools", "gate_sim.sh"))

    print(f"scan_shift: reading {arguments.netlist}", flush=True)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"scan_shift: {error}")
        print("FAIL")
        return 1
    if netlist.unknown:
        print(f"scan_shift: no model for cells {sorted(netlist.unknown)[:10]}")
        print("FAIL")
        return 1

    # Trace the chains in the netlist
    failed = False
    expected = {}
    chained = set()
    for chain in range(arguments.chains):
        flops, inversions, fault = trace_chain(netlist, chain)
        chained.update(flops or [])
        if fault:
            print(f"scan_shift: chain {chain} {fault}")
            failed = True
            continue
        expected[chain] = (len(flops), inversions % 2)
        print(f"scan_shift: chain {chain} has {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    scan_flops = [leaf for leaf in range(len(netlist.leaves)) if SCAN_FLOP.match(netlist.cell_of(leaf))]
    plain_flops = [leaf for leaf in range(len(netlist.leaves))
                   if FLOP.match(netlist.cell_of(leaf)) and not SCAN_FLOP.match(netlist.cell_of(leaf))]
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_chained_flops {len(chained)}")
    print(f"FIGURE scan_plain_flops {len(plain_flops)}")
    # Check that every clock gate opens in shift
    closed = []
    spare_gates = 0
    for leaf in range(len(netlist.leaves)):
        if not CLOCK_GATE.match(netlist.cell_of(leaf)):
            continue
        # Spare clock gates have every input tied low by the spare cell plan and gate no flop
        if netlist.leaves[leaf][0].startswith("spare_"):
            spare_gates += 1
            continue
        key = netlist.net(leaf, "SE")
        while key is not None:
            driver = netlist.drivers.get(key)
            if driver and driver[0] == "cell" and BUFFER.match(netlist.cell_of(driver[1])):
                key = netlist.net(driver[1], "A")
                continue
            break
        if not (driver and driver[0] == "port" and driver[1] == "scan_en"):
            closed.append(netlist.leaves[leaf][0])
    print(f"FIGURE scan_gates_off_scan_en {len(closed)}")
    print(f"FIGURE scan_spare_gates {spare_gates}")
    if closed:
        print(f"scan_shift: {len(closed)} clock gates take their SE pin from elsewhere than scan_en,"
              f" for example {closed[0]}")
        failed = True

    if not expected:
        print("scan_shift: no chain to simulate")
        print("FAIL")
        return 1

    # Prepare the simulation
    os.makedirs(arguments.out, exist_ok=True)
    clocks = set()
    for leaf in scan_flops:
        root, gates, fault = trace_clock(netlist, leaf)
        if root:
            clocks.add(root)
    print(f"scan_shift: clocks {sorted(clocks)} at 10 ns")
    text, delayed = delayed_copy(netlist, 0.02)
    netlist_copy = os.path.join(arguments.out, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    print(f"scan_shift: {delayed} register outputs delayed by 20 ps in {netlist_copy}")
    harness = os.path.join(arguments.out, "harness.sv")
    write_harness(netlist, harness, clocks)
    sources = os.path.join(arguments.out, "sources.f")
    with open(sources, "w") as handle:
        handle.write("\n".join([os.path.join(ROOT, "scripts", "scan_shift_tb.sv"), harness, netlist_copy]
                               + project_model_files()) + "\n")
    libraries = os.path.join(arguments.out, "libraries.f")
    with open(libraries, "w") as handle:
        handle.write("\n".join(kit_model_files()) + "\n")

    longest = max(length for length, polarity in expected.values())
    cycles = 2 * longest + 64
    command = [simulator, sources, libraries, "scan_shift_tb", f"+cycles={cycles}", f"+seed={arguments.seed}"]
    print(f"scan_shift: {' '.join(command)}", flush=True)
    log = os.path.join(arguments.out, "sim.log")
    try:
        result = subprocess.run(command, cwd=arguments.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: simulator did not run: {error}")
        print("FAIL")
        return 1
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        print(f"scan_shift: simulator exited {result.returncode}, log in {log}")
        print("FAIL")
        return 1

    # Align each chain's output with its input
    streams = {}
    for match in re.finditer(r"^CHAIN (\d+) (IN|OUT) ([01x]*)\s*$", result.stdout, re.M):
        streams[(int(match.group(1)), match.group(2))] = match.group(3)
    print(f"{'chain':>5} {'netlist':>8} {'shifted':>8} {'polarity':>9}  result")
    lengths = {}
    for chain in range(arguments.chains):
        if chain not in expected:
            print(f"{chain:>5} {'broken':>8} {'-':>8} {'-':>9}  FAIL")
            lengths[chain] = 0
            continue
        length, polarity = expected[chain]
        shifted = streams.get((chain, "IN"))
        observed = streams.get((chain, "OUT"))
        if shifted is None or observed is None or len(observed) != cycles:
            print(f"{chain:>5} {length:>8} {'-':>8} {'-':>9}  FAIL (no output from the simulation)")
            failed = True
            continue
        measured, seen_polarity = best_alignment(shifted, observed, cycles - 32)
        good = measured == length and seen_polarity == polarity
        failed |= not good
        label = "-" if seen_polarity is None else ("inverted" if seen_polarity else "true")
        print(f"{chain:>5} {length:>8} {measured if measured else '-':>8} {label:>9}  {'ok' if good else 'FAIL'}")
        lengths[chain] = measured or 0

    for chain, length in lengths.items():
        print(f"FIGURE scan_chain{chain}_length {length}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
