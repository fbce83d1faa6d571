Release 2.0
===========

Release 2.0 is a new set of base layers for release 1.2's RTL. It keeps
release 1.2's outline, ports, pins, pin order and supply straps, so it drops
into the chip's 48 places as release 1.2 does, and it rebuilds the clock
tree and the repairs from the findings in ``repair_causes.rst`` and from
those that its first release build, layout M, showed. ``ERROR`` bit 7 is
now an ordinary flop in a scan chain.

The figures below come from layout P, a fresh checkout of commit
``f7cc499`` with an empty build folder at 8 threads, unless a line names
another layout. Layout M is the clean build of commit ``811995d``, which
failed one item of sign-off. The trial layouts T0 to T17 led to M and N1 to
N10 from M to P; they were built in the development folder, and their
figures are the flow's own unless they name sign-off.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Command
     - Time
     - Verdict
   * - P: ``make -j2 signoff SIGNOFF_FLAGS=--record``: synthesis, release
       1.2 rebuilt from its commit (``make release-1.2``, which rebuilds
       release 1.1 first), the base-layer flow to GDS, the whole sign-off
       run and the project's scripts
     - 92 min
     - SIGNOFF PASS, 30 passed (antenna, levels, faults and record not
       applicable); the ten project scripts passed; ``runs/signoff.csv``
       written
   * - P: ``signoff run signoff/issue_engine.toml --release --out build/signoff/release``
       on the same build, with the recorded ``runs/signoff.csv``
     - 63 min
     - SIGNOFF PASS, 31 passed, ``record`` (30 of 30 figures within 2% of
       ``runs/signoff.csv``) and ``frozen`` (0 changes on ports, pins, pin
       order and outline against release 1.2) among them
       (``release_2_0_signoff.txt``)
   * - P: ``make handoff THREADS=4`` and ``make test-check-handoff
       THREADS=4``
     - 1.3 and 1.2 min
     - every view check passed, the port arcs within 175.8 ps of release
       1.2's against the 200 ps tolerance; each of the eleven spoiled
       copies failed its check with its own message
   * - P: ``make spare-leakage``
     - under 1 min
     - 833 spare cells leak 1.326 uW of the block's 1,533 uW at SS
   * - P repeated: ``make -j2 signoff`` in a fresh checkout of commit
       ``51ac076``, which holds P's record, with an empty build folder
     - 69 min
     - final DEF equal to P's byte for byte; SIGNOFF PASS, 31 passed,
       ``record`` (30 of 30 figures within 2% of the committed
       ``runs/signoff.csv``) and ``frozen`` among them; the ten project
       scripts passed; the release run was not repeated there
   * - ``make release-1.0`` in P's build folder
     - 12.6 min
     - final DEF equal to release 1.0's rebuild, SHA-256
       ``a1594b3fe20ccc40``...; release 1.1 was rebuilt byte for byte
       inside ``make release-1.2``
   * - ``make latency-phase`` (RTL bench, 21 core periods), on the bench of
       ``78b59ac``
     - under 1 min
     - 8 of 21 periods failed the old queue comparison, below;
       ``latency_phase.txt`` now holds the run on the bench of ``e51f87a``
   * - P with the new bench: ``make -j2 signoff`` in a fresh checkout of
       commit ``e51f87a`` with an empty build folder
     - 74 min
     - final DEF equal to P's byte for byte; SIGNOFF PASS, 31 passed
       (antenna, levels and faults not applicable), ``bench`` (16 items)
       and ``gatesim`` (24 of 24 runs on both netlists) with the new
       bench, ``record`` (30 of 30 figures within 2% of
       ``runs/signoff.csv``) and ``frozen`` among them; the ten project
       scripts passed (``release_2_0_bench_signoff.txt``). Every bench
       figure equals P's record; ``power_mw`` read 58.88 against P's
       58.58, because the power check simulates the workload run, whose
       readback traffic is now topped up (DR-36); ``runs/signoff.csv`` was
       not written again. The release run was not repeated, as the layout
       is P's
   * - Local CI of commit ``15593be`` (``.ci/run`` with an empty HOME) in a
       fresh checkout, beside that sign-off run
     - 10.7 min
     - 19 steps passed, the phase sweep and the moved releases among them
   * - ``make bench-phase`` on the bench of ``e51f87a``, 42 core periods,
       and again at 202 periods 0.0002 ns apart
     - 20 s and 1.7 min on 15 cores
     - 504 of 504 and 2,436 of 2,436 runs passed, every figure in cycles
       as at 1.111 ns (``bench_phase.txt``, ``bench_phase_fine.txt``)
   * - Local CI of commit ``f7cc499`` (``.ci/run`` with an empty HOME) in a
       fresh checkout, beside the release run
     - 18.9 min
     - 17 steps passed

Release 1.2 rebuilt from commit ``3d86ba8`` gave a final DEF equal, byte
for byte, to release 1.2's release build (SHA-256 ``b7cefdd9fc4bbdb4``...),
the start of the frozen check. P's final DEF (SHA-256 ``e98ba57a1a421b53``...)
equals trial N8's byte for byte. The make signoff run took longer than M's
60 minutes, and the release run longer than M's 46, because the trial
layouts N9 and N10, a partial sign-off run, the hand-off views,
``make release-1.0`` and local CI shared the machine with them.

Layout M, the first release build (commit ``811995d``), ended ``make
signoff`` with SIGNOFF FAIL, 29 passed, failed: ``gatesim``, on the item
below, and its release run with 30 passed and that item failed. Its
figures stand in the comparison tables where they help, marked as M.

The latency run's queue comparison
----------------------------------

Sign-off's ``gatesim`` runs each bench run on the synthesized and the final
netlist from four start states. On layout M's final netlist, the latency
run from seed 2 failed::

   [70878] queue depth: peak 126 entries, longest result 79 cycles, 0 copies sent, 0 results dropped
   [71468] queue depth: peak 125 entries, longest result 100 cycles, 0 copies sent, 0 results dropped
   BENCH FAIL cycle 71468: queue peak 125 with longer holds, 126 without

The run's second pass reads ``STATUS`` over the AHB port while every
credit is out, which holds the first results longer, and the bench wants
its queue peak equal to the first pass's. ``make latency-phase`` runs the
same test on the RTL at core periods from 1.100 to 1.120 ns, with the
fabric clock unchanged (``latency_phase.txt``). At 8 of the 21 periods,
1.113 ns among them, the RTL fails the same way: the second pass holds the
first results one cycle longer (100 or 101 cycles against 99 or 98) and
peaks at 125. No run drops a result, and the engine's own limit of 127
entries holds in all. The comparison is thus a rule of the bench that
holds at some phases of the fabric clock crossing, not one of the
interface. Seed 2's start state moved M's run by 57 core cycles against the
frames, into such a phase.

Layout P's netlists passed every ``gatesim`` run of that bench, seed 2
included, so ``tb/pending`` listed nothing.

The bench has since been made exact at every phase (commit ``45c5cd8``,
``design_review.rst`` DR-32, and the specification's queue-depth runs).
The pass with the ``STATUS`` read now starts the read as the last credit
goes out and releases the held results eight whole frames later, whatever
the read's end; the read ended 17 to 23 cycles after the last credit in
the phase sweep. The release then meets the plain pass's state and frame
cycle, and the queue must go through the plain pass's depths cycle for
cycle; the plain pass must reach 126 entries, and neither may drop a
result. ``make latency-phase`` now gives 126 and 126 at all 21 periods,
and ``make bench-phase`` runs every bench run at 42 periods around 1.111 and
1.000 ns: the old bench failed 24 of its 504 runs (the latency run at 14
periods, the workload run's readback count at 9 near 1.000 ns, DR-36, and
the core reset run at 1.103 ns, DR-37), and the new one passes all 504.
Commit ``e51f87a`` adds two credit-edge cases to the latency run (DR-38).
``bench_mutants.rst`` shows that the new bench kills every mutant that the
old one killed, and the sign-off with the new bench is in the table above.

What changed, and why
---------------------

``repair_causes.rst`` traced release 1.2's 14,562 added cells to their
stages. Each fix below answers one of its findings, and the trial layouts
that led to each are listed further down.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding in release 1.2
     - Change in the flow
   * - The tree stage repaired hold from -251.9 ps on clock buffers that
       legalization later moved up to 100 um, and added 3,948 hold buffers.
     - The tree's cells are legalized before any repair, and the tree stage
       repairs no hold (``flow/clock_tree.tcl``).
   * - Global route's hold pass at 10 ps put 1,204 buffers in front of
       1,113 pins, where 69 pins were short of the margin.
     - Global route repairs setup only, with the repair's own hold step to
       no margin (``flow/global_route.tcl``). Hold is repaired at the
       routed ECO on extracted parasitics, to 8 ps in both modes with 30 ps
       of setup kept, with the kit's delay cells ``HB1xp67`` to
       ``HB4xp67`` free (``flow/eco.tcl``).
   * - Each fine gate had a tree of its own, 1,049 of them a single buffer,
       and the action store's registers spread over 190 ps at FF.
     - Fine gates are leaves of the tree, sized by their registers' span;
       38 gates whose registers span more than 60 um keep a tree and take
       ``ICGx4``.
   * - The coarse gates stood five or six cells below the port, and 113
       buffers ran free above them.
     - Every coarse gate deeper than three cells hangs on a tile buffer off
       the root, two cells below the port, with a chain after it that
       brings its registers to the free registers' mean arrival. Small
       leaves of flops on the free tree are merged.
   * - Scan links between leaves took 1,672 hold buffers.
     - Chains are stitched coarse gate by coarse gate, then leaf by leaf,
       with a fine gate counted in the leaf above it. Links longer than 40
       um get a buffer.
   * - The flop of ``ERROR`` bit 7 was a spare in no chain.
     - It is synthesized, swapped and stitched like every other flop.

Layout M, the first release build, kept 2,142 hold buffers and met setup
at SS by only +15.8 ps. Its paths showed three more causes, each mended in
the flow for layout P:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding in layout M
     - Change in the flow
   * - The port budgets count from the register nearest the mean clock
       arrival at the moment the constraints are read, and the routed ECO
       read them before any parasitics: it counted from
       ``u_scoreboard.g_ctx[19].complete_q[49]``, 22 ps before the routed
       mean at FF, so every input path asked 22 ps more hold delay.
     - Global route, the routed ECO and the final report read the
       constraints once their wires are estimated or extracted, and log
       the register each budget counts from (``port budgets:``).
   * - The ECO's hold repair padded ends that already met the 8 ps margin
       and reached it in steps of 13 to 57 ps at FF: its functional pass
       put in 1,863 buffers for 393 ends, and ``mx_result0_action[1]``
       took three delay cells, 126 ps at FF where 46 ps met both margins
       on sign-off's timing, and 300 ps at SS, which set the block's worst
       setup slack.
     - Each hold pass repairs only the ends that miss the margin
       (``HOLD_REPAIR_FLAGS``, set in ``tools/tools.mk``). After the
       functional pass, each hold buffer goes where the worst hold slack
       through it, less its own delay at FF, keeps 12 ps
       (``trim_hold_buffers``).
   * - The hold passes in scan shift repair the functional ports' paths
       too, without their functional setup: in trial N5 the last one put
       two delay cells on the shared input segment of
       ``mx_result1_table[3]``.
     - With only missing ends repaired, the functional pass meets the
       margin on those paths first, and the shift passes add 3 and 4
       buffers.
   * - ``clockgate$_565``, an ``ICGx4`` whose six registers span 52 um,
       gave 53.4 ps of clock slew at TT.
     - A clock gate whose registers see more than 57 ps at SS takes the
       first of ``ICGx4`` in LVT, ``ICGx5`` and ``ICGx5`` in LVT that brings
       them within; five gates changed, ``clockgate$_565`` to ``ICGx5`` in
       LVT.

Three faults came up in the trial layouts and were mended in the flow: pins
placed by connectivity (858 moved in T5, now placed from ``flow/pins.txt``),
a port left on logic after a repair took out its buffer (T1, now a port
buffer on every port), and slew over 320 ps at SS on scan flops' far loads
and on delay cells (T5, T11, T13, now buffers beside the flops and a slew
pass after hold repair).

Cells by cause
--------------

``scripts/cell_growth.py`` on each release's final layout. Release 1.2's
figures are from ``repair_causes.rst``, counted from release 1.1's netlist
of 57,756 cells; release 2.0's from its own netlist of 57,879.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cause
     - Release 1.2
     - Layout M
     - Release 2.0
     - Change from 1.2
   * - Hold buffers
     - 5,291
     - 2,142
     - 407
     - -4,884
   * - Clock tree cells
     - 2,556
     - 1,351
     - 1,351
     - -1,205
   * - Setup repair
     - 1,409
     - 1,332
     - 1,720
     - +311
   * - Electrical repair
     - 4,074
     - 5,090
     - 4,803
     - +729
   * - Scan-enable tree
     - 540
     - 551
     - 552
     - +12
   * - Chain link buffers
     - 0
     - 64
     - 64
     - +64
   * - Port buffers
     - 816
     - 867
     - 867
     - +51
   * - Spare cells and their ties
     - 832
     - 832
     - 832
     - 0
   * - Growth
     - 15,518
     - 12,229
     - 10,596
     - -4,922
   * - Final netlist
     - 73,274
     - 70,108
     - 68,475
     - -4,799

Electrical repair grew by 729 cells from release 1.2, most of them at
global placement, where the placement of a changed netlist and of fixed
pins needed more buffering of long nets; the routed ECO's buffers beside
scan flops (43) count here too. Setup repair grew by 311, where the hold
buffers that layout M's ECO had put on late paths are no longer there to be
sized around. The tree stage buffered 65 chain links, and a later repair
took one of those buffers out.

Hold buffers against the need
-----------------------------

Buffers by class from ``cell_growth.py``; the need from
``scripts/hold_need.tcl``, which takes every hold buffer out of the final
layout and times hold at FF alone on the placement estimate, endpoints below
0 and below 10 ps in the functional mode (shift gives the same).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - 1.2 buffers
     - M buffers
     - 2.0 buffers
     - 2.0 pins served
     - 2.0 need, below 0 / 10
     - 2.0 need, TNS (ps)
   * - Scan links
     - 1,672
     - 258
     - 44
     - 43
     - 21 / 69
     - -280
   * - SRAM input pins
     - 722
     - 391
     - 214
     - 205
     - 219 / 233
     - -7,569
   * - Port paths
     - 325
     - 252
     - 103
     - 108
     - 111 / 113
     - -2,034
   * - Reset wires
     - 273
     - 575
     - 24
     - 24
     - 1 / 1
     - -11
   * - Core paths
     - 2,299
     - 666
     - 22
     - 24
     - 16 / 95
     - -150
   * - Total
     - 5,291
     - 2,142
     - 407
     - 404
     - 368 / 511
     - -10,045

The routed ECO added 386 of the 407 buffers: 383 in its functional pass,
5 of which the trim then took out again, 3 in the first shift pass and
none in the last. The SRAM
pins hold the largest real need: their views set a flat 50 ps hold time.
The reset-wire class counts every buffer whose input net lies in the reset
synchronizer's combinational fan-out; with only missing ends repaired it
fell from M's 575 to 24. The placement estimate reads the routed need only
roughly: with the buffers in, it still shows 43 endpoints below 0 where
sign-off, on extracted parasitics, reads +7.8 ps worst at FF.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 2.0
     - Target
   * - Coarse gates by cells below the ``core_clk`` port
     - 2 at 2, 9 at 5, 24 at 6
     - 34 at 2, 1 at 3
     - at most 3
   * - Free-running trunk, buffers above the coarse gates (SRAM clock
       buffers aside)
     - 113
     - 79
     - at most 62
   * - Tree cells below the coarse gates
     - 2,293
     - 1,218
     -
   * - Tree cells below other gates only, SRAM clock buffers,
       ``fabric_clk``
     - 103, 10, 37
     - 8, 10, 36
     -
   * - Fine gates as leaves (``ICGx2``, ``ICGx3``, ``ICGx4``), with a tree
       (``ICGx4``), as the tree stage sized them
     - none, 1,203 with a tree
     - 1,137, 99, 35, and 38
     -
   * - Chain buffers after the coarse gates, gate drivers
     - none
     - 140, 3
     -
   * - Hold buffers on scan chain links (links or pins served)
     - 1,672 (1,056 pins)
     - 44 (41 links of 14,911; 5,488 links cross leaves)
     -
   * - Timing models' ``core_clk`` insertion, SS (shortest, longest,
       middle, ps)
     - 306.5, 427.5, 367.0
     - 247.5, 434.8, 341.2
     -
   * - Timing models' ``core_clk`` insertion, FF (ps)
     - 177.8, 250.9, 214.3
     - 159.6, 280.9, 220.2
     -
   * - Clock latency and skew at SS (sign-off, ps)
     - 350.7, 80.0
     - 380.3, 89.2
     -
   * - Clock slew at the registers at TT (sign-off, ps)
     - 55.1
     - 44.4
     - at most 45
   * - Port registers from the mean clock arrival (sign-off, ps)
     - 42.8
     - 43.1
     - at most 55.6

The clock slew target is met at 44.4 ps at TT, where layout M read 53.4
ps behind ``clockgate$_565``, an ``ICGx4`` placed 16 um above its six
registers, which span 52 um. The routed ECO gave that gate ``ICGx5`` in LVT
and four others ``ICGx4`` in LVT, each the first cell that brought its
registers' clock slew at SS within 57 ps. Moving such gates to their
registers' median in the tree stage was tried (N2 to N4, N7) and dropped.

The 34 lifted gates stand two cells below the port: the port's root buffer,
one of three tile buffers, then the gate. ``u_match_gate.u_icg`` was three
cells deep after the tree builder and kept its place. Each gate's chain
brings the mean arrival of its registers within half a buffer of the free
registers' mean (401.8 ps at SS on the tree stage's estimate).

The trunk target is missed by 17 buffers. Of the 76 free buffers below the
root, 24 drive a single load: 14 another buffer, in the chains with which
the tree builder delays the scattered free registers, the 76 fine gates on
the free clock and the SRAM clock buffers to the gated registers' latency,
9 one fine gate and 1 one flop. Merging the small leaves of flops takes 13
buffers out. Merging every small leaf reached 62 (T8), but it moved fine
gates off the leaves on whose arrival the tree builder had balanced their
subtrees, and port registers then came 67 to 98 ps after the mean (T8,
T9). Merging only the leaves that drive fine gates as leaves took the trunk
to 70 (N9, up to 4 pins) and 59 (N10, up to 8 pins), but N9 lost 30 ps of
setup and N10 put 41 port registers beyond 55.6 ps. Two rebuilds of the
free part were tried in the tree stage and dropped: the tree builder on
the free sinks alone spread them over 157 ps, and one chain from the root
with a buffer for each 60 um tile of leaves left port registers up to
271 ps from the mean, since the leaves had been balanced at different
depths. A chain with taps at each leaf's own arrival is the next step.

Coarse gate enables
~~~~~~~~~~~~~~~~~~~

``make gate-enables`` times each coarse gate's enable at the gate's own
arrival at SS on the final layout. Every enable comes straight from a flop
clocked at the full latency, so the path loses the difference, and still
meets setup by 404.8 ps at the least. The pick's latest path meets setup
by 102.5 ps with no hold cell on it (layout M: 413.2 and 82.6 ps). In T11 a hold buffer
stood on that path; the routed ECO now holds the nets into the ``issued``
registers through its hold repair.

Timing, power and layout
------------------------

Sign-off figures of release 1.2's release build (layout L2), of layout M
and of layout P. ``release_2_0_compare.rst`` holds the full table for
release 1.2 against P, generated by ``scripts/compare_releases.py`` from
the two sign-off reports and the two builds' script logs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Release 1.2
     - Layout M
     - Release 2.0
     - Target
   * - Setup slack, functional, SS / TT / FF (ps)
     - 64.2 / 193.8 / 262.2
     - 15.8 / 164.3 / 234.7
     - 61.6 / 183.6 / 249.8
     - SS at least +54
   * - Setup slack, shift, SS / TT / FF (ps)
     - 111.2 / 417.3 / 596.4
     - 134.0 / 429.5 / 601.7
     - 117.2 / 429.8 / 594.3
     -
   * - Hold slack, both modes, SS / TT / FF (ps)
     - 40.7 / 25.7 / 12.5
     - 33.0 / 20.0 / 7.9
     - 25.3 / 20.5 / 7.8
     - FF at least +5
   * - Power at SS on the workload (mW), of it macros and clock
     - 58.89, 55.57, 1.67
     - 58.61, 55.57, 1.37
     - 58.58, 55.57, 1.37
     -
   * - Standard-cell power, full load and idle (mW), idle share
     - 26.32, 1.173, 4.46%
     - 23.06, 1.142, 4.95%
     - 22.99, 1.116, 4.85%
     - both below release 1.2's
   * - Flops behind a clock gate
     - 99.0%
     - 99.0%
     - 99.0%
     - at least 90%
   * - Static IR drop, VSS / VDD
     - 1.77% / 1.04%
     - 1.77% / 0.66%
     - 1.77% / 0.66%
     - at most 2.5%
   * - Wire length (um), vias
     - 888,881, 928,350
     - 918,582, 930,922
     - 915,901, 935,078
     -
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0
   * - Cell area (um2), utilization
     - 11,709, 59.5%
     - 11,218, 58.4%
     - 11,154, 58.3%
     -
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%

The setup target is met. Layout M's worst paths ran from the crossbar
inputs ``mx_result0_action[1]`` and its neighbours into
``u_action_queue.in_address_q`` and ``in_action_q`` (+15.8 ps), through
three delay cells, 300 ps at SS, that the routed ECO had put in for a hold
need of 46 ps at FF. Two causes stacked up there (DR-33, DR-34): the ECO
counted the port budgets from a register 22 ps early at FF, and its hold
repair padded ends that met the margin and overshot in steps of up to 57
ps. In P the same input carries one ``HB1xp67`` in LVT, with 12.2 ps of hold
at FF, and its setup requirement in the SS timing model fell by 175.8 ps.
The worst functional paths at SS now end at the queue's input registers
``u_action_queue.in_table_onehot_q[1][*]`` behind ``clockgate$_565``
(+61.6 ps), which its stronger cell clocks earlier: N6, without that
change, read +66.4 ps.

Standard-cell power is the project's ``power_idle.py`` in the bench's
windows (load 43,179 to 43,417 ns, idle 43,745 to 47,102 ns, the same in
both builds). Both fell, full load by 13% and idle by 5%, so the idle share
rose from 4.46% to 4.85%. Where the full-load saving lies by cell class
was not measured.

Spare cells and port arcs
-------------------------

The spare map passes: 49 groups, 833 cells, 109.3 um2, every unit and
fence with a group, the farthest register 33.1 um from one (release 1.2:
32.4 um), no floating input, none in use (``spare_map.txt``, from P's
sign-off scripts).

The views' port arcs lie within 175.8 ps of release 1.2's (SS setup of
``mx_result0_action[1]``, 175.8 ps less; the SS clock-to-output of
``dp_action_word[175]`` rose by 175.3 ps; at FF at most 106.4 ps), against
the 200 ps that ``doc/integration.rst`` sets for this release, and every arc
meets its port budget at every corner.

Trial layouts
-------------

Each trial ran the whole flow in the development folder at 8 threads, 4 to
10 minutes to the final report. The figures are the flow's own final
timing, which read setup 13 to 20 ps lower and hold up to 12 ps lower than
sign-off on the layouts that sign-off ran (T1, T11, M).

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - Trial
     - Change
     - Cells
     - Hold buffers
     - Result
   * - T0
     - Release 1.2's base-layer flow on release 2.0's netlist
     - 74,005
     - 5,047
     - coarse gates 5 and 6 deep, 48 spare groups met the reach
   * - T1
     - Fine gates as leaves, coarse gates lifted, no hold pass at the
       tree stage
     - 70,782
     - 3,568
     - sign-off slack and electrical: +44.5 / +11.5 ps, ``pd_admit_valid``
       without a port buffer
   * - T2
     - Delay cells for hold, hold to 6 ps at the ECO, 49 spare groups
     - 71,318
     - 3,442
     - 3,015 of the hold buffers delay cells
   * - T3
     - No hold pass at global route beyond the repair's own, a fine gate
       counted in its leaf for the chains, small free leaves merged
     - 69,979
     - 1,860
     - 24 port registers beyond 55.6 ps
   * - T4
     - Merge only within 8 ps of arrival, chains stitched gate by gate
     - 68,629
     - 803
     - port skew within the limit
   * - T5
     - A port buffer on every port, the tree legalized before repair
     - 68,281
     - 598
     - whole sign-off stopped after ``frozen`` (858 pins moved) and
       ``electrical`` (delay cells at 455 ps of slew)
   * - T6 to T10
     - Pins from release 1.2's table; merges of any leaf; ``ICGx4`` for
       wide fine gates; LVT gates ahead of late port registers
     - not counted
     - not counted
     - port registers up to 98 ps after the mean, trunk 62 to 79
   * - T11
     - Every gate matched to the free registers' mean, late port
       registers moved up a buffer
     - 69,478
     - 2,010
     - whole sign-off: every check but ``electrical`` (4 pins at 334 ps),
       setup +40.6, hold +4.1 ps; a hold cell on the pick's path
   * - T12
     - Nets into the ``issued`` registers held through hold repair
     - 69,500
     - 2,018
     - pick path clear
   * - T13, T14
     - Long chain links buffered; slew pass at 30% after hold; far loads
       of scan flops buffered
     - 69,563, 69,596
     - 1,970, 1,971
     - slew misses of 335 and 365 ps, the last from a buffer that a fence
       pulled away
   * - T15, T16
     - Those buffers kept out of the fences; hold to 8 ps
     - 70,031, 70,108
     - 2,065, 2,142
     - no slew miss in the sign-off timer; T16 is layout M
   * - T17
     - Late port registers pulled at 20 ps (not taken)
     - not counted
     - not counted
     - one port register 135.6 ps early
   * - M
     - T16's flow in a clean checkout of ``811995d`` (the first release
       build)
     - 70,108
     - 2,142
     - whole sign-off: every check but one ``gatesim`` item; setup +15.8
       ps at SS
   * - N1
     - Constraints read after the wires at global route, ECO and final
       report
     - 70,247
     - 2,179
     - setup +64.1, hold +7.9 ps; the worst input path still carried three
       delay cells, 59.6 ps over its hold margin at the ECO
   * - N2 to N4
     - N1 with fine gates moved to their registers' median and ``ICGx5``
       for spans over 45 um (N3, N4 with the hold trim, N4 moving leaf gates
       only)
     - not counted
     - not counted
     - 245 port registers beyond 55.6 ps at the ECO, the action store's
       output registers up to 376 ps late, setup -203.7 ps; dropped, cause
       not traced
   * - N5
     - N1 with the hold trim
     - 70,006
     - 1,938
     - the trim took 1,159 of 1,823 out; the shift pass then padded 1,018
       buffers for 3 ends, setup -2.7 ps on ``mx_result1_table[3]``
   * - N6
     - N5 with only missing ends repaired
     - 68,475
     - 407
     - sign-off slack: setup +66.4 ps at SS, hold +8.2 ps at FF;
       ``gatesim`` 24 of 24
   * - N7
     - N6 with leaf gates moved to their registers' median
     - not counted
     - not counted
     - setup +38.6, hold +2.3 ps; dropped
   * - N8
     - N6 with stronger cells for clock gates with slow edges
     - 68,475
     - 407
     - setup +60.0, hold +7.9 ps; clock slew 44.5 ps at TT on the flow's
       extraction; N8 is layout P
   * - N9, N10
     - N8 with leaves of flops and leaf gates merged, up to 4 pins (N9) or
       8 (N10)
     - not counted
     - not counted
     - trunk 70 and 59 buffers; N9 setup +29.4, hold +4.1 ps, N10 41 port
       registers beyond 55.6 ps at the ECO; dropped

Not checked
-----------

The release run was not repeated on the second clean checkout (commit
``51ac076``), whose whole sign-off run, with the record and frozen checks,
passed on a final DEF equal to P's, nor on the checkout of ``e51f87a``,
whose layout is P's. The phase sweep runs the RTL bench only; the netlists
run the new bench at the phases of sign-off's four start states. That the
pass with the ``STATUS`` read meets the plain pass's state after whole
frames rests on the RTL's behaviour in the sweep and the reasoning in the
specification, not on a proof. The hold
need figures are placement estimates at FF. The rebuilt free tree and the
taps on a delay line were not tried beyond the attempts above. Why moving
fine gates to their registers' median (N2 to N4) left the action store's
output registers up to 376 ps late was not traced.
