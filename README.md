# SHIELD-MAP issue engine

The issue engine is the control half of one match-action processor in a
switch chip, where it is placed 48 times. It holds 32 packet contexts and the
processor's program, and every 1.111 ns core cycle it picks up to two match
lookups and one action word for the datapath beside it. A scoreboard of
completion and pending-write vectors holds each match until its predecessor
tables are done and no issued action still owes a field of its key. The
block is one flat level on ASAP7, with eight 256x128 SRAMs for the 512x512
action store (which replace the withdrawn 256x256 shape) and two 64x256
descriptor copies.

![Floorplan of the issue engine](doc/layout.png)

The floorplan of release 1.2, 176 um east-west by 261 um north-south: the
action store's eight SRAMs (grey) in the north-east with the bank-mux fences
in their two channels and the output fence along the east edge, the two
descriptor SRAMs in the south-west, the placed cells coloured by unit
(scoreboard green, context manager amber, result queue orange, slot table
blue, descriptor registers light blue, action store pink, program loader
yellow, AHB slave brown), and the 49 spare cell groups as white squares.
In red, the wires of the 22 nets that release 1.2's metal-only change
routed, and the two spare groups that it uses. Pin ticks show the datapath
on the east edge (red), the memory crossbar on the north edge (blue), the
packet distributor (green) and AHB-Lite (brown) on the west edge, and
clocks, reset and scan on the south edge (black). The picture is drawn by
`make floorplan-picture PICTURE_NETS=build/layout/9_eco_nets.txt` from the
final DEF.

## Targets and results

This is **release 1.2**, commit 0a42884: the build inputs of commit
37b9abf with the recorded sign-off figures of its build; later commits
change only documents and records. Release 1.2 adds `ERROR` bit 7,
`credit_overflow`, which flags a credit that returns while all 131 are free
(a duplicate crossbar result, at the latest when the engine drains). It is
made as a fix after tape-out is made: in metal alone, on 11 of release
1.1's spare cells, with release 1.1's cells, places, outline, ports, pins
and supply straps unchanged. The figures come from its release build,
layout L2: `make -j2 signoff SIGNOFF_FLAGS=--record` in a clean checkout of
commit 0a42884 with an empty build folder, which synthesized the changed
RTL, rebuilt release 1.1 from its commit byte for byte, applied the ECO
file, ran the whole sign-off in both modes and the project's scripts, and
wrote a `runs/signoff.csv` equal, byte for byte, to the one that layout L
(commit 37b9abf) had recorded; then `signoff run --release` and `make
handoff` on the same build. L's own release run was cut off by a machine
shutdown before its timing audits had ended
([runs/release_1_2.rst](runs/release_1_2.rst),
[runs/signoff.csv](runs/signoff.csv)). Release 1.1's figures stay in
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_1.1_signoff.csv](runs/release_1.1_signoff.csv), and release
1.0's in [runs/release.rst](runs/release.rst). Figures that pass through
the SRAMs rest on their typical-only views and are estimates.

| Target (specification) | Release 1.2 (layouts L and L2) | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +64.2 ps (release 1.1: +64.0) | yes |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +12.5 ps at FF in both modes (release 1.1: +12.5) | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps | 55.1 ps, one leaf (unchanged) | yes |
| Port registers within 55.6 ps of the mean clock arrival | 42.8 ps at SS, 37.3 ps at FF (unchanged) | yes |
| Metal-only change on release 1.1 (sign-off's frozen check: base layers, ports, pins, pin order, outline, V7 to M9) | 0 changes; 0 cells added, removed, resized or moved; 22 nets routed again | yes |
| Port arcs within the 2 ps of release 1.1's that the ECO plan states | at most 1.1 ps (SS), 0.7 ps (TT), 0.9 ps (FF) | yes |
| `ERROR.credit_overflow` on the RTL and the final netlist | set by a duplicate on an idle engine and in full traffic, cleared by a write of 1 and by the core reset, set wins over a clear; the stray run fails on release 1.1's RTL | yes |
| Spare cells: every unit and fence, every register within 35 um, no floating input | 49 groups, 833 cells, 11 in use in two groups, farthest register 32.4 um | yes |
| About 50,000 cells | 57,879 synthesized at 32 contexts, 73,274 in the final netlist with the spares | about, 16% over |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| Outline frozen at RTL freeze, die area at most 46,000 um2 | 175.986 x 261.360 um, 45,996 um2 | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 99.0% (spare flops counted apart) | yes |
| Idle standard-cell power at most 15% of full load | 4.46% (release 1.1: 4.45%) | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 1.04% on VDD (unchanged) | yes |
| One packet per 12 cycles sustained | 12.00 cycles with one match a cycle at the maximum crossbar latency of 100 cycles, 11.94 with latencies drawn from 1 to 100 out of order, 9.7 on the workload | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | pass; coverage and the drawn mutants pass; 18 of 18 mutants of the changed lines caught | yes |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |

## Status

Release 1.2 is **signed off**. In layout L2, a clean checkout of commit
0a42884 with an empty build folder, `make signoff` ended
`SIGNOFF PASS issue_engine: 30 passed`, and the release run
(`signoff run --release`) on the same build ended
`SIGNOFF PASS issue_engine: 31 passed` with its record check
([runs/release_1_2_signoff.txt](runs/release_1_2_signoff.txt)). Both
passed sign-off's frozen check against release 1.1's final layout, which
the same build rebuilt from commit 2e69aea byte for byte: 0 changes on the
base layers, ports, pins, pin order, outline, V7, M8, V8 and M9; 0 cells
added, removed, resized or moved; 22 nets routed again. The project's nine
scripts pass on the final netlist, the spare map among them; the hand-off
views were built from that build with `THREADS=4` and pass their checks,
the port arcs against release 1.1's among them; and
[signoff/pending](signoff/pending) is empty. Local CI of commit 0a42884
passed its 17 steps in 13.9 minutes with an empty HOME. Layout L, the
first clean build of the same build inputs (commit 37b9abf), recorded the
same figures, but its release run was cut off by a machine shutdown and
gave no verdict. The comparison with release 1.1 is in
[runs/release_1_2.rst](runs/release_1_2.rst).

These items stay open or listed:

- **Spare flop unscanned.** The flop that holds `ERROR` bit 7 is in no scan
  chain, so scan test neither loads nor observes it; its next-state gates
  are covered only by functional patterns.
- **What the bit misses.** The bit is set when the count would pass 131,
  not when the duplicate arrives: the duplicate's action word still leaves
  and the action is applied twice, and until the set the engine can have
  more than 131 matches in flight.
- **Touched nets routed whole.** The ECO stage routes each of the 22 nets
  again as a whole, the clock leaf and eight tapped nets among them, not
  release 1.1's routes with a branch added. The read data of bit 7 lost
  48.7 ps of setup slack and keeps 103.2 ps.
- **Tree stage's hold buffers.** Release 1.1's tree stage put thirteen hold
  buffers on the reset wire into `u_action_store.out_context_q[3]`; sign-off
  needs none of them. [runs/tree_hold.rst](runs/tree_hold.rst) gives the
  cause as far as it could be traced and the flow changes for the next
  base-layer release; a metal-only release keeps them.
- **Clock slew margin.** One leaf carries a single register over 130 um of
  wire, which puts the clock slew at TT at 55.1 ps of the 60 ps allowed.
- **Mutants.** Two of the 50 drawn survive, as in release 1.1. Survivor 21,
  the port-0 term of the queue's overflow error, can never be true: `make
  formal` proves that the queue never holds 128 entries. Survivor 98 forces
  the write enable of the queue's first free entry, which by the same proved
  invariants is never read before it is written again; that argument is
  reasoning over the proof, since a direct proof of the mutant did not
  finish ([runs/release.rst](runs/release.rst)).
- **Coarse clock gates.** 24 of the 35 coarse gates stand six cells below
  the clock port, nine five and two two, not the planned two or three.
- **Cell count.** 57,879 synthesized cells, 16% above the planned 50,000,
  because of the 128-entry queue on top of the 32 contexts that the RTL
  freeze fixed.
- **Estimates.** Timing through the SRAMs, power and IR rest on the SRAMs'
  typical-only views and their stated 3 mW each. The GDS holds the SRAMs as
  empty cells, which the chip fills from the memory release.
- **Views in a chip.** The abstract and the timing models passed the
  project's checks, but no chip has placed, routed or timed them yet.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the ASAP7
platform of the installed flow scripts under `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level and is part of the project's
tool set. Make `build/` a link to a scratch folder first if you want the
results kept apart from the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the mutants of the bit 7 lines, the four-state check, the queue proof, synthesis, equivalence, placement, the spare stage and its map, the spoiled ECO files, floorplan and early sign-off checks |
| `make kit` | Macro lists without the withdrawn `fakeram7_256x256` |
| `make synth`, `make equiv` | Synthesis at the SS corner and its proof against the RTL |
| `make tb`, `make xcheck` | The twelve bench runs, and the four-state check after reset |
| `make formal` | The proof that the result queue never holds 128 entries, and its failing twin |
| `make layout` | Release 1.2: release 1.1's final layout with the metal-only ECO of `eco/credit_overflow.eco`, to final DEF, GDS and timing report (`METAL_ECO=` gives the base-layer flow from floorplan to GDS instead) |
| `make release-1.1` | Release 1.1 laid out again from its commit 2e69aea in `build/release_1.1/` and compared byte for byte, the start of the ECO and of the frozen check (about 7 minutes at 8 threads) |
| `make release-1.0` | Release 1.0 laid out again from its commit 3909c37 in `build/release_1.0/` |
| `make test-metal-eco`, `make eco-nets`, `make mask-layers` | The ECO stage refusing spoiled ECO files, the load and slack of the tapped and new nets, and the GDS layers that differ from release 1.1's |
| `make line-mutants`, `make model` | Mutants of the bit 7 lines, and the two protocol models (outside CI) |
| `make spare-map`, `make test-spare-map` | The spare cells by unit and place, with their checks, and those checks failing on spoiled layouts |
| `make spare-leakage` | The spares' leakage against the block's at SS |
| `make signoff` | Everything from a clean checkout: synthesis, release 1.1's layout, the ECO to GDS, then the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF, SDC and the kit set-up in `build/handoff/`, then their checks, the port arcs against release 1.1's among them |
| `make floorplan-picture`, `make picture` | The floorplan and the routed layout as pictures |
| `make credit_sweep` | Packet interval against crossbar latency (outside sign-off) |

Stages are redone when the content of their inputs changes. The layout
stages run at the thread count in `flow/settings.tcl`, whatever `THREADS`
the other tools get, so that a layout repeats exactly. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
and the sign-off configuration and open items in [signoff/](signoff/).
