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

The figures come from layout H7. It was built from the RTL of commit 771d655 by the flow of commit 4e05940. `make signoff` was run in a clean checkout of that commit, through to GDS, the whole sign-off run in both modes and the project's scripts ([runs/signoff_h7.rst](runs/signoff_h7.rst), [runs/signoff.csv](runs/signoff.csv)). Figures that pass through the SRAMs rest on their typical-only views and are estimates.

| Target (specification) | Layout H7 | Met |
|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | +29.5 ps | yes |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | met, within the setup figure above | yes |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | +1.9 ps (shift), +10.9 ps (func) | yes |
| Slew, capacitance and port buffers within Liberty's limits | pass | yes |
| Clock slew at TT at most 60 ps | 32.2 ps | yes |
| Port registers within 55.6 ps of the mean clock arrival | 34.3 ps at SS, 35.1 ps at FF | yes |
| About 50,000 cells | 53,925 synthesized at 32 contexts | yes |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | yes |
| SLVT at most 25% of cells | 0% | yes |
| At least 90% of flops behind clock gates | 98.9% | yes |
| Idle standard-cell power at most 15% of full load | 4.38% | yes |
| Static IR drop at most 2.5% per rail | 1.77% on VSS, 0.66% on VDD | yes |
| One packet per 12 cycles sustained | 11.03 cycles on the workload; 12.00 with one match a cycle up to a crossbar latency of 23 cycles | yes, within 23 cycles (see below) |
| Action latency at most 5 cycles | 4 cycles | yes |
| DRC, LVS, routing | pass, pass, 0 violations | yes |
| Bench on RTL and both netlists, coverage, mutants | pass; 100% of lines and branches; 29 of 30 and 19 of 20 | yes |
| Equivalence, RTL match, crossings, structure, constraints | pass | yes |
| Scan shift through every chain | pass, 7 chains of 1,894 to 1,895 flops and 1 of 109 | yes |

## Status

The design is **signed off**: the whole sign-off run of layout H7, from a clean checkout of commit 4e05940, ended `SIGNOFF PASS issue_engine: 29 passed`, and [signoff/pending](signoff/pending) is empty. The run before it, layout H6, failed only the port-register skew at SS, by 9.0 ps at six output registers ([runs/signoff_h.rst](runs/signoff_h.rst)). The routed ECO now moves their clock gates to LVT.

The RTL proposed for freeze is that of commit 771d655, at 32 contexts. These items are still open outside sign-off:

- **Credits.** 32 match credits keep one match a cycle only while the crossbar answers within 23 cycles. The interface now states this bound. At a crossbar latency of 95 cycles, near its stated limit of 100, a 12-table program falls to about one packet every 39 cycles. Full rate up to that limit needs about 112 credits and a result queue of the same depth, which the RTL proposed for freeze does not have ([doc/design_review.rst](doc/design_review.rst), DR-13).
- **Coarse clock gates.** They stand two to five cells below the clock port, not within the planned two or three ([runs/layout2.rst](runs/layout2.rst)).
- **Contexts.** `CONTEXTS` is 32, not the planned 24, because 32 comes nearest the 50,000-cell target.

The flow's history, from layout A to H7, is in [runs/](runs/README.rst). Layouts F and G missed in the east strip. The cause was the placer, which keeps every cell outside a fence's group out of the fence, together with ECO timing that read no wire parasitics. [runs/layout_h.rst](runs/layout_h.rst) gives both causes and their fixes.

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
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own scripts (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, a timing model per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make model` | The two protocol models (outside CI) |

Stages are redone when the content of their inputs changes. The
documents are in [doc/](doc/index.rst), the run records in [runs/](runs/),
and the sign-off configuration and open items in [signoff/](signoff/).
