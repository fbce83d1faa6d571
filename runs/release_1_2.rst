Release 1.2
===========

Release 1.2 is release 1.1 with ``ERROR`` bit 7, ``credit_overflow``, made
in the metal layers alone on release 1.1's spare cells, as a fix after
tape-out would be made. Every cell of release 1.1 keeps its master, place
and orientation, and only the 22 nets that the change touches are routed
again.

Two clean builds stand behind the figures, each in a fresh checkout with an
empty build folder, at 8 threads. Layout L is commit ``37b9abf``; its
``--record`` run wrote ``runs/signoff.csv``, committed in ``0a42884``.
Its release run was cut off by a machine shutdown after ``drc`` had passed
and before the timing audits had ended, so it gave no verdict. Layout L2
is commit ``0a42884``, whose build inputs are those of ``37b9abf``: its
``--record`` run wrote a ``runs/signoff.csv`` equal, byte for byte, to the
committed one, and its release run, on the same build, gave the verdict
below. Every figure below comes from L2's build where its line names L2,
and otherwise from L's, whose recorded figures L2 repeated.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Command
     - Time
     - Verdict
   * - L: ``make -j2 signoff SIGNOFF_FLAGS=--record``: synthesis of the
       changed RTL, release 1.1 rebuilt from its commit (``make
       release-1.1``), the metal-only ECO, extraction and GDS, then the
       whole sign-off run and the project's scripts
     - 78 min
     - SIGNOFF PASS, 30 passed; the nine project scripts passed
   * - L: ``signoff run signoff/issue_engine.toml --release --out build/signoff/release``
       on the same build, with the recorded ``runs/signoff.csv`` committed
     - cut off after 45 min
     - none: the machine shut down after ``drc`` had passed, with the
       timing audits still running
   * - L2: ``make -j2 signoff SIGNOFF_FLAGS=--record``, as for L
     - 66 min
     - SIGNOFF PASS, 30 passed; the nine project scripts passed;
       ``runs/signoff.csv`` written equal to L's, byte for byte
   * - L2: ``signoff run signoff/issue_engine.toml --release --out build/signoff/release``
       on the same build
     - 42 min
     - SIGNOFF PASS, 31 passed, ``record`` among them: its 30 figures
       match ``runs/signoff.csv`` (excerpt in ``release_1_2_signoff.txt``)
   * - L2: ``make handoff THREADS=4`` and ``make test-check-handoff THREADS=4``
       on the same build
     - 1 min and 1 min
     - every view check passed, the port arcs among them (at most 1.1 ps
       from release 1.1's at SS, 0.7 ps at TT, 0.9 ps at FF, as on L);
       each of the eleven spoiled copies failed its check with its own
       message
   * - L2: ``make eco-nets``, ``make mask-layers`` and ``make spare-leakage``
       on the same build; the spare map ran among the project's scripts
     - 10 min, most of it the layer XOR
     - pass, each figure equal to L's: the new paths meet setup by
       103.2 ps and hold by 44.8 ps; twelve mask layers differ; 11 of 833
       spares in use, 822 free; the spares leak 1.328 uW at SS
   * - Local CI of commit ``0a42884`` (``.ci/run`` with an empty HOME) in a
       fresh checkout
     - 13.9 min
     - 17 steps passed, the line mutants and the spoiled ECO files among them
   * - ``make release-1.0`` in the build folder of L0 (below)
     - 8 min
     - final DEF equal, byte for byte, to the one that release 1.1's
       release build rebuilt (SHA-256 ``a1594b3fe20ccc40``...)

Release 1.1 rebuilt from commit ``2e69aea`` gave a final DEF equal, byte
for byte, to release 1.1's release build (``make release-1.1`` compares
the SHA-256). The ECO stage took under a minute from that DEF to the
patched one: connecting the spares 5 s, the scratch copy 24 s, routing the
22 nets 15 s, the splice 6 s and the final checks 6 s. The development
build (L1) and the first clean build (L0) gave the same patched and final
DEF, byte for byte. The GDS files differ only where the merge writes its
date, so each build's layers were compared with release 1.1's on their
own. Local CI of commit ``8e4e135`` had passed its 17 steps in 13.2
minutes with an empty HOME before L was built.

The change
----------

The ECO file ``eco/credit_overflow.eco`` uses 11 spare cells of two groups,
as the specification's ECO plan lays out, declares 11 new nets and moves
one pin of an existing gate (the read data of bit 7 into
``rsp_rdata_q[7]``). The ECO stage dropped and routed again 22 nets: the 11
new ones, the two groups' tie nets, the eight tapped nets and the clock
leaf. Every other net keeps its wiring as written in release 1.1's DEF.
The router left no violation, and sign-off's ``routing`` and ``drc``
checks pass.

Sign-off's ``frozen`` check against release 1.1's final layout:

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Result
   * - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - pass, 0 changes each
   * - ``layer/V7``, ``layer/M8``, ``layer/V8``, ``layer/M9``
     - pass, 0 changes each
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 22

The GDS differs from release 1.1's on twelve layers, the drawing datatype
of M2 to M7 and V1 to V6 (``make mask-layers``), and on no base layer, M1,
V7, M8, V8 or M9 (``doc/integration.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Layer (GDS)
     - Regions that differ
     - Area that differs (um2)
     - Of the change
   * - M2 (20/0)
     - 97
     - 0.606
     - wires
   * - V1 (21/0)
     - 57
     - 0.018
     - vias onto pins
   * - V2 (25/0)
     - 131
     - 0.042
     - vias
   * - M3 (30/0)
     - 103
     - 1.743
     - wires
   * - V3 (35/0)
     - 87
     - 0.038
     - vias
   * - M4 (40/0)
     - 72
     - 2.723
     - wires
   * - V4 (45/0)
     - 61
     - 0.035
     - vias
   * - M5 (50/0)
     - 50
     - 2.881
     - wires
   * - V5 (55/0)
     - 40
     - 0.031
     - vias
   * - M6 (60/0)
     - 28
     - 3.091
     - wires
   * - V6 (65/0)
     - 16
     - 0.016
     - vias
   * - M7 (70/0)
     - 8
     - 3.180
     - wires

Spare cells used and left
-------------------------

The spare map (``make spare-map``, and ``spare_map`` among the project's
scripts) reports 11 of the 833 spares in use and 822 free, and passes with
the ECO file: every used pin is on the file's net, every other input of a
used spare is still tied and every other output is open. The groups are
named by the unit whose registers placed them, so the fix in the loader and
the credit count takes the groups that stand nearest its nets.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Unit
     - Groups
     - Used
     - Left
     - Cells used
   * - ``ctx_manager``
     - 4
     - 9
     - 59
     - ``spare_ctx_manager_02``: both NAND2, a NOR2, the AOI22, the OAI22,
       all three inverters and one flop
   * - ``slot_table``
     - 2
     - 2
     - 32
     - ``spare_slot_table_02``: a NOR2 and ``BUFx4``
   * - ``scoreboard``, ``action_store``, ``action_queue``, ``desc_store``,
       ``ahb_slave``, ``prog_loader``
     - 43
     - 0
     - 731
     - none

Every unit and fence keeps its groups, and the farthest register is still
32.4 um from a group, counting the used ones.

New and tapped nets
-------------------

``make eco-nets`` reads the nets named in the ECO file, on release 1.1's
layout and on release 1.2's, each with its own extraction. Slack is the
worst through the net's driver, over both corners of the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Net
     - Load 1.1 (fF)
     - Load 1.2 (fF)
     - Setup 1.1 (ps)
     - Setup 1.2 (ps)
     - Hold 1.1 (ps)
     - Hold 1.2 (ps)
   * - ``_007756_`` (``return_q``)
     - 4.03
     - 6.07
     - 458.0
     - 435.9
     - 34.8
     - 42.3
   * - ``_018296_`` (count at 131)
     - 18.70
     - 21.38
     - 378.2
     - 370.7
     - 110.6
     - 115.0
   * - ``_021922_`` (``cmd_wdata[7]``)
     - 2.67
     - 5.27
     - 556.4
     - 528.0
     - no check
     - no check
   * - ``_040658_`` (``sel_error``)
     - 1.20
     - 5.40
     - 363.4
     - 311.5
     - no check
     - no check
   * - ``_047054_`` (allowed read)
     - 3.21
     - 7.49
     - 114.8
     - 99.2
     - 78.9
     - 83.0
   * - ``_048551_`` (``W``)
     - 10.62
     - 13.29
     - 479.9
     - 427.1
     - 127.2
     - 131.0
   * - ``_052397_`` (read data, bit 7)
     - 3.86
     - 6.35
     - 151.9
     - 103.2
     - 78.9
     - 98.0
   * - ``net11175`` (core reset)
     - 11.29
     - 13.14
     - 544.2
     - 535.8
     - 168.8
     - 169.0
   * - ``clknet_leaf_49_core_clk``
     - 3.42
     - 4.46
     - 668.4
     - 665.8
     - 24.8
     - 24.9
   * - ``err_credit_overflow`` (new, 90 um)
     -
     - 25.11
     -
     - 430.1
     -
     - 110.6
   * - ``u_prog_loader.error_hold_n[7]``, ``error_next[7]``,
       ``error_next_n[7]`` (new)
     -
     - 0.8 to 1.3
     -
     - 430.1
     -
     - 51.0
   * - ``u_prog_loader.error_q[7]`` (new, the flop)
     -
     - 1.80
     -
     - 830.2
     -
     - 44.8
   * - ``u_prog_loader.read_data[7]`` (new)
     -
     - 1.47
     -
     - 103.2
     -
     - 44.8

The table is the flow's timing, on the flow's extraction with the
functional constraints. "No check" marks a net whose paths start at the
fabric side's qualified command registers, which the constraints time by
their maximum delay only.

The new paths meet setup by at least 103.2 ps and hold by at least 44.8 ps. The
least setup slack among them is the read data of bit 7 into the response
register, which runs through the inverter and the OAI22 that the read path
gained. The allowed-read net lost 15.6 ps of setup slack and the read data
net 48.7 ps, against the 20 ps that the ECO plan estimated for the added
load alone: the read data now crosses 25 um to the spare group and back
before it reaches the response register's gate.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its release build (``release_1_1.rst``),
release 1.2's are layout L's, which L2's recorded figures repeat. The table is generated by
``scripts/compare_releases.py`` from the two sign-off reports and the two
builds' script logs, and is kept in full in ``release_1_2_compare.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Setup slack, functional, SS / TT / FF (ps)
     - 64.0 / 192.0 / 262.3
     - 64.2 / 193.8 / 262.2
     - +0.2 / +1.8 / -0.1
   * - Setup slack, shift, SS / TT / FF (ps)
     - 111.2 / 417.3 / 596.4
     - 111.2 / 417.3 / 596.4
     - 0
   * - Hold slack, both modes, SS / TT / FF (ps)
     - 40.7 / 25.7 / 12.5
     - 40.7 / 25.7 / 12.5
     - 0
   * - Port-register skew, core_clk, SS / TT / FF (ps)
     - 42.8 / 35.5 / 37.3
     - 42.8 / 35.5 / 37.3
     - 0
   * - Clock slew at TT (ps)
     - 55.1
     - 55.1
     - 0
   * - IR drop, VDD / VSS (%)
     - 1.039 / 1.769
     - 1.039 / 1.769
     - 0
   * - Power on the workload at SS (mW)
     - 58.88
     - 58.89
     - +0.01
   * - Idle power over full load (%)
     - 4.45
     - 4.46
     - +0.01
   * - Gated flops (%)
     - 99.0
     - 99.0
     - 0
   * - Wire length (um)
     - 888,674
     - 888,881
     - +208
   * - Vias
     - 928,290
     - 928,350
     - +60
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0

The worst setup and hold paths of the block are not among the changed
nets, and their slack did not move. The functional setup slack at TT and
the output slacks at TT moved by up to 1.8 ps on paths that the change does
not touch; their cause was not traced beyond the change of extraction
around the rerouted clock leaf and the new wires. The idle ratio rose by
0.01 points; the used flop is now clocked by a free-running leaf, which it
was not before.

Bench, model and mutants
------------------------

The stray run fails on release 1.1's RTL once it reads the new bit::

    BENCH FAIL cycle 41287: bus read of 0008 returned 00000000, expected 00000080 (bits ffffffff checked)

and the latency run, whose queue-depth case has always sent one duplicate,
fails the same way. On release 1.2's RTL all twelve runs pass, and
sign-off's ``gatesim`` runs them on the synthesized netlist and on the
final, patched netlist from four starts each: the bit sets on the final
netlist as on the RTL. ``make line-mutants`` caught all 18 mutants of the
changed lines. The protocol model's new invariants pass, and a setting
without the flag fails "repeated action flagged by the drain"
(``make model``).

Runs before the release build
-----------------------------

The development build (L1, commit ``9cfac3a``) ran the ECO stage and a
whole sign-off run. Its ``frozen`` check failed, because the first
configuration listed M2 to M7 and V1 to V6 under ``layers``, which holds the
layers named there: 22 changes on M2, for instance, all the ECO's own.
With ``layers`` set to M1, V7, M8, V8 and M9, ``frozen`` alone failed again
on M1 only: 21 changes, each the M1 landing of a new V1 via onto a pin
(``_018296_ (VIA12 new at 45.765 88.101)``). The specification allows
those vias, and the cells' own M1 is held by ``base_layers``, so M1 left the
list, and ``frozen`` passed with 0 changes in every item. The L1 run was
stopped before its timing checks ended, so that the clean build could use
the machine; every other check of it had passed.

The first clean build (L0, commit ``b48d2ce``) passed 29 checks and failed
``rebuilt``: ``there is no file build/layout/power_sources.toml``. The ECO
build writes no grid, since it keeps release 1.1's, so ``[[rebuilt]]`` now
compares the committed feed points with release 1.1's rebuilt grid
(commit ``37b9abf``), and ``rebuilt`` alone passed on L0. Layout L is a new
clean build of that commit, with its own empty build folder. Its release run
was cut off by the shutdown, and layout L2, a clean build of ``0a42884``
with the same build inputs, repeated the whole run and gave the release
verdict.

The tree stage's hold buffers
-----------------------------

``tree_hold.rst`` answers why release 1.1's tree stage put thirteen hold
buffers on the reset wire into ``u_action_store.out_context_q[3]``, and what
the next base-layer release should change. Release 1.2 changes no base
layer, so the buffers stay.

Not done
--------

The spare flop is in no scan chain, so scan test neither loads nor observes
``error_q[7]``. No chip has placed, routed or timed the views of release
1.2. The ECO stage routes each touched net again as a whole, so the clock
leaf and the eight tapped nets have new routes, not release 1.1's routes
with a branch added.
