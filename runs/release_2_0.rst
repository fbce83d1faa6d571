Release 2.0
===========

Release 2.0 is a new set of base layers for release 1.2's RTL. It keeps
release 1.2's outline, ports, pins, pin order and supply straps, so it drops
into the chip's 48 places as release 1.2 does, and it rebuilds the clock
tree and the repairs from the findings in ``repair_causes.rst``. ``ERROR``
bit 7 is now an ordinary flop in a scan chain.

The figures below come from layout M, a fresh checkout of commit
``811995d`` with an empty build folder at 8 threads, unless a line names a
trial layout. The trial layouts T0 to T16 were built in the development
folder on the way, and their figures are the flow's own unless they name
sign-off.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Command
     - Time
     - Verdict
   * - M: ``make -j2 signoff SIGNOFF_FLAGS=--record``: synthesis, release
       1.2 rebuilt from its commit (``make release-1.2``, which rebuilds
       release 1.1 first), the base-layer flow to GDS, the whole sign-off
       run and the project's scripts
     - 60 min
     - SIGNOFF FAIL, 29 passed, failed: ``gatesim`` (one item of 24, since
       listed in ``tb/pending``); the ten project scripts passed;
       ``runs/signoff.csv`` written
   * - M: ``signoff run signoff/issue_engine.toml --release --out build/signoff/release``
       on the same build, with the recorded ``runs/signoff.csv``
     - 46 min
     - SIGNOFF FAIL, 30 passed, ``record`` (30 of 30 figures within 2% of
       ``runs/signoff.csv``) and ``frozen`` among them; failed: ``gatesim``
       on the listed item alone, which a release run takes as a failure
       (``release_2_0_signoff.txt``)
   * - ``make handoff THREADS=4`` and ``make test-check-handoff
       THREADS=4`` on the final layout of T16, which equals M's
     - 6 min and 2 min
     - every view check passed, the port arcs within 171.2 ps of release
       1.2's against the 200 ps tolerance; each of the eleven spoiled
       copies failed its check with its own message
   * - ``make release-1.0`` in M's build folder
     - 4 min
     - final DEF equal to release 1.0's rebuild, SHA-256
       ``a1594b3fe20ccc40``...; release 1.1 was rebuilt byte for byte
       inside ``make release-1.2``
   * - ``make test-gate-enables`` on T16
     - 2 min
     - the check failed under a 150 ps clock, as it must
   * - Local CI of commits ``811995d`` and ``4953abf`` (``.ci/run`` with an
       empty HOME) in fresh checkouts
     - 11.1 and 9.2 min
     - 17 steps passed each time

Release 1.2 rebuilt from commit ``3d86ba8`` gave a final DEF equal, byte
for byte, to release 1.2's release build (SHA-256 ``b7cefdd9fc4bbdb4``...),
the start of the frozen check. For the release run, ``tb/pending`` with the
latency item was added to M's checkout, and ``signoff/pending`` removed, as
commit ``cf7436b`` does. M's final DEF equals T16's, byte for byte
(SHA-256 ``5a84f656911d0c10``...), so the views and scripts run on T16 hold
for M.

The open bench item
-------------------

Sign-off's ``gatesim`` runs each bench run on the synthesized and the final
netlist from four start states. On the final netlist, the latency run from
seed 2 failed::

   [70878] queue depth: peak 126 entries, longest result 79 cycles, 0 copies sent, 0 results dropped
   [71468] queue depth: peak 125 entries, longest result 100 cycles, 0 copies sent, 0 results dropped
   BENCH FAIL cycle 71468: queue peak 125 with longer holds, 126 without

The run's second pass reads ``STATUS`` over the AHB port while every
credit is out, which holds the first results longer, and the bench wants
its queue peak equal to the first pass's. From seed 2's start state the
program of frame length 32 began loading at cycle 39,401, against 39,344
from seeds 1 and 3 to 9 and the all-ones state, all of which pass. The
program crosses from ``fabric_clk`` on the two-register handshake, so the
start state of its synchronizers moves the whole run by whole cycles
against the frames. On the RTL, 60 start states gave three phases (39,305,
39,359 and 39,362) and a peak of 126 in both passes each time. No run drops
a result, and the engine's own limit of 127 entries holds in all. The
comparison of the two peaks is thus a rule of the bench, which holds at
some phases of the crossing, not of the interface. The bench is locked at
release 1.2's content, so the item stands in ``tb/pending`` with that
reason. This reading rests on the logs and these runs, not on a proof.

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
   :widths: 40 20 20 20

   * - Cause
     - Release 1.2
     - Release 2.0
     - Change
   * - Hold buffers
     - 5,291
     - 2,142
     - -3,149
   * - Clock tree cells
     - 2,556
     - 1,351
     - -1,205
   * - Setup repair
     - 1,409
     - 1,332
     - -77
   * - Electrical repair
     - 4,074
     - 5,090
     - +1,016
   * - Scan-enable tree
     - 540
     - 551
     - +11
   * - Chain link buffers
     - 0
     - 64
     - +64
   * - Port buffers
     - 816
     - 867
     - +51
   * - Spare cells and their ties
     - 832
     - 832
     - 0
   * - Growth
     - 15,518
     - 12,229
     - -3,289
   * - Final netlist
     - 73,274
     - 70,108
     - -3,166

Electrical repair grew by 1,016 cells, 1,253 more of them at global
placement (5,073 against 3,820), where the placement of a changed netlist
and of fixed pins needed more buffering of long nets. The routed ECO's
buffers beside scan flops (49) count here too. The tree stage buffered 65
chain links, and a later repair took one of those buffers out.

Hold buffers against the need
-----------------------------

Buffers by class from ``cell_growth.py``; the need from
``scripts/hold_need.tcl``, which takes every hold buffer out of the final
layout and times hold at FF alone on the placement estimate, endpoints below
0 and below 10 ps in the functional mode (shift gives the same but for two
more scan links).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - 1.2 buffers
     - 1.2 need, below 0 / 10
     - 2.0 buffers
     - 2.0 pins served
     - 2.0 need, below 0 / 10
     - 2.0 need, TNS (ps)
   * - Scan links
     - 1,672
     - 160 / 398
     - 258
     - 184
     - 20 / 69
     - -262
   * - SRAM input pins
     - 722
     - 242 / 336
     - 391
     - 253
     - 219 / 232
     - -7,532
   * - Port paths
     - 325
     - 88 / 99
     - 252
     - 188
     - 109 / 111
     - -2,150
   * - Reset wires
     - 273
     - 0 / 0
     - 575
     - 432
     - 1 / 2
     - -11
   * - Core paths
     - 2,299
     - 99 / 117
     - 666
     - 1,190
     - 15 / 90
     - -139
   * - Total
     - 5,291
     - 589 / 950
     - 2,142
     - 2,247
     - 364 / 504
     - -10,094

The routed ECO added 2,120 of the 2,142 buffers. The SRAM pins hold the
largest real need: their views set a flat 50 ps hold time. The reset-wire
class counts every buffer whose input net lies in the reset
synchronizer's combinational fan-out, which holds most registers'
next-state logic, so it overlaps the core paths. Its buffers were placed
by the ECO's hold repair with 30 ps of setup kept, and only two of the
endpoints behind them are short without them. The placement estimate
reads the routed need only roughly: with the buffers in, it still shows
103 endpoints below 10 ps where sign-off, on extracted parasitics, reads
+7.9 ps worst at FF.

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
       (``ICGx4``)
     - none, 1,203 with a tree
     - 1,137, 99, 35, and 38
     -
   * - Chain buffers after the coarse gates, gate drivers
     - none
     - 140, 3
     -
   * - Hold buffers on scan chain links (links or pins served)
     - 1,672 (1,056 pins)
     - 256 (182 links of 14,911; 1,220 links cross leaves)
     -
   * - Timing models' ``core_clk`` insertion, SS (shortest, longest,
       middle, ps)
     - 306.5, 427.5, 367.0
     - 242.8, 430.6, 336.7
     -
   * - Timing models' ``core_clk`` insertion, FF (ps)
     - 177.8, 250.9, 214.3
     - 155.6, 269.5, 212.5
     -
   * - Clock latency and skew at SS (sign-off, ps)
     - 350.7, 80.0
     - 373.5, 88.5
     -
   * - Clock slew at the registers at TT (sign-off, ps)
     - 55.1
     - 53.4
     - at most 45
   * - Port registers from the mean clock arrival (sign-off, ps)
     - 42.8
     - 45.4
     - at most 55.6

The clock slew target is missed: the worst register pin reads 53.4 ps at
TT, 1.7 ps better than release 1.2. The leaves and the fine gates that
drive their registers directly were sized by the span of their loads, not
against a slew aim of 45 ps, and the free tree's leaves are built by the
tree builder's own slew aim.

The 34 lifted gates stand two cells below the port: the port's root buffer,
one of three tile buffers, then the gate. ``u_match_gate.u_icg`` was three
cells deep after the tree builder and kept its place. Each gate's chain
brings the mean arrival of its registers within half a buffer of the free
registers' mean (401.8 ps at SS on the tree stage's estimate).

The trunk target is missed by 17 buffers. The free registers, the 76 fine
gates on the free clock and the SRAM clock buffers are scattered over the
block, and the tree builder delays them to the gated registers' latency
with branches up to ten levels deep: 31 branch buffers and 37 leaves in a
trial (T5). Merging the small leaves of flops takes out 13 here. Merging
every small leaf reached 62 (T8), but it moved fine gates off the leaves on
whose arrival the tree builder had balanced their subtrees, and port
registers then came 67 to 98 ps after the mean (T8, T9). Two rebuilds of
the free part were tried in the tree stage and dropped: the tree builder on
the free sinks alone spread them over 157 ps, and one chain from the root
with a buffer for each 60 um tile of leaves left port registers up to
271 ps from the mean, since the leaves had been balanced at different
depths. A chain with taps at each leaf's own arrival is the next step.

Coarse gate enables
~~~~~~~~~~~~~~~~~~~

``make gate-enables`` times each coarse gate's enable at the gate's own
arrival at SS on the final layout. Every enable comes straight from a flop
clocked at the full latency, so the path loses the difference, and still
meets setup by 413.2 ps at the least (``g_ctx[N].u_gate.u_icg``
gates at about 150 ps, the loader's at 146 ps). The pick's latest path,
from ``u_desc_store.desc_key_mask`` into ``u_scoreboard.g_ctx[29].issued_q``,
meets setup by 82.6 ps with no hold cell on it. In T11 a hold buffer
stood on that path; the routed ECO now holds the nets into the ``issued``
registers through its hold repair.

Timing, power and layout
------------------------

Sign-off figures of release 1.2's release build (layout L2) and of layout M.
``release_2_0_compare.rst`` holds the full table, generated by
``scripts/compare_releases.py`` from the two sign-off reports and the two
builds' script logs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.2
     - Release 2.0
     - Target
   * - Setup slack, functional, SS / TT / FF (ps)
     - 64.2 / 193.8 / 262.2
     - 15.8 / 164.3 / 234.7
     - SS at least +54
   * - Setup slack, shift, SS / TT / FF (ps)
     - 111.2 / 417.3 / 596.4
     - 134.0 / 429.5 / 601.7
     -
   * - Hold slack, both modes, SS / TT / FF (ps)
     - 40.7 / 25.7 / 12.5
     - 33.0 / 20.0 / 7.9
     - FF at least +5
   * - Power at SS on the workload (mW), of it macros and clock
     - 58.89, 55.57, 1.67
     - 58.61, 55.57, 1.37
     -
   * - Standard-cell power, full load and idle (mW), idle share
     - 26.32, 1.173, 4.46%
     - 23.06, 1.142, 4.95%
     - both below release 1.2's
   * - Flops behind a clock gate
     - 99.0%
     - 99.0%
     - at least 90%
   * - Static IR drop, VSS / VDD
     - 1.77% / 1.04%
     - 1.77% / 0.66%
     - at most 2.5%
   * - Wire length (um), vias
     - 888,881, 928,350
     - 918,582, 930,922
     -
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0
   * - Cell area (um2), utilization
     - 11,709, 59.5%
     - 11,218, 58.4%
     -
   * - SLVT share
     - 0%
     - 0%
     - 0%

The setup target is missed. The worst functional paths at SS run from the
crossbar inputs ``mx_result0_action[1]`` and its neighbours into
``u_action_queue.in_address_q`` and ``in_action_q`` (+15.8 to +21.7 ps).
These input registers hang on the free-running tree about 45 ps after the
mean clock arrival, against which the port budgets and the port's zero
minimum delay count, so their hold at FF takes about 60 ps. The routed ECO
gave each of them three delay cells (``HB4xp67``, ``HB2xp67``,
``HB1xp67``), about 300 ps at SS with the slow edge they leave. The ECO's
hold pass kept 30 ps of setup by its own timing, which read those paths
about 15 ps better than sign-off does. In release 1.2 the same registers
stood closer to the mean and their hold buffers were plain buffers. T17
pulled every port register later than 20 ps up its branch, instead of 40
ps, and left ``u_action_queue.in_bank_q[1][0]`` 135.6 ps early; it was not
taken. Moving the queue's input registers onto a leaf at the mean arrival
is the change that the next layout needs, with the delay cells kept off
port paths.

Standard-cell power is the project's ``power_idle.py`` in the bench's
windows (load 43,308 to 43,514 ns, idle 43,862 to 47,219 ns), the same in
both builds. Both fell, full load by 12% and idle by 3%, so the idle share
rose from 4.46% to 4.95%. Where the full-load saving lies by cell class
was not measured.

Spare cells and port arcs
-------------------------

The spare map (``runs/spare_map.txt``) passes: 49 groups, 833 cells, 109.3
um2, every unit and fence with a group, the farthest register 33.1 um from
one (release 1.2: 32.4 um), no floating input, none in use.

The views' port arcs lie within 171.2 ps of release 1.2's (SS setup of
``pd_admit_id[6]``; 98.6 ps at FF, on the clock-to-output of
``dp_action_word[30]``), against the 200 ps that ``doc/integration.rst``
sets for this release, and every arc meets its port budget at every corner.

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

Not checked
-----------

Layout M was not repeated in a second clean checkout of the commit that
holds its record, as release 1.2's L2 was: its final DEF equals T16's byte
for byte, and the trial builds repeated every stage exactly. The gate-level
failure of the latency run was traced to its start state and the phase of
the fabric clock crossing from the logs and from 66 start states on the
RTL and the final netlist, not proven. The hold need figures are placement
estimates at FF. The rebuilt free tree and the taps on a delay line were not
tried beyond the two attempts above.
