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
picture is drawn by `make floorplan-picture` from the final DEF of layout P.

## Targets and results

This is **release 2.0**, built from commit f7cc499 and signed off again
with the bench of commit e51f87a: a new set of base layers for
release 1.2's RTL, with release 1.2's outline, ports, pins, pin order and
supply straps. Its clock tree and repairs were rebuilt from the causes that
[runs/repair_causes.rst](runs/repair_causes.rst) traced in release 1.2's
layout, and from those that layout M, this release's first build, showed
in its paths. The figures come from its release build, layout P: `make -j2
signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit f7cc499 with
an empty build folder, which rebuilt release 1.2 from its commit byte for
byte, laid release 2.0 out to GDS, ran the whole sign-off in both modes and
the project's scripts and wrote [runs/signoff.csv](runs/signoff.csv); then
`signoff run --release` on the same build. Later commits change only the
bench, its scripts, documents, records and the picture
([runs/release_2_0.rst](runs/release_2_0.rst)); a fresh checkout of
e51f87a rebuilt P's final DEF byte for byte and passed the whole sign-off
with the new bench (Status, below). Release 1.2's figures stay
in [runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/release_1.2_signoff.csv](runs/release_1.2_signoff.csv). Figures that
pass through the SRAMs rest on their typical-only views and are estimates.

| Target (specification and this release) | Release 2.0 (layout P) | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +61.6 ps (release 1.2: +64.2) | yes |
| Setup at SS no worse than +54 ps | +61.6 ps | yes |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes; at least +5 ps at FF | +7.8 ps at FF in both modes (release 1.2: +12.5) | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps; at most 45 ps for this release | 44.4 ps (release 1.2: 55.1) | yes |
| Port registers within 55.6 ps of the mean clock arrival | 43.1 ps at SS | yes |
| Coarse gates at most three cells below the `core_clk` port | 34 at two, 1 at three (release 1.2: 2 at two, 9 at five, 24 at six) | yes |
| Free-running trunk at most 62 buffers | 79 (release 1.2: 113) | no |
| At most 2,600 hold buffers | 407 (release 1.2: 5,291) | yes |
| At most 70,000 cells in the final netlist with the spares | 68,475 (release 1.2: 73,274) | yes |
| Standard-cell power below release 1.2's, full load and idle, same windows | 22.99 mW and 1.116 mW (26.32 and 1.173); idle share 4.85% | yes |
| Pin-compatible with release 1.2 (sign-off's frozen check: ports, pins, pin order, outline) | 0 changes | yes |
| Port arcs within the 200 ps of release 1.2's set for this release | at most 175.8 ps (SS), 106.4 ps (FF) | yes |
| `ERROR` bit 7 an ordinary flop in a scan chain | yes, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |
| Spare cells: 49 groups, every unit and fence, every register within 35 um, no floating input, all free | 49 groups, 833 cells, farthest register 33.1 um, 833 free | yes |
| About 50,000 cells | 57,879 synthesized at 32 contexts | about, 16% over |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| Outline frozen at RTL freeze, die area at most 46,000 um2 | 175.986 x 261.360 um, 45,996 um2 | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 99.0% (spare flops counted apart) | yes |
| Idle standard-cell power at most 15% of full load | 4.85% | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 0.66% on VDD | yes |
| One packet per 12 cycles sustained | 12.00 cycles at the maximum crossbar latency of 100 cycles, 11.94 with latencies drawn from 1 to 100 out of order, 9.7 on the workload | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | pass with the bench of e51f87a (24 of 24 gate-level runs) | yes |
| One bench verdict at every phase of the fabric crossing, at 1.111 and 1.000 ns | every run passes at 42 core periods (504 of 504) and at 202 (2,436 of 2,436), figures in cycles unchanged | yes |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |

## Status

Release 2.0 is **signed off**, last with the bench of commit e51f87a:
`make -j2 signoff` in a fresh checkout of e51f87a with an empty build
folder rebuilt P's final DEF byte for byte and ended `SIGNOFF PASS
issue_engine: 31 passed; not applicable: antenna, levels, faults`, the
bench on the RTL and all 24 gate-level runs on both netlists, the record
(30 of 30 figures) and the frozen check among the passes, and the ten
project scripts passed (74 min,
[runs/release_2_0_bench_signoff.txt](runs/release_2_0_bench_signoff.txt)).
Every bench figure equals P's record; the power check's figure read 58.88
mW against the recorded 58.58, since it simulates the workload run, whose
readback traffic the new bench tops up, so `runs/signoff.csv` was not
written again and the release run, whose layout is P's, was not repeated.
The new bench gives one verdict at every phase of the fabric crossing:
every run passes at 21 core periods around 1.111 ns and 21 around 1.000 ns
([runs/bench_phase.txt](runs/bench_phase.txt)), where the old bench failed
24 of the 504 runs, and it kills every mutant that the old one killed
([runs/bench_mutants.rst](runs/bench_mutants.rst)). Local CI passed its 19
steps with an empty HOME for commit 15593be in 10.7 minutes.

Before that, in layout P, `make signoff` ended
`SIGNOFF PASS issue_engine: 30 passed; not applicable: antenna, levels,
faults, record`, and the release run on the same build ended
`SIGNOFF PASS issue_engine: 31 passed; not applicable: antenna, levels,
faults`, its record check (30 of 30 figures) among the passes
([runs/release_2_0_signoff.txt](runs/release_2_0_signoff.txt)).
The frozen check against release 1.2's final layout passed (0 changes on
ports, pins, pin order and outline). The project's ten scripts pass, and so
does `make handoff` with every view check, the port arcs against release
1.2's among them. `make -j2 signoff` in a second fresh checkout, of commit
51ac076, which holds P's record, gave a final DEF equal to P's and
`SIGNOFF PASS issue_engine: 31 passed`, its record check against the
committed figures among them. In P's build, `make release-1.0` rebuilt release
1.0's final DEF with its recorded SHA-256, and `make release-1.2` rebuilt
releases 1.2 and 1.1 byte for byte. Local CI passed its 17 steps with an
empty HOME for commit f7cc499 in 18.9 minutes, beside the release run.

The documents were corrected after that run without a change to the RTL
or the layout. The integration notes now give, for each corner, the clock
insertion of the register that the port budgets count from, measured on
layout P's views on the models' basis (371.3 ps for `core_clk` at SS,
30.1 ps after the middle of the models' range that they gave before), and
`make check-handoff` judges the budgets from it
([runs/clock_reference.rst](runs/clock_reference.rst)). The interface's AHB
data phase lengths were derived again from the handshake
([runs/ahb_data_phase.rst](runs/ahb_data_phase.rst)), and the bench's
comment and failure message on that length changed with them. `make -j2
signoff` in a fresh checkout of 467bff8, which holds these changes, rebuilt
P's final DEF byte for byte and ended `SIGNOFF PASS issue_engine: 31
passed; not applicable: antenna, levels, faults`, with the ten project
scripts, `make handoff` (every view check, the budgets from the committed
reference table among them) and `make test-check-handoff` (11 of 11 spoiled
copies failing) passing
([runs/release_2_0_handoff_signoff.txt](runs/release_2_0_handoff_signoff.txt)).
Local CI passed its 19 steps with an empty HOME for 467bff8 in 8.7 minutes.

A later change, again to the documents alone, gives in the interface the
shorter data phase of a transfer that meets the last cycle of an ERROR from
the core: 10 cycles, where one after an OKAY takes 11. The sign-off figures
above still stand for the RTL and layout of this commit
([runs/ahb_after_error.rst](runs/ahb_after_error.rst)).

These items stay open or listed:

- **Free-running trunk.** 79 buffers above the coarse gates, against 62
  (release 1.2: 113). Most are the tree builder's balancing: 24 of the 76
  below the root drive a single load, 14 of them another buffer, in chains
  that delay the scattered free registers to the gated registers' latency,
  9 one fine gate and 1 one flop. Merging
  the leaves that drive fine gates (trials N9 and N10) took the trunk to 70
  and 59 but cost 30 ps of setup or put 41 port registers beyond their
  limit ([runs/release_2_0.rst](runs/release_2_0.rst)).
- **Cell count.** 57,879 synthesized, 16% above the planned 50,000,
  because of the 128-entry queue on top of the 32 contexts that the RTL
  freeze fixed.
- **Port arcs.** The timing models' arcs moved from release 1.2's within
  the 200 ps set for this release in
  [doc/integration.rst](doc/integration.rst); a chip must be timed again
  with the new models, as after any base-layer change.
- **Mutants.** Two of the 50 drawn survive, as in release 1.1 and 1.2
  ([runs/release.rst](runs/release.rst)). Four review draws (`--seed 2`
  to `5`) leave 19 more of their 200, the same under the old bench and the
  new; none has a test yet
  ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- **Estimates.** Timing through the SRAMs, power and IR rest on the SRAMs'
  typical-only views and their stated 3 mW each. The GDS holds the SRAMs as
  empty cells, which the chip fills from the memory release.
- **Views in a chip.** The abstract and the timing models passed the
  project's checks, but no chip has placed, routed or timed them yet.
- **Bench gaps found by reading.** The reference model judges a
  `FRAME_LENGTH` write by bits 5:0, where the RTL and the interface judge
  the 32-bit value, so a write such as `0x41` would be expected OKAY and
  answered ERROR; no run writes such a value. The bench fails an OKAY AHB
  data phase only above 15 cycles, not above the interface's 12, leaves
  the first transfer after a bus reset out of that check and does not time
  ERROR data phases, and no run reaches the 12-cycle case at the rated
  clocks ([runs/ahb_data_phase.rst](runs/ahb_data_phase.rst)).

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the ASAP7
platform of the installed flow scripts under `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level and is part of the project's
tool set. Make `build/` a link to a scratch folder first if you want the
results kept apart from the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the mutants of the bit 7 lines, every bench run at 42 core periods, the queue-depth checks against moved releases, the four-state check, the queue proof, synthesis, equivalence, placement, the spare stage and its map, the spoiled ECO files, floorplan and early sign-off checks |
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
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF, SDC and the kit set-up in `build/handoff/`, then their checks, the port arcs against release 1.2's and the budgets from the reference register among them |
| `make clock-reference` | The register that the port budgets count from at each corner and its clock insertion on the models' basis, from the built views (`CLOCK_REFERENCE_OUT=runs/release_2_0_clock_reference.csv` writes the committed table) |
| `make floorplan-picture`, `make picture` | The floorplan and the routed layout as pictures |
| `make credit_sweep` | Packet interval against crossbar latency (outside sign-off) |
| `make bench-phase` | Every bench run on the RTL at 21 core periods around 1.111 ns and 21 around 1.000 ns, fabric clock fixed: each must pass and give the same figures in cycles (`BENCH_PHASE_TABLE=runs/bench_phase.txt` writes the committed table) |
| `make test-queue-checks` | The latency run's queue-depth checks against releases moved off their place, each failing with its own message |
| `make queue-mutants` | Eleven mutants of the queue, credit and `STATUS` lines on the latency, stray and same-bank runs, with this bench or the commit that `QUEUE_MUTANTS_BENCH` names (outside CI) |
| `make latency-phase` | The bench's latency run on the RTL at core periods from 1.100 to 1.120 ns, with the queue peaks of its two passes (outside sign-off) |

Stages are redone when the content of their inputs changes. The layout
stages run at the thread count in `flow/settings.tcl`, whatever `THREADS`
the other tools get, so that a layout repeats exactly. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
the sign-off configuration in [signoff/](signoff/), and the open items, none
at present, in [tb/pending](tb/pending).
