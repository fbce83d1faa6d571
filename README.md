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

The floorplan of release 2.0, 176 um east-west by 261 um north-south: the
action store's eight SRAMs (grey) in the north-east with the bank-mux fences
in their two channels and the output fence along the east edge, the two
descriptor SRAMs in the south-west, the placed cells coloured by unit
(scoreboard green, context manager amber, result queue orange, slot table
blue, descriptor registers light blue, action store pink, program loader
yellow, AHB slave brown), and the 49 spare cell groups as white squares.
Pin ticks show the datapath on the east edge (red), the memory crossbar on
the north edge (blue), the packet distributor (green) and AHB-Lite (brown)
on the west edge, and clocks, reset and scan on the south edge (black). The
picture is drawn by `make floorplan-picture` from the final DEF of layout M.

## Targets and results

This is **release 2.0**, commit 811995d: a new set of base layers for
release 1.2's RTL, with release 1.2's outline, ports, pins, pin order and
supply straps. Its clock tree and repairs were rebuilt from the causes that
[runs/repair_causes.rst](runs/repair_causes.rst) traced in release 1.2's
layout. The figures come from its release build, layout M: `make -j2
signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 811995d with
an empty build folder, which rebuilt release 1.2 from its commit byte for
byte, laid release 2.0 out to GDS, ran the whole sign-off in both modes and
the project's scripts and wrote [runs/signoff.csv](runs/signoff.csv); then
`signoff run --release` on the same build. Later commits change only
documents, records and the list of open items
([runs/release_2_0.rst](runs/release_2_0.rst)). Release 1.2's figures stay
in [runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/release_1.2_signoff.csv](runs/release_1.2_signoff.csv). Figures that
pass through the SRAMs rest on their typical-only views and are estimates.

| Target (specification and this release) | Release 2.0 (layout M) | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +15.8 ps (release 1.2: +64.2) | yes |
| Setup at SS no worse than +54 ps | +15.8 ps, on crossbar input paths with three delay cells each | no |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes; at least +5 ps at FF | +7.9 ps at FF in both modes (release 1.2: +12.5) | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps; at most 45 ps for this release | 53.4 ps (release 1.2: 55.1) | 60: yes, 45: no |
| Port registers within 55.6 ps of the mean clock arrival | 45.4 ps at SS, 37.0 ps at FF | yes |
| Coarse gates at most three cells below the `core_clk` port | 34 at two, 1 at three (release 1.2: 2 at two, 9 at five, 24 at six) | yes |
| Free-running trunk at most 62 buffers | 79 (release 1.2: 113) | no |
| At most 2,600 hold buffers | 2,142 (release 1.2: 5,291) | yes |
| At most 70,000 cells in the final netlist with the spares | 70,108 (release 1.2: 73,274) | no, 108 over |
| Standard-cell power below release 1.2's, full load and idle, same windows | 23.06 mW and 1.142 mW (26.32 and 1.173); idle share 4.95% | yes |
| Pin-compatible with release 1.2 (sign-off's frozen check: ports, pins, pin order, outline) | 0 changes | yes |
| Port arcs within the 200 ps of release 1.2's set for this release | at most 171.2 ps (SS), 98.6 ps (FF) | yes |
| `ERROR` bit 7 an ordinary flop in a scan chain | yes, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |
| Spare cells: 49 groups, every unit and fence, every register within 35 um, no floating input, all free | 49 groups, 833 cells, farthest register 33.1 um, 833 free | yes |
| About 50,000 cells | 57,879 synthesized at 32 contexts | about, 16% over |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| Outline frozen at RTL freeze, die area at most 46,000 um2 | 175.986 x 261.360 um, 45,996 um2 | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 99.0% (spare flops counted apart) | yes |
| Idle standard-cell power at most 15% of full load | 4.95% | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 0.66% on VDD | yes |
| One packet per 12 cycles sustained | 12.00 cycles at the maximum crossbar latency of 100 cycles, 11.94 with latencies drawn from 1 to 100 out of order, 9.7 on the workload | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | RTL and synthesized netlist pass; the final netlist fails one of four start states of the latency run (listed, see Status); coverage and the drawn mutants pass | no, listed |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |

## Status

Release 2.0 is **not signed off**. In layout M, `make signoff` ended
`SIGNOFF FAIL issue_engine: 29 passed; failed: gatesim`. Every check
passes but one item of `gatesim`: the bench's latency run fails on the final
netlist from one of its four start states (seed 2), where the two passes of
its queue-depth test, which must peak equally, peak at 125 and 126 entries.
The bench is locked at release 1.2's content, and this comparison depends
on the phase of the fabric clock crossing, which that start state moves by
57 core cycles. No result is dropped, and the other start states, and 60 on
the RTL, pass. The item is now listed in [tb/pending](tb/pending) with that
reason, which makes it an open item rather than a failure, and the release
run on the same build, which allows no open item, ended `SIGNOFF FAIL
issue_engine: 30 passed; failed: gatesim`, with its record check (30 of 30
figures) and its frozen check among the passes
([runs/release_2_0_signoff.txt](runs/release_2_0_signoff.txt)).
Every other check passes, the frozen check against release 1.2's final
layout among them (0 changes on ports, pins, pin order and outline). The
project's ten scripts pass, and so does `make handoff` with every view
check, the port arcs against release 1.2's among them, run on trial layout
T16, whose final DEF equals M's byte for byte. Local CI passed its 17 steps
with an empty HOME, for commit 811995d in 11.1 minutes and for 4953abf in
9.2.

These items stay open or listed:

- **Bench phase.** The latency run's queue-depth comparison, above.
- **Setup margin.** Setup at SS is +15.8 ps, against the +54 ps that
  this release was to keep and release 1.2's +64.2 ps. The worst paths run
  from the crossbar inputs `mx_result*` into the queue's input registers,
  which stand about 45 ps after the mean clock arrival: their hold at FF
  against the port's zero minimum delay takes three delay cells, which are
  three to four times slower at SS. A trial that pulled more late port
  registers up their branch (T17) left one 136 ps early and was not taken.
- **Free-running trunk.** 79 buffers above the coarse gates, against 62
  (release 1.2: 113). The tree builder delays the scattered free registers
  with branches up to ten levels deep; the rebuilds tried are in
  [runs/release_2_0.rst](runs/release_2_0.rst).
- **Cell count.** 70,108 cells in the final netlist with the spares,
  108 over the 70,000 aimed at (release 1.2: 73,274), and 57,879
  synthesized, 16% above the planned 50,000, because of the 128-entry queue
  on top of the 32 contexts that the RTL freeze fixed. Electrical repair
  at placement grew by 1,253 cells.
- **Clock slew.** 53.4 ps at TT at the worst register pin, within the
  60 ps limit but not the 45 ps aimed at (release 1.2: 55.1 ps): the fine
  gates and leaves were sized by the span of their loads, not against a
  slew aim.
- **Hold cells on wires that the reset shares.** 575 hold buffers sit on
  nets in the reset synchronizer's fan-out, which holds most registers'
  next-state logic. The ECO's hold repair kept 30 ps of setup by its own
  timing, but it does not choose the leg of a two-input gate.
- **Port arcs.** The timing models' arcs moved by up to 171.2 ps from
  release 1.2's (SS setup of `pd_admit_id[6]`), within the 200 ps set for
  this release in [doc/integration.rst](doc/integration.rst); a chip must
  be timed again with the new models, as after any base-layer change.
- **Mutants.** Two of the 50 drawn survive, as in release 1.1 and 1.2
  ([runs/release.rst](runs/release.rst)).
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
| `make layout` | Release 2.0: the base-layer flow from floorplan to final DEF, GDS and timing report (`METAL_ECO=eco/credit_overflow.eco` gives release 1.2's metal-only ECO on release 1.1 instead) |
| `make release-1.2` | Release 1.2 laid out again from its commit 3d86ba8 in `build/release_1.2/`, with release 1.1 rebuilt inside it, and compared byte for byte, the start of the frozen check (about 10 minutes at 8 threads) |
| `make release-1.1` | Release 1.1 laid out again from its commit 2e69aea in `build/release_1.1/` and compared byte for byte |
| `make release-1.0` | Release 1.0 laid out again from its commit 3909c37 in `build/release_1.0/` |
| `make test-metal-eco`, `make eco-nets`, `make mask-layers` | With `METAL_ECO` set: the ECO stage refusing spoiled ECO files, the load and slack of the tapped and new nets, and the GDS layers that differ from release 1.1's |
| `make gate-enables`, `make test-gate-enables` | Each coarse gate's enable at its own clock arrival and the pick's latest path, and that check failing under a 150 ps clock |
| `make line-mutants`, `make model` | Mutants of the bit 7 lines, and the two protocol models (outside CI) |
| `make spare-map`, `make test-spare-map` | The spare cells by unit and place, with their checks, and those checks failing on spoiled layouts |
| `make spare-leakage` | The spares' leakage against the block's at SS |
| `make signoff` | Everything from a clean checkout: synthesis, release 1.2's layout, release 2.0's layout to GDS, then the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF, SDC and the kit set-up in `build/handoff/`, then their checks, the port arcs against release 1.2's among them |
| `make floorplan-picture`, `make picture` | The floorplan and the routed layout as pictures |
| `make credit_sweep` | Packet interval against crossbar latency (outside sign-off) |

Stages are redone when the content of their inputs changes. The layout
stages run at the thread count in `flow/settings.tcl`, whatever `THREADS`
the other tools get, so that a layout repeats exactly. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
the sign-off configuration in [signoff/](signoff/), and the open items in
[tb/pending](tb/pending).
