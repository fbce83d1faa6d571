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

Figures are from layout G, built by the flow of this commit from the RTL of
commit 771d655 ([runs/signoff_g.rst](runs/signoff_g.rst)), and from the
bench and synthesis of the same RTL. Layout F, one change of the flow
earlier, met timing more nearly and is recorded beside it
([runs/signoff_f.rst](runs/signoff_f.rst)). Figures that pass through the
SRAMs rest on their typical-only views and are estimates.

| Target (specification) | Layout G | Layout F | Met |
|---|---|---|---|
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV and 33 ps uncertainty | -114.8 ps at 8 endpoints | -28.1 ps at 2 | no |
| Port budgets (dp 444 ps, mx 611 ps, pd 555 ps, ahb 1.5 ns) | -234.9 ps at 32 `dp_action_word` outputs | -20.5 ps at 4 | no |
| Hold at SS, TT and FF, 8 ps uncertainty | pass | -21.9 ps at 6 endpoints | yes (G) |
| Slew and capacitance within Liberty's limits | 394 pins over 320 ps | 162 pins | no |
| Clock slew and port-register skew | not finished when recorded | 224.6 ps slew, 61.6 ps skew | no |
| About 50,000 cells | 53,935 synthesized at 32 contexts | same | yes |
| At most 12 SRAM macros, no withdrawn 256x256 shape | 10, none | same | yes |
| SLVT at most 25% of cells | 0% | 0% | yes |
| At least 90% of flops behind clock gates | 98.9% | 98.9% | yes |
| Idle standard-cell power at most 15% of full load | 4.25% | 4.40% | yes |
| Static IR drop at most 2.5% per rail | 1.76% on VSS, 0.66% on VDD | 1.76% (11.1 mV) | yes |
| One packet per 12 cycles sustained | 11.03 cycles at a mean residence of 351 | same | yes |
| Action latency at most 5 cycles | 4 cycles | same | yes |
| DRC and LVS (no class of error beyond a stock block's) | pass, pass | pass, pass | yes |
| Bench on RTL and netlists, coverage, mutants | pass; 100% lines and branches; 29 of 30 and 19 of 20 | same, gate level pass | yes |
| Equivalence, RTL match, crossings, structure | pass | pass | yes |
| Scan shift through every chain | pass | fail | yes (G) |

## Status

The design is **not signed off**. The RTL, bench, protocol models,
constraints and the flow from synthesis through the routed ECO to GDS and
the hand-off views are complete and build from this checkout, and CI
(`make ci`) passes. Sign-off passes every function, logic, layout and deck
check that has finished, and fails `slack`, `electrical` and `clocks`. All
three misses sit in the fenced east strip, where the 524 action output
registers, their port buffers and the scan enable and clock nets share too
little room, so repair buffers land outside the fence, far from their
loads. Three attempts have missed there (fences, a scan enable tree, a
routed ECO), and the next is a wider strip. The open items, each with its
figure, are in [signoff/pending](signoff/pending), and the runs are in
[runs/](runs/README.rst).

The coarse clock gates stand two to six cells below the clock port, not
within the planned two or three ([runs/layout2.rst](runs/layout2.rst)).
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
