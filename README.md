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

![Layout of the issue engine](doc/layout.png)

## Targets and results

Figures are from layout F (RTL of commit 771d655, flow of commit c047d66),
whose whole sign-off run is recorded in [runs/signoff_f.rst](runs/signoff_f.rst),
and from the bench and synthesis of the same RTL. Figures that pass through
the SRAMs rest on their typical-only views and are estimates.

| Target (specification) | Measured | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | -28.1 ps at 2 endpoints, output setup -20.5 ps at 4 | no |
| Hold at FF and SS, 8 ps uncertainty | -21.9 ps at FF at 6 endpoints, -3.2 ps in shift from `scan_in[0]` | no |
| Slew and capacitance within Liberty's limits | 162 pins over 320 ps at SS, in the east strip | no |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | held by the SDC; the output misses above are on `dp_action_word` | no |
| About 50,000 cells | 53,935 synthesized at 32 contexts | yes |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10 (8 x 256x128, 2 x 64x256), none | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 98.9% | yes |
| Idle standard-cell power at most 15% of full load | 4.40% (1.24 of 28.17 mW, SS, flow parasitics) | yes |
| Static IR drop at most 2.5% per rail | IR_FIGURE | yes |
| One packet per 12 cycles sustained | 11.03 cycles, mean residence 351 cycles | yes |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC and LVS (ASAP7: no class beyond a stock block's) | pass, pass | yes |
| Bench on RTL and netlists, coverage, mutants | pass; 100% lines and branches; 29 of 30 and 19 of 20 mutants | yes |
| Equivalence, crossings, structure | pass | yes |
| Scan shift through every chain | fails on layout F, whose 1,020 inferred clock gates had their test pin tied low; fixed in the flow since, not yet rerun | no |


## Status

The design is **not signed off**. The RTL, bench, protocol models,
constraints and the flow from synthesis to GDS, ECO and hand-off views are
complete and build from this checkout. Sign-off of layout F passes every
check but `slack` and `electrical`, and both misses sit in the fenced east
strip, where the 524 output registers, their port buffers and the scan
enable tree share too little room. The open items, each with its figure,
are in [signoff/pending](signoff/pending), and the runs that led here are
in [runs/](runs/README.rst).

Since layout F the flow has gained two changes whose layout has not yet
been signed off: the scan swap moves the test pins of the clock gates that
synthesis adds onto `scan_en`, and a routed ECO stage repairs slew, setup
and hold on the routed database. The coarse clock gates stand two to six
cells below the clock port instead of the planned two or three
([runs/layout2.rst](runs/layout2.rst) gives the attempt and why it was
dropped).

The RTL proposed for freeze is that of commit 771d655, at 32 contexts.


## Building

You need the tools named in [tools/README.rst](tools/README.rst), the ASAP7
platform of the installed flow scripts under `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level and is part of the project's
tool set. Make `build/` a link to a scratch folder first if you want the
results kept apart from the checkout.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, synthesis, equivalence, placement, floorplan and early sign-off checks |
| `make kit` | Macro lists without the withdrawn `fakeram7_256x256` |
| `make synth`, `make equiv` | Synthesis at the SS corner and its proof against the RTL |
| `make tb`, `make xcheck` | The twelve bench runs, and the four-state check after reset |
| `make layout` | Floorplan to routed, filled database, GDS and final DEF |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own scripts |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make model` | The two protocol models (outside CI) |

Stages are redone when the content of their inputs changes. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
and the sign-off configuration and open items in [signoff/](signoff/).
