First layout of the issue engine
================================

The synthesized netlist at ``CONTEXTS`` = 32 (52,198 cells, 13,403 flops, ten
SRAM macros) was taken through the layout flow with ``make layout``, from the
floorplan to the routed and filled database, the GDS and the final DEF. The
flow ran on 8 threads, and two runs from the same inputs gave the same
placed DEF. Timing is at the SS corner (0.63 V, 100 C) with the SDC's 5%
derates, against the 1,111 ps core period, and hold is also checked at FF.
The SRAM views are typical only, so every figure that passes through a macro
is an estimate.

Floorplan
---------

The core was sized from the netlist: 9,087 um2 of cells (every flop counted
at its scan twin's size) and 14,348 um2 of macros at 53% give 44,217 um2, so
a 1.5:1 core is 171.7 um east-west by 257.0 um north-south. The die adds
2.16 um on each side. This outline is now frozen in ``flow/settings.tcl``,
and later netlists are laid out in it. The action store stands flush with
the north edge and 15.03 um from the east edge, with 10.01 um channels
between slices 0 and 1 and between slices 2 and 3. The descriptor copies stand against the west
edge from the south corner.

``make check-floorplan`` passed on the placed design: utilization 54.3% of
cells and macros, every pin on its edge and layer, every macro in its
column, row and orientation, no row inside a macro halo, channel and strip
taps at most 12.9 um apart, seven core chains of 1,899 to 1,900 flops and one
of 109 on ``fabric_clk``. ``make test-check-floorplan`` turned slice 1 of
bank 0, removed its channel's taps and broke chain 3, and the check failed
on nine items. In run C the placed utilization, taps included, rose to 55.2%
after detailed placement, 56.6% after the clock tree and 57.2% after the
repairs on the global routes.

Runs
----

Three runs decided the flow as it stands.

Run A left the bank mux registers and the output registers to the placer and
timed the SDC's merged mode. The placer kept those registers in the main body
of logic south-west of the array, away from their channels, and the
``dp_action_*`` pins followed them to the south end of the array. The merged
mode also timed ``scan_en`` (input delay 555 ps) into every scan enable pin.
Its paths into the ``fabric_clk`` flops fall under the 1,111 ps bound
between the clocks and read -86.6 ps after the tree, and repair spent its
effort there.

Run B fenced the ``channel_word_q`` registers into the channel that their
slices face and the ``out_*_q`` registers into the east strip, timed the
functional mode (which still times the scan inputs of the chains for hold)
and repaired hold to a 10 ps margin. A first pass without that margin left
two chain links in a channel 4.8 ps short of hold at FF at sign-off.
Sign-off's slack then passed, but its electrical check failed: 125 scan
enable pins in the east strip saw up to 430 ps of slew against 320 ps, and 11
ports met logic with no buffer.

Run C put a buffer beside every port that met logic directly (826 of them,
kept through the repairs) and lifted the case analysis on ``scan_en`` while
repair_design ran. The port buffers passed, and 38 scan enable pins in the
strip were still at up to 331 ps. A trial that repaired with 20% of the slew
limit in hand left 46 pins at up to 380 ps and was not kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A setup / hold
     - Run B setup / hold
     - Run C setup / hold
   * - Detailed placement, ideal clocks
     - -50.8 / -3.2 ps
     - -267.1 / -5.8 ps
     - -264.4 / +0.7 ps
   * - Clock tree
     - -25.4 / +1.3 ps
     - -160.6 / +10.0 ps
     - +50.0 / +10.0 ps
   * - Global route
     - not timed in ``func`` / +5.6 ps
     - -10.7 / +10.1 ps
     - +19.2 / +10.3 ps
   * - Final, the flow's extraction
     - +144.6 / -48.4 ps
     - +142.5 / -48.7 ps
     - +168.0 / -40.7 ps
   * - Sign-off slack, every mode and corner
     - not run
     - +47.0 / +0.5 ps
     - +65.2 / +5.0 ps
   * - Sign-off electrical
     - not run
     - fail (scan_en slew, 11 ports)
     - fail (38 scan_en pins at 331 ps)
   * - Router violations
     - 0
     - 0
     - 0

Run A's worst paths at placement were:

::

   -50.8  u_action_store.read_bank_q -> u_prog_loader.rsp_rdata_q[16]
   -30.2  u_desc_store.desc_key_mask[394] -> u_scoreboard.g_ctx[21].issued_q[42]
   -26.1  u_ctx_manager.ctx_valid[0] -> clockgate$_434 (enable of a fine clock gate)

Run B's were:

::

   -267.1  u_action_store.out_word_q[218] -> dp_action_word[218]
    -58.3  u_action_store.read_bank_q -> u_prog_loader.rsp_rdata_q[15]
    -39.8  u_action_queue.in_table_onehot_q[1][10] -> u_action_queue.storage_q[31][14]

The first path of runs B and C is a single output. Its flop drives 21.8 fF
with an SDFHx1 (348 ps slew), because the scan input of the next flop in its
chain lies far away, and after the tree its clock arrives 200 ps after the
mean, because the output registers sit behind the action gate and a fine
gate. Repair after the tree closes it. The read-back path of the program
loader and the pick path into the scoreboard are the logic paths that stay
nearest the period in every run. At sign-off the worst core path of run B was
``mx_result1_table[3]`` into ``u_action_queue.in_table_onehot_q[1][10]``
(+47.0 ps).

Clock tree
----------

The tree builder balanced ``core_clk`` through the gates, with 332.4 to
467.8 ps of latency before repair in run C (318.1 to 351.3 ps in run A, where
the output registers were not spread along the strip). The 35 coarse gates
stand 2 to 6 cells below the port (23 at 6, 10 at 5, one each at 3 and 2),
not within the two or three cells of the plan. A trial that drove the coarse
gates from a trunk buffer of their own put them one cell below the port, but
the trees behind them were then built apart and unbalanced, with up to
236 ps between registers, and the stage ended at -197 ps setup and -154 ps
hold. That trial was not kept. The SRAM clock pins were taken off the tree
and hung on buffers beside them, each fed from the parent net of the nearest
leaf of the register tree (13 to 96 um away). Hold repair added 5,303
buffers over the tree and global route stages.

Routing and congestion
----------------------

In run C global routing used 34.3% of the M2 to M7 resources, with 4.2% of
the die above 100% in its estimate. The tightest area was at (156.2, 92.3)
um, the south end of the east strip, where the output registers meet the
completion and match pins. Detailed routing ended with no violations, and
sign-off's routing check (opens, shorts, markers) passed on runs B and C. The
estimated congestion (RUDY) of the placed design is drawn by
``PICTURE_CONGESTION=1`` with the layout picture.

Bump feed points for the grid are written to ``power_sources.toml`` in the
layout folder, and a copy is committed as ``signoff/power_sources.toml``
(105 on VDD, 90 on VSS, three points on each M9 strap under a 16 um pad,
each rail's bumps 50 um apart, the rails offset by 25 um).

What failed or was not checked
------------------------------

- The flow's own extraction reads more setup slack than sign-off and misses
  hold at the input ports that sign-off does not find. Sign-off's figures
  are the ones to trust.
- ``signoff run --early`` on the placed DEF passed the tap rule, the
  exceptions and the constrained endpoints, and failed ``sdc`` because the
  limits give no budget for ``scan_in`` and ``scan_out`` in ``func``.
- Sign-off's placement, grid, macro and routing checks passed on run B, and
  routing passed again on run C. Placement, grid and macros were not
  repeated on run C.
- The scan enable slew in the east strip still fails sign-off's electrical
  check by 11 ps.
- The coarse gates miss the depth of the plan, as described above.
- The IR drop was not analyzed, and the GDS was not run through DRC or LVS.

The second layout (``runs/layout2.rst``) takes up the scan enable slew, the
depth of the coarse gates, the IR drop and the decks on the netlist of the
idle-power RTL.
