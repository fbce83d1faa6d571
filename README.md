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

The floorplan of release 1.0, 176 um east-west by 261 um north-south: the
action store's eight SRAMs (grey) in the north-east with the bank-mux fences
in their two channels and the output fence along the east edge, the two
descriptor SRAMs in the south-west, and the placed cells coloured by unit:
scoreboard green, context manager amber, result queue orange, slot table
blue, descriptor registers light blue, action store pink, program loader
yellow and AHB slave brown. Pin ticks show the datapath on the east edge
(red), the memory crossbar on the north edge (blue), the packet distributor
(green) and AHB-Lite (brown) on the west edge, and clocks, reset and scan on
the south edge (black). The routed layout is in
[runs/layout_j_routed.png](runs/layout_j_routed.png).

## Targets and results

This is **release 1.0**, commit 41e2c34. The figures come from its release
build, layout J: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
of commit 3909c37 with an empty build folder, through to GDS, the whole
sign-off run in both modes and the project's scripts, then
`signoff run --release` and `make handoff` on the same build, after
commit 41e2c34 had added the recorded figures and changed no build input
([runs/release.rst](runs/release.rst), [runs/signoff.csv](runs/signoff.csv)).
Figures that pass through the SRAMs rest on their typical-only views and
are estimates.

| Target (specification) | Release 1.0 (layout J) | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +65.4 ps | yes |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above (worst a crossbar input) | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +11.0 ps at FF, a scan link, in both modes | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps | 32.3 ps | yes |
| Port registers within 55.6 ps of the mean clock arrival | 42.3 ps at SS, 41.2 ps at FF | yes |
| About 50,000 cells | 57,756 synthesized at 32 contexts, 72,459 placed | about, 16% over |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| Outline frozen at RTL freeze, die area at most 46,000 um2 | 175.986 x 261.360 um, 45,996 um2 | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 99.0% | yes |
| Idle standard-cell power at most 15% of full load | 4.19% | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 0.70% on VDD | yes |
| One packet per 12 cycles sustained | 12.00 cycles with one match a cycle at the maximum crossbar latency of 100 cycles, 11.94 with latencies drawn from 1 to 100 out of order, 9.7 on the workload | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | pass; 100% of lines and branches; 29 of 30 and 19 of 20 | yes |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 2,101 or 2,102 flops and 1 of 109 | yes |

## Status

Release 1.0 is **signed off**. The whole sign-off run of its release build
ended `SIGNOFF PASS issue_engine: 29 passed`, the release run
(`signoff run --release`) on the same build ended
`SIGNOFF PASS issue_engine: 30 passed` with its record check, the
project's eight scripts pass on the final netlist, the hand-off views were
built from that build and pass their checks, and
[signoff/pending](signoff/pending) is empty. The earlier build of the same
flow without the last fix failed sign-off's equivalence check on one
register ([runs/layout_j.rst](runs/layout_j.rst)).

Since layout H7 the result queue has grown from 32 to 128 entries and the
match credits from 32 to 131, so that one match a cycle holds up to the
crossbar's stated latency of 100 cycles (DR-13, derived in
[doc/specification.rst](doc/specification.rst)). The scan chains are
stitched again along the clock tree's leaves, which took the hold buffers
on scan links from 6,002 to 1,649, and the routed ECO repairs port hold with
6 ps of margin for a chip's flat timing.

These items stay open or listed:

- **Mutants.** Two of the 50 drawn survive. Survivor 21, the port-0 term of
  the queue's overflow error, can never be true: `make formal` proves that
  the queue never holds 128 entries, so a port-0 result always finds room.
  Survivor 98 forces the write enable of the queue's first free entry,
  which by the same proved invariants is never read before it is written
  again. That second argument is reasoning over the proof, since a direct
  proof of the mutant against the RTL did not finish
  ([runs/release.rst](runs/release.rst)).
- **Coarse clock gates.** 29 of the 35 coarse gates stand six cells below
  the clock port and the rest two to five, not the planned two or three.
  The tree builder balances through them with buffers above, and the lift
  to the second level that `flow/clock_tree.tcl` holds cost about 140 ps of
  setup, so it is off.
- **Cell count.** 57,756 synthesized cells, 16% above the planned 50,000,
  because of the 128-entry queue (3,831 cells) on top of the 32 contexts
  that the RTL freeze fixed.
- **Estimates.** Timing through the SRAMs, power and IR rest on the SRAMs'
  typical-only views and their stated 3 mW each.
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
| `make ci` | The test command: sign-off's function checks, the four-state check, the queue proof, synthesis, equivalence, placement, floorplan and early sign-off checks |
| `make kit` | Macro lists without the withdrawn `fakeram7_256x256` |
| `make synth`, `make equiv` | Synthesis at the SS corner and its proof against the RTL |
| `make tb`, `make xcheck` | The twelve bench runs, and the four-state check after reset |
| `make formal` | The proof that the result queue never holds 128 entries, and its failing twin |
| `make layout` | Floorplan to routed, filled database, GDS and final DEF |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF, SDC and the kit set-up in `build/handoff/`, then their checks |
| `make floorplan-picture`, `make picture` | The floorplan and the routed layout as pictures |
| `make credit_sweep` | Packet interval against crossbar latency (outside sign-off) |
| `make model` | The two protocol models (outside CI) |

Stages are redone when the content of their inputs changes. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
and the sign-off configuration and open items in [signoff/](signoff/).
