Hold buffers on the reset path into out_context_q[3]
====================================================

In release 1.1's layout (layout K), the tree stage left thirteen hold
buffers on the D wire of ``u_action_store.out_context_q[3]`` in the east
strip. They are ``hold12577`` to ``hold12584`` and ``hold13229`` to
``hold13233``. The stage ended at -249.8 ps of setup on the path from
``u_reset_sync.stage2_q`` through them (``4_clock_tree.rpt``). Global
routing brought the design back to +41.3 ps, and the buffers stayed in
the final layout. This record explains why the hold repair went so far.
All figures come from release 1.1's release build of commit 2e69aea
(reports, logs and sign-off output) or from the OpenROAD and OpenSTA runs
listed under Runs.

What the buffers fix
--------------------

The D wire of ``out_context_q[3]`` is driven by one NOR2, ``_074478_``.
One input of that gate comes from the reset tree (``rebuffer11494``, fed
by ``u_reset_sync.stage2_q``). The other comes from
``u_action_store.channel_context_q[3]`` through ``rebuffer9754``. The
channel register stands at (61.6, 255.4) um and the out register at
(162.2, 254.6) um. The thirteen buffers sit after the gate, so they
delay both inputs. ``rebuffer3873`` was already on that wire before the
tree stage (``3_spares.def``). The hold repair put eight buffers in front
of it (BUFx4 at the tree stage) and five behind it (BUFx2). The later
stages turned all thirteen into BUFx2 (``final.v``).

The hold need on the wire comes from ``channel_context_q[3]``, not from
the reset. In the final layout the reset synchronizer has 342.7 ps of
hold at the fast corner into this pin. Sign-off names
``channel_context_q[3]`` as the worst hold startpoint at every corner.
The one-corner fast run of the final layout shows the same 181.2 ps as
sign-off::

     188.7 ^ u_action_store.channel_context_q[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     243.9 v rebuffer9754/Y (BUFx3_ASAP7_75t_R)
     265.4 ^ _074478_/Y (NOR2x1_ASAP7_75t_R)
     424.6 ^ u_action_store.out_context_q[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
     254.1 ^ u_action_store.out_context_q[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0   clock uncertainty
     -11.4   clock reconvergence pessimism
      -7.3   library hold time
     181.2   slack (MET)

In that path the thirteen buffers add 148.2 ps. Without them the pin
would have about 33 ps of hold at FF, so sign-off needs none of them.
The tree stage's state before its hold repair cannot be opened with the
open tools (see Not checked). The nearest view is the routed netlist
``6_detail_route.def`` with all 5,152 hold buffers removed in memory and
timed on the tree stage's own placement estimate. That view gives
+8.0 ps at the fast corner. Against the stage's 10 ps margin, the pin
was short by 2 ps, which one small buffer would cover.

.. list-table:: Hold at ``out_context_q[3]/D`` from ``channel_context_q[3]`` (ps)
   :header-rows: 1

   * - View
     - Fast, with the 13
     - Fast, without
     - Slow, with the 13
   * - Routed netlist, placement estimate, OpenROAD
     - 158.3
     - 8.0
     - 386.0
   * - Final layout, OpenSTA, one or two corners
     - 181.2
     - about 33 (181.2 less 148.2)
     - 416.2
   * - Sign-off, final layout
     - 181.2 (FF), 267.0 (TT)
     - not run
     - 416.2 (SS)

Clock arrivals
--------------

Both ends are on ``core_clk``. The reset synchronizer hangs on the free
tree (``clkbuf_leaf_50_core_clk``). Both action-store registers sit
behind ``u_action_store.u_action_gate.u_icg`` and then a clock gate of
their own, ``clockgate$_694`` for the channel register and
``clockgate$_606`` for the out register. Neither branch is divided, and
no generated clock appears in the constraints or in sign-off's
``effective.sdc``. Arrivals are early and late rise times at ``CLK``,
in ps.

.. list-table::
   :header-rows: 1

   * - View
     - ``stage2_q``
     - ``channel_context_q[3]``
     - ``out_context_q[3]``
   * - Tree stage, slow (``4_clock_tree.rpt``)
     - 397.2 late
     - not reported
     - 375.8 early
   * - Routed netlist, placement estimate, slow
     - 369.9 : 422.8
     - 352.5 : 407.0
     - 426.8 : 494.5
   * - Routed netlist, placement estimate, fast
     - 217.7 : 247.3
     - 209.9 : 240.6
     - 276.8 : 317.7
   * - Final layout, slow
     - 340.6 : 390.3
     - 318.5 : 368.2
     - 347.5 : 403.7
   * - Final layout, fast, one corner and two corners
     - 199.0 : 226.3
     - 188.7 : 216.5
     - 220.5 : 254.1
   * - Sign-off, midway, SS and FF
     - 365.4 and 212.6
     - 343.4 and 202.6
     - 375.6 and 237.3

The out register's clock arrives 65.4 ps after the channel register's at
FF in the final layout, and 107.8 ps after it in the routed-netlist
estimate. The two views differ in parasitics, and between detailed
routing and the final layout ``u_action_gate.u_icg`` and
``clockgate$_606`` moved from RVT to LVT (``6_detail_route.def`` against
``final.def``). With one or with two
corners loaded, OpenSTA gives the same fast-corner arrivals and slacks
for both register pairs, in the final layout and in the estimate. So
the trap in which several loaded corners mix a divided clock's latency
does not show here in the open timer. On the routed netlist, loading
the slow corner as well moved 50 other hold endpoints by about 12 ps,
47 of them the action queue's ``in_*_q`` registers. The constraints cut
hold only from the ``core_rst_n`` port. No multicycle or false path covers the
synchronizer's fanout, and none is needed.

Why the repair went so far
--------------------------

First, the router's timer saw far larger hold misses at the tree stage
than OpenSTA finds on the nearest netlist. Its hold passes started at
-251.9 ps on ``u_action_store.out_word_q[256]``. That register is also a
channel-to-out pair of the action store. OpenSTA gives that pin -26.8 ps
without hold buffers, and sign-off gives it +252.3 ps with them. Suppose
the slow corner's late capture clock is set against the fast corner's
launch and data. Without reconvergence credit, the arithmetic on the
estimate then gives -182.5 ps for the ``out_context_q[3]`` pair and
-219.5 ps for the ``out_word_q[256]`` pair. That is the same order as the
tree stage's starting figure. It is also near the 148.9 ps that the
thirteen buffers add at fast on that estimate, as BUFx2, before the
10 ps margin. This reading fits the figures, but it could not be
proven.

Second, the delay went after the NOR2, on the one wire that carries
both paths. The reset reaches that gate 671 ps after the synchronizer's
output at the slow corner (``4_clock_tree.rpt``). Any delay on that common
wire therefore costs setup at once. One buffer on the channel register's
leg, at ``_074478_/A``, would have left the reset path alone.

Third, the slow corner's setup did not hold the pass back. The setup
repair ended at +0.1 ps, and the hold repair that followed brought the
stage to -249.8 ps. At the slow corner the thirteen buffers add 485.5 ps
(340.4 for the eight BUFx4 and 145.1 for the five BUFx2), so the reset
path would have had about +236 ps without them.

.. list-table:: Setup from ``stage2_q`` to ``out_context_q[3]/D`` (ps)
   :header-rows: 1

   * - Point
     - Slack
   * - Tree stage, end of the setup repair (worst in the design)
     - +0.1
   * - Tree stage, end of the stage
     - -249.8
   * - Global route, start of its setup repair (worst endpoint)
     - -82.8
   * - Routed netlist, placement estimate, slow
     - +55.0
   * - Sign-off, SS and FF
     - +151.6 and +597.6

The hold buffer names fit this account. The lowest names,
``hold11539`` to ``hold11768``, run without a gap and number 230, as
many as the first pass added. The thirteen buffers on this wire lie
above them, in the range of the second pass, ``repair_timing -hold
-hold_margin 10``.

.. list-table:: Hold repair passes (logs of each stage)
   :header-rows: 1

   * - Pass
     - Endpoints
     - Start WNS, TNS (ps)
     - Hold buffers added
   * - Tree stage, inside the setup repair
     - 66
     - -251.9, -29,809.4
     - 230
   * - Tree stage, ``-hold -hold_margin 10``
     - 1,042
     - -251.9, -29,234.7
     - 3,720 (37 resized), ends at +10.0
   * - Global route, inside the setup repair
     - 11
     - -5.8, -23.3
     - 10
   * - Global route, ``-hold -hold_margin 10``
     - 69
     - -5.8, -23.3
     - 1,194 (465 resized), ends at +11.2
   * - ECO, func and shift
     - 0 and 2
     - +3.8, 0 and -24.1, -30.3
     - 120 and 19
   * - OpenSTA on the routed netlist without hold buffers, fast
     - 605 below 0, 963 below 10
     - -59.8, -10,198
     - not a repair

The final layout holds 5,291 hold buffers.

Runs
----

All runs were read-only, at 4 threads, from scratch scripts that are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - Script and inputs
     - Tool
     - Corners
     - Time
   * - ``final_corners.tcl``, ``final.v`` and ``final.spef``
     - sta 3.1.0
     - fast, then slow and fast
     - 4 and 10 min
   * - ``def_corners.tcl``, ``6_detail_route.def``,
       ``estimate_parasitics -placement``
     - openroad
     - slow and fast
     - 7 min
   * - ``strip_hold.tcl``, the same with every ``hold*`` cell taken out
       by ``remove_buffers``
     - openroad
     - slow and fast, then fast
     - 7 and 6 min

Not checked
-----------

The open tools could not open ``4_clock_tree.odb``. It has database
schema 0.139, and ``openroad`` reads 0.129. ``5_global_route.odb`` and
``8_final.odb`` failed the same way, and the tree stage writes no DEF.
No fast-corner figure from the tree stage itself exists, and the
router's own timer could not be examined. The routed netlist stands in
for the tree stage, but it already carries the global-route sizing, and
its clock estimate is 51 ps slower at the capture clock than the tree
stage's report (426.8 against 375.8 ps, slow, early). The corner-mixing
reading, whether the router's hold pass weighs slow-corner setup at all,
and which pass placed each buffer all rest on figures and names, not on
a run of that tool.

What the next base-layer release should change
----------------------------------------------

In ``flow/clock_tree.tcl``, change the hold pass to ``repair_timing
-hold -hold_margin 0 -setup_margin 30``, the setup margin that
``flow/eco.tcl`` already gives its hold pass. Leave the 10 ps margin to
the hold pass in ``flow/global_route.tcl``, which times on global-route
parasitics and started from -5.8 ps in this build.

Record ``sta::worst_slack_cmd max`` before and after the tree stage's
hold pass. Stop the stage with the endpoint's name if setup falls by more
than 20 ps, so that a stage that ends at -249.8 ps no longer passes on
silently.

End the tree stage with ``write_def $layout_dir/4_clock_tree.def``, as
``flow/spares.tcl`` and ``flow/detail_place.tcl`` already do. Add a make
step that times that DEF in ``openroad`` with the fast corner alone, as
sign-off does, and lists the worst hold endpoints beside the repair's own
starting figures. A gap like -251.9 against -26.8 ps is then seen before
buffers go in.

Where a hold-critical register and a long setup path meet at one gate
before a D pin, put the delay on the hold-critical input. For example,
use ``insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net NET -load_pins
_074478_/A -buffer_name NAME -net_name NAME``, not the common D wire.

A new layout with these changes should not bring the thirteen buffers
back. If a release starts from 1.1's database instead, name all thirteen
in ``remove_buffers``, because an empty list strips every buffer. FF
should then keep about 33 ps of hold at that pin, which sign-off must
confirm.
