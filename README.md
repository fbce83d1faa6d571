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

The floorplan of release 1.1, 176 um east-west by 261 um north-south: the
action store's eight SRAMs (grey) in the north-east with the bank-mux fences
in their two channels and the output fence along the east edge, the two
descriptor SRAMs in the south-west, the placed cells coloured by unit
(scoreboard green, context manager amber, result queue orange, slot table
blue, descriptor registers light blue, action store pink, program loader
yellow, AHB slave brown), and the 49 spare cell groups as white squares.
Pin ticks show the datapath on the east edge (red), the memory crossbar on
the north edge (blue), the packet distributor (green) and AHB-Lite (brown)
on the west edge, and clocks, reset and scan on the south edge (black).
The picture is drawn by `make floorplan-picture` from the final DEF.

## Targets and results

This is **release 1.1**, commit 69721ca: the build inputs of commit 2e69aea
with the recorded sign-off figures of its build; later commits change only
documents and records. Release 1.1 adds 833 spare
cells in 49 groups for metal-only fixes to release 1.0, and keeps release
1.0's RTL, synthesized netlist, outline, ports, pins, pin order and supply
straps. The figures come from its release build, layout K:
`make -j2 signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
2e69aea with an empty build folder, which rebuilt release 1.0 from its
commit for the pin check and laid release 1.1 out to GDS, ran the whole
sign-off in both modes and the project's scripts; then
`signoff run --release` and `make handoff` on the same build, after commit
69721ca had added the recorded figures and changed no build input
([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/signoff.csv](runs/signoff.csv)). Release 1.0's figures, from the
build of its commit 3909c37, stay in [runs/release.rst](runs/release.rst)
and are compared with release 1.1's in runs/release_1_1.rst. Figures that
pass through the SRAMs rest on their typical-only views and are estimates.

| Target (specification) | Release 1.1 (layout K) | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +64.0 ps (release 1.0: +65.4) | yes |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above (worst a crossbar input) | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +12.5 ps at FF, a scan link, in both modes (release 1.0: +11.0) | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps | 55.1 ps, one leaf (release 1.0: 32.3) | yes |
| Port registers within 55.6 ps of the mean clock arrival | 42.8 ps at SS, 37.3 ps at FF | yes |
| Release 1.0's outline, ports, pins and pin order (sign-off's frozen check) | no change in any of the four | yes |
| Port arcs within the 125 ps that the integration notes state | at most 123.4 ps at SS, 61.8 ps at FF | yes |
| Spare cells: every unit and fence, every register within 35 um, no floating input | 49 groups, 833 cells, 109.3 um2 (0.93% of cell area), farthest register 32.4 um | yes |
| About 50,000 cells | 57,756 synthesized at 32 contexts, 73,274 in the final netlist with the spares | about, 16% over |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| Outline frozen at RTL freeze, die area at most 46,000 um2 | 175.986 x 261.360 um, 45,996 um2 | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 99.0% (spare flops counted apart) | yes |
| Idle standard-cell power at most 15% of full load | 4.45% (release 1.0: 4.19%) | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 1.04% on VDD | yes |
| One packet per 12 cycles sustained | 12.00 cycles with one match a cycle at the maximum crossbar latency of 100 cycles, 11.94 with latencies drawn from 1 to 100 out of order, 9.7 on the workload | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | pass; 100% of lines and branches; 29 of 30 and 19 of 20 | yes |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |

## Status

Release 1.1 is **signed off**. The whole sign-off run of its release build
ended `SIGNOFF PASS issue_engine: 30 passed`, the release run
(`signoff run --release`) on the same build ended
`SIGNOFF PASS issue_engine: 31 passed` with its record check, and both
passed sign-off's frozen check against release 1.0's final layout, which
the same build rebuilt from commit 3909c37 byte for byte. The project's
nine scripts pass on the final netlist, the spare map among them; the
hand-off views were built from that build with `THREADS=4`, which laid
nothing out again, and pass their checks, the port arcs against release
1.0's among them; and [signoff/pending](signoff/pending) is empty. The
changes of every margin from release 1.0, and their causes, are in
[runs/release_1_1.rst](runs/release_1_1.rst); the spares, and a way of
placing them that was tried and not kept, in
[runs/spares.rst](runs/spares.rst).

These items stay open or listed:

- **Port arcs moved.** Release 1.1 is a new layout of the same netlist, and
  its port arcs moved from release 1.0's by up to 123.4 ps at SS (1,005 of
  5,169 arcs by more than 25 ps), in both directions. The stated tolerance
  of 125 ps is the spread between layouts, not a tight hold on the
  interface: every arc still meets its port budget, but a chip closed on
  release 1.0's own arcs must be timed again with release 1.1's models
  ([doc/integration.rst](doc/integration.rst)).
- **Clock slew margin.** One leaf carries a single register over 130 um of
  wire, which puts the clock slew at TT at 55.1 ps of the 60 ps allowed.
- **Spare flops unscanned.** The spare flops are in no chain and their
  clocks are tied low; a fix that uses one loses that flop's scan.
- **Mutants.** Two of the 50 drawn survive. Survivor 21, the port-0 term of
  the queue's overflow error, can never be true: `make formal` proves that
  the queue never holds 128 entries, so a port-0 result always finds room.
  Survivor 98 forces the write enable of the queue's first free entry,
  which by the same proved invariants is never read before it is written
  again. That second argument is reasoning over the proof, since a direct
  proof of the mutant against the RTL did not finish
  ([runs/release.rst](runs/release.rst)).
- **Coarse clock gates.** 24 of the 35 coarse gates stand six cells below
  the clock port, nine five and two two, not the planned two or three.
- **Cell count.** 57,756 synthesized cells, 16% above the planned 50,000,
  because of the 128-entry queue (3,831 cells) on top of the 32 contexts
  that the RTL freeze fixed.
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
| `make ci` | The test command: sign-off's function checks, the four-state check, the queue proof, synthesis, equivalence, placement, the spare stage and its map, floorplan and early sign-off checks |
| `make kit` | Macro lists without the withdrawn `fakeram7_256x256` |
| `make synth`, `make equiv` | Synthesis at the SS corner and its proof against the RTL |
| `make tb`, `make xcheck` | The twelve bench runs, and the four-state check after reset |
| `make formal` | The proof that the result queue never holds 128 entries, and its failing twin |
| `make layout` | Floorplan to routed, filled database, GDS and final DEF, with the spare stage after detailed placement |
| `make release-1.0` | Release 1.0 laid out again from its commit 3909c37 in `build/release_1.0/`, the start of the pin-compatibility check (about 10 minutes at 8 threads) |
| `make spare-map`, `make test-spare-map` | The spare cells by unit and place, with their checks, and those checks failing on spoiled layouts |
| `make spare-leakage` | The spares' leakage against the block's at SS |
| `make signoff` | Everything from a clean checkout to GDS and release 1.0's layout, then the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`); `-j2` lays out both releases side by side |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF, SDC and the kit set-up in `build/handoff/`, then their checks, the port arcs against release 1.0's among them |
| `make floorplan-picture`, `make picture` | The floorplan and the routed layout as pictures |
| `make credit_sweep` | Packet interval against crossbar latency (outside sign-off) |
| `make model` | The two protocol models (outside CI) |

Stages are redone when the content of their inputs changes. The layout
stages run at the thread count in `flow/settings.tcl`, whatever `THREADS`
the other tools get, so that a layout repeats exactly. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
and the sign-off configuration and open items in [signoff/](signoff/).
