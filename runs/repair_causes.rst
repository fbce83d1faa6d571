Repair causes in release 1.2's layout
=====================================

Release 1.2's layout is a metal-only ECO on release 1.1, with the same
cells and 11 spare cells connected. Release 1.1 was built from a
synthesized netlist of 57,756 standard cells and 10 SRAMs, and the final
layout holds 73,274 standard cells. The 57,879 in release 1.2's sign-off
record (``synth_cells``) counts the synthesis of release 1.2's RTL, which
the metal-only change did not lay out, not the netlist of release 1.1. This record says which stage added the 15,518 cells, what
each class of repair was for, and which flow setting or structure caused
it, so that the flow can be changed with the figures in hand. Nothing in
the flow was changed.

Every figure comes from one of the runs under Runs. ``cell_growth`` means
``scripts/cell_growth.py`` on release 1.2, ``hold_need`` means
``scripts/hold_need.tcl`` in the router's shell on release 1.2's
``final.def``, and ``tree rerun`` and ``route rerun`` mean release 1.1's
tree and global-route stages run again from their input databases with
probes added.

Cells by stage
--------------

Taps, fill and decap cells are in neither count (cell_growth).

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Removed
     - What was added
   * - Global placement
     - 3,820
     - 420
     - electrical repair of the timing-driven placement
   * - Detailed placement
     - 1,959
     - 0
     - 816 port buffers, 481 scan-enable buffers, 662 slew buffers
   * - Spares
     - 833
     - 0
     - 735 spare cells, 98 tie cells
   * - Clock tree
     - 8,125
     - 397
     - 2,556 clock tree cells, 3,948 hold buffers, 1,618 setup repair,
       3 scan-enable buffers
   * - Global route
     - 1,466
     - 8
     - 1,204 hold buffers, 196 setup repair, 55 scan-enable buffers,
       11 slew buffers
   * - Routed ECO
     - 140
     - 0
     - 139 hold buffers, 1 scan-enable buffer
   * - Total
     - 16,343
     - 825
     - net growth 15,518

By cause, the growth is 5,291 hold buffers (34.1%), 4,074 electrical
repair (26.3%), 2,556 clock tree cells (16.5%), 1,409 setup repair
(9.1%), 816 port buffers, 735 spare cells, 540 scan-enable buffers and
97 tie cells. The removed cells are inverters and buffers of the
synthesized netlist that the repairs took out.

Hold buffers against the need
-----------------------------

``hold_need`` takes every ``hold*`` instance out of ``final.def`` and
times hold at FF alone, as sign-off does, on the flow's placement
estimate. With the buffers in, the same estimate gives +12.4 ps worst
and no endpoint below 10 ps in either mode. Sign-off gives +12.5 ps on
the extracted layout, so the estimate is close at the worst endpoint.
Its bias elsewhere was not measured.

A buffer's class comes from the pins that it reaches through buffers, in
this order: every load an ``SI`` pin (scan links), any SRAM pin, a path
from an input port or to an output port, an input net in the reset
fan-out (reset wires), and the rest (core paths). The reset fan-out is
every net reached from the registers of ``u_reset_sync`` through
combinational cells, stopping at registers, clock gates, SRAMs and ports
(11,659 nets reaching 7,551 register pins). An endpoint is sorted the
same way by its own pin and startpoint. "Pins" counts the distinct pins
that the buffers of a class reach.

.. list-table:: Hold buffers (cell_growth) and the need without them (hold_need, FF, ps)
   :header-rows: 1

   * - Class
     - Buffers
     - Pins
     - Clock tree, global route, ECO
     - func below 0 / 10
     - func worst, TNS
     - shift below 0 / 10
     - shift TNS
   * - Scan links
     - 1,672
     - 1,056
     - 720, 899, 53
     - 160 / 398
     - -55.3, -1,709.8
     - 162 / 400
     - -1,716.4
   * - SRAM input pins
     - 722
     - 403
     - 672, 46, 4
     - 242 / 336
     - -35.1, -5,303.2
     - 242 / 336
     - -5,303.2
   * - Port paths
     - 325
     - 180
     - 197, 54, 74
     - 88 / 99
     - -48.6, -1,123.2
     - 88 / 99
     - -1,123.2
   * - Reset wires
     - 273
     - 131
     - 131, 138, 4
     - 0 / 0
     - none
     - 0 / 0
     - 0
   * - Core paths
     - 2,299
     - 570
     - 2,228, 67, 4
     - 99 / 117
     - -29.7, -1,331.0
     - 99 / 117
     - -1,331.0
   * - Total
     - 5,291
     - 2,340
     - 3,948, 1,204, 139
     - 589 / 950
     - -55.3, -9,467.0
     - 591 / 952
     - -9,473.7

The two modes agree because the kit's flops keep a hold check on ``D``
and on ``SI`` that no case value on ``SE`` disables, beside the
conditional ones. OpenSTA in ``openroad`` gives the same picture (func
589 / 949, shift 583 / 949, worst -55.3 ps in both).

Scan links, SRAM pins and port paths have a real need at FF. The SRAM
views set a flat 50 ps hold time, and 300 of the 336 SRAM endpoints are
write data pins of the two descriptor copies (``fakeram7_64x256``). Even
so, scan links took 1,672 buffers for about 400 pins below 10 ps, SRAM
pins 722 for 336 and port paths 325 for 99. Core paths took 2,299
buffers for 117 pins, and reset wires 273 for none. On 1.1's routed DEF the same run finds one reset-wire pin below 10 ps,
``out_context_q[3]`` at +8.0 ps, the pin of ``runs/tree_hold.rst``.

Why the tree stage added 3,948
------------------------------

The tree stage runs ``repair_timing -setup`` and then ``repair_timing
-hold -hold_margin 10`` on the placement estimate with the slow and fast
corners loaded, and only afterwards ``adopt_into_fences`` and
``detailed_placement``. The tree builder leaves some buffers of the gated
subtrees outside the fence that holds their registers, and
``adopt_into_fences`` later moves each one to the centre of its loads.
The repairs therefore time those clock nets with the buffers up to about
100 um from where they end. The tree rerun
reproduces the stage's own starting point exactly (1,042 endpoints,
-251.9 ps on ``u_action_store.out_word_q[256]``), and shows that the
worst of it is at the slow corner::

   TREE_PROBE after_setup slow worst hold -251.9
   TREE_PROBE after_setup fast worst hold -196.5
   TREE_PROBE after_setup endpoints below 10: 1042, below 0: 637, TNS -32392.7

On that path the capture clock passes ``clkbuf_leaf_3__016359_`` at
(66.69, 237.06) um on its way to ``clockgate$_649`` at (164.21, 226.26)
um, and the step through that gate takes 155.6 ps at SS. Adoption into the
fences and legalization move 310 of the 2,546 tree buffers by more than
1 um, 261 of them by more than 20 um, and that buffer to (165.51,
242.46) um. The same endpoint then has
-3.2 ps.

.. list-table:: Tree stage of release 1.1, two corners, placement estimate (tree rerun)
   :header-rows: 1

   * - Order in the stage
     - Hold SS / FF at the hold pass (ps)
     - Endpoints below 10 / 0
     - TNS (ps)
     - Setup at the hold pass (ps)
     - Hold buffers added
   * - As built: repairs, then fences and legalization
     - -251.9 / -196.5
     - 1,042 / 637
     - -32,392.7
     - +22.5
     - 3,950 (230 + 3,720)
   * - Fences and legalization before the hold pass
     - -61.6 / -47.4
     - 882 / 461
     - -7,696.4
     - +9.9
     - 2,013 (230 + 1,783)
   * - Fences and legalization right after the tree builder
     - -61.1 / -46.1
     - 831 / 439
     - -7,696.7
     - +46.8
     - 1,864 (37 + 1,827)

In the last order, the setup repair also started from -185.9 ps instead
of -209.8 ps and ended with no buffer inserted or removed and 18,541
cells resized, against 1,574 inserted, 1,685 removed and 35,904 resized
as built. The reading of ``runs/tree_hold.rst`` that corners were mixed
is not needed: the -251.9 ps is the slow corner's own figure on the
unlegalized clock buffers. That record's advice to put the delay on the
hold-critical input, not on a wire shared with the reset, still holds
for the 273 reset-wire buffers.

Global route and ECO
--------------------

The global-route stage runs ``repair_timing -hold -hold_margin 10`` on
global-route parasitics. Run again from ``4_clock_tree.odb`` with a probe
in front of that pass (route rerun), it starts where the stage's log
does::

   ROUTE_PROBE before_hold slow worst hold 7.4
   ROUTE_PROBE before_hold fast worst hold -5.8
   ROUTE_PROBE before_hold endpoints below 10: 69 (62 SI), below 0: 6, TNS -23.3, short of 10 ps in all 267.4

The pass then inserted 1,194 buffers and resized 465 cells. In the final
netlist the stage's 1,204 hold buffers stand in front of 1,113 distinct
pins, 988 of them with a single buffer, and 899 of the buffers are on
scan links. The pass therefore buffered far more pins than were short of
the margin when it started. Why it did so was not found. A margin of 10
ps with that many pins costs about 1,200 cells where the shortfall was
267 ps. The routed ECO added 139 more, with a port margin of 6 ps and 3
ps elsewhere.

Electrical and setup repair
---------------------------

.. list-table:: Repair cells by stage (cell_growth, added)
   :header-rows: 1

   * - Kind
     - Global placement
     - Detailed placement
     - Clock tree
     - Global route
     - Removed
     - Net
   * - Electrical (``rebuffer*`` of placement, ``load_slew*``)
     - 3,820
     - 662
     - 0
     - 11
     - 419
     - 4,074
   * - Setup (``rebuffer*``, ``remap*``)
     - 0
     - 0
     - 1,618
     - 196
     - 405
     - 1,409

The 3,820 are kept by ``global_placement -timing_driven``, whose repair
runs in its non-virtual mode here and grew the cell area by 5.3% (its
log). The 662 come from the detailed-placement stage's ``repair_design``
under a slew limit tightened to 250 ps. The setup class is almost all
from the tree stage, whose repair ran on the same unlegalized clock
estimate as its hold pass and then reported +22.5 ps.

Clock tree
----------

.. list-table:: Clock tree cells (cell_growth)
   :header-rows: 1

   * - Place
     - Cells
   * - ``core_clk`` above the coarse gates (free-running trunk)
     - 113
   * - Below a coarse gate ``*u_icg``
     - 2,293
   * - Below other clock gates only
     - 103
   * - SRAM clock buffers (``clock_macro_buffer_*``)
     - 10
   * - ``fabric_clk``
     - 37

Of the 113 trunk cells, 21 reach nothing but coarse gates. The tree
builder runs with ``-balance_levels`` and builds a tree below every gated
clock net. 1,203 of the 1,344 clock gates drive tree cells of their own,
and 1,049 of them drive exactly one, so single buffers under a gate make
up 1,049 of the 2,396 gated cells. The coarse gates stand at these depths
in cells below the ``core_clk`` port, the same as the tree stage's log::

   clock_tree: 9 coarse gates 5 cells below the port
   clock_tree: 24 coarse gates 6 cells below the port
   clock_tree: 2 coarse gates 2 cells below the port

.. list-table::
   :header-rows: 1

   * - Depth
     - Coarse gates
   * - 2
     - ``u_action_store.u_action_gate.u_icg``, ``u_match_gate.u_icg``
   * - 5
     - ``g_ctx[N].u_gate.u_icg`` for N = 0, 3, 5, 19, 20, 22, 30, 31, and
       ``u_prog_loader.u_loader_gate.u_icg``
   * - 6
     - ``g_ctx[N].u_gate.u_icg`` for the other 24 contexts

The context gates sit three or four buffers deeper than the two gates at
depth 2. The note in release 1.1's ``flow/clock_tree.tcl`` gives the
reason, which is that the builder balances through the gates with
buffers above them. The lift of the coarse gates in that script, which
would shorten the trunk, is off in this release.

What to change
--------------

In the tree stage, run ``adopt_into_fences`` and ``detailed_placement``
right after ``clock_tree_synthesis`` and the SRAM clock buffers, and
``estimate_parasitics -placement`` again before any repair. In the tree
rerun this halved the stage's hold buffers (1,864 against 3,950), left
its setup repair without a buffer and ended the repair at +46.8 ps of
setup. The later stages were not run with this change.

Runs
----

All runs read the build folder of layout L2, release 1.2's clean build
(``L2/`` below), and wrote only to a scratch folder (``analysis/``), at 4
threads. ``$PNR_SHELL`` is the
router's own shell, which reads the ``.odb`` files.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
   * - cell_growth
     - ``PNR_SHELL=... python3 scripts/cell_growth.py
       analysis/release_1.2_layout --synth
       L2/release_1.1/build/synth/issue_engine.v --out
       analysis/cell_growth_1.2``
     - 11 s
   * - hold_need, func and shift
     - ``HOLD_NEED_DEF=L2/layout/final.def HOLD_NEED_MODE=func
       HOLD_NEED_KIT=L2/kit $PNR_SHELL -threads 4 -no_splash
       -exit scripts/hold_need.tcl``
     - 8 s and 6 s
   * - hold_need in OpenSTA
     - the same with ``openroad``
     - 2.5 and 3.1 min
   * - hold_need on 1.1's ``6_detail_route.def``
     - the same
     - 5 s
   * - route rerun
     - 1.1's ``flow/global_route.tcl`` copied with a probe around its
       hold pass, run the same way from a link to ``4_clock_tree.odb``
     - 25 s
   * - tree rerun, three orders
     - 1.1's ``flow/clock_tree.tcl`` copied with probes, run from
       ``L2/release_1.1/src`` with ``LAYOUT_DIR`` on a scratch folder
       holding a link to ``3_spares.odb``
     - 53, 55 and 38 s

``analysis/release_1.2_layout`` holds links to release 1.1's stage files
and to 1.2's ``final.v``, ``final.def`` and ``final.spef``.
``hold_need`` fails as it should on bad input. With
``HOLD_NEED_DEF=L2/layout/no_such.def`` it prints ``hold_need:
no file ...`` and ``FAIL`` and exits 1. With release 1.1's
``3_detail_place.def``, which has no hold buffer, it prints ``hold_need:
no instance named hold* in ...`` and ``FAIL`` and exits 1.

In shift, ``hold_need`` keeps scan_en's case value off the clock gates'
``SE`` pins and holds only the registers' ``SE`` at 1. With ``SE`` at 1
the kit's gate model leaves only a falling-edge ``CLK`` to ``GCLK`` arc,
and every gated register dropped out of the report (a first run gave
one endpoint below 10 ps). Sign-off removes that arc's condition in its
own copy of the library instead.

Not checked
-----------

The need is a placement estimate at FF with one library set, not
extraction, and it says nothing about SS or TT. Removing all hold
buffers at once does not tell which buffers on a path could go, only
how much delay each class of endpoint lacks. The buffer and pin counts
of a class cannot be compared one to one, because a buffer can serve
several pins and a pin can need several buffers. The tree rerun stopped
after the tree stage's repairs, so the later stages, sign-off and the
final cell count of a changed flow are unknown. The global-route hold
pass was rerun only up to its end, and why it buffered so many more
pins than it started with is not explained. The reset fan-out includes every combinational path from the
synchronizer, so a buffer on a wire that the reset shares with a
functional path counts as a reset wire even when the hold need came
from the other input.
