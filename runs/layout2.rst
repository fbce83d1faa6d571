Second layout of the issue engine
=================================

The netlist of the idle-power RTL (53,935 cells, 13,372 flops, ten SRAM
macros at ``CONTEXTS`` = 32) was taken through ``make layout`` in the
frozen outline of 171.666 x 257.040 um, where cells and macros fill 53.3% of
the core at the floorplan. The flow ran on 8 threads. The global route stage
gave the same slack and overflow on 4 threads from the same clock tree
database, and ``make check-floorplan`` passed on the placed design, with
seven core chains of 1,894 to 1,895 flops and one of 109. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, against the 1,111 ps core
period.

Three runs are compared:

- Run D is the new netlist through the flow of the first layout
  (``runs/place.rst``).
- Run E adds the scan enable tree and the lift of the coarse gates
  described below.
- Run F keeps the scan enable tree and leaves the coarse gates where the
  tree builder puts them. This is the flow as it stands, and its layout is
  the one in the layout folder.

Scan enable tree
----------------

Global placement buffers ``scan_en`` for timing, and the repair after
detailed placement works on that buffering with the case analysis lifted.
In the first layout, sign-off then read up to 331 ps at 38 scan enable pins
in the east strip, against the 320 ps of the library at SS.

The detailed placement stage now takes the placement buffers off
``scan_en`` (604 of them), and builds a tree by location below the port
buffer. Every 8.64 um tile of scan enable pins gets a BUFx4 at the centre
of its pins (315 leaves), and every 43.2 um tile of leaves gets a BUFx8 (26
branches). Repair then buffers the wire from the port buffer to the
branches, with the slew limit tightened to 250 ps for that repair alone.
The tree buffers are kept through the later repairs. The same tightening at
the global route stage added 2,648 buffers, doubled the overflow and slowed
detailed routing, so it is used at detailed placement only.

This did not clear the scan enable pins. In run E sign-off read 131 of them
over the limit at SS, at up to 397 ps, 94 on ``out_word_q`` in the east
strip and 35 on ``channel_word_q`` in the channels. In run F it read 68, at
up to 416 ps, all in the strip. The leaves of those tiles could
not stay at the centre of their pins, because the fenced registers fill the
channels and the strip, and legalization moved them out. The leaf of one
channel tile, for instance, stands at x = 67.0 um, 25 um west of its
registers. The fences need room for their leaves, or the leaves need to
join the fence groups, before this closes.

Coarse clock gates
------------------

The tree builder balances through the clock gates by putting buffers above
the shallow branches, so the 32 context gates and the loader gate, whose
trees are small, end five or six cells below the port. Run D had 16 gates
at 5, 17 at 6, and one each at 2 and 3.

Run E moved every coarse gate more than three cells deep to the second
level after the tree was built. The root buffer drove one BUFx12 for each
86 um tile of gates, placed at the centre of its gates (four drivers), and
the 15 buffers left driving nothing above the gates were removed. The delay
that a gate lost was put back below it as a chain of BUFx4 cells beside the
gate, so its registers kept their arrival and the chain was gated with
them. The chain length was set from the mean arrival at each gate's
registers at SS, and 109 chain buffers ended within -6.1 to +10.3 ps of the
arrival before the move. All 35 coarse gates then stood two cells below the
port, and the clock tree stage kept its slack (+10.8 ps setup and +10.0 ps
hold, against +11.4 and +9.4 ps in run D).

The chains were matched at SS only, and their delay does not follow the
wires they replace at FF. Hold repair added 8,057 buffers at the clock tree
stage, against 3,583 in run D and 4,332 in run F, and the final setup slack
fell from +105.8 ps in run F to -34.4 ps. The lift is therefore off in the
flow (``lift_coarse_gates`` in ``flow/clock_tree.tcl``), and run F has 15
gates at 5, 17 at 6, one at 4 and two at 2. Matching the chains at both
corners, for instance by mixing buffer sizes, would be the next attempt.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
     - Run F
   * - Detailed placement, setup / hold, TNS
     - -238.1 / +1.1 ps, -983.5 ps
     - -241.8 / +1.1 ps, -2,178.9 ps
     - as run E
   * - Clock tree, setup / hold, TNS
     - +11.4 / +9.4 ps, 0
     - +10.8 / +10.0 ps, 0
     - +1.8 / +10.0 ps, 0
   * - Tree latency and skew as built
     - 340.5 to 480.3 ps, 139.8 ps
     - 325.9 to 440.7 ps, 114.8 ps
     - 325.9 to 440.7 ps, 114.8 ps
   * - Coarse gates, cells below the port
     - 2 to 6 (17 at 6)
     - 2 (all 35)
     - 2 to 6 (17 at 6)
   * - Hold buffers, clock tree and global route
     - 3,583 and 941
     - 8,057 and 3,696
     - 4,332 and 2,825
   * - Global route, setup / hold, TNS
     - -151.5 / -29.7 ps, -4,360.6 ps
     - -160.3 / -20.3 ps, -11,209.4 ps
     - -142.8 / -41.3 ps, -3,820.1 ps
   * - Global route overflow after repair
     - 4,234 tracks, 9.3% of the die above 100%
     - 5,780 tracks, 9.7%
     - 5,876 tracks, 10.2%
   * - Final, the flow's extraction, setup / hold, TNS
     - +120.1 / -29.5 ps, 0
     - -34.4 / -48.6 ps, -88.3 ps
     - +105.8 / -27.0 ps, 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Cell area, utilization
     - 25,265 um2, 57%
     - 25,911 um2, 59%
     - 25,470 um2, 58%

Sign-off
--------

Each group ran with its own output folder, on a copy of the sign-off
configuration that points at this layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Run E
     - Run F
   * - ``slack``
     - fail: setup -108.3 ps at SS (103 endpoints), hold -12.7 ps at FF
       (8), shift hold -35.6 ps from ``scan_in[0]``
     - fail: setup -28.1 ps at SS (2 endpoints), outputs -20.5 ps (4),
       hold -21.9 ps at FF (6), shift hold -3.2 ps from ``scan_in[0]``
   * - ``electrical``
     - fail: 217 pins over the slew limit at SS, 131 of them scan enable
     - fail: 162 pins over the slew limit at SS, 68 of them scan enable;
       every switching port has its buffer
   * - ``clocks``
     - not finished
     - not finished
   * - ``placement``, ``macros``, ``grid``, ``routing``
     - pass
     - not run
   * - ``ir``, ``power``
     - pass: 1.76% (11.1 mV) of drop, 58.3 mW, of which 55.6 mW in the
       SRAMs
     - not run
   * - ``antenna``
     - not applicable, the kit has no antenna rules
     - not run
   * - ``drc``, ``lvs``
     - not run
     - pass, on 98 of the die's 486 windows

The worst lines of run F's reports:

::

   fail setup/func/SS: -0.028123 ns, u_ctx_manager.ctx_valid[19]$_SDFF_PP0_/QN to clockgate$_530/ENA
   fail output_setup/func/SS: -0.020469 ns, u_action_store.out_word_q[128]$_DFFE_PP_/QN to dp_action_word[128]
   fail hold/func/FF: -0.021933 ns, u_action_store.out_word_q[247]$_DFFE_PP_/QN to u_action_store.out_word_q[156]$_DFFE_PP_/SI
   fail slew/func/SS: 162 pins over; worst wire18746/A 0.497 ns (at most 0.32)

In run F the slew misses are 68 scan enable pins, 44 driver outputs (41 of
them port buffers), 33 data inputs and a few others, nearly all in the east
strip, where the output registers, their
port buffers and the repair buffers between them share a full fence. The
hold misses are chain links between output registers in the strip.

What failed or was not checked
------------------------------

- Run F fails sign-off's ``slack`` and ``electrical``. Both come down to
  the crowding of the east strip, which the changes of this round made
  worse: repair buffers (1,029 at detailed placement against 344 in run D,
  with the tightened slew limit) and tree leaves are legalized away from
  their loads. The next step is more room in the strip fence, or its
  leaves and port buffers in the fence group.
- The IR drop, power, placement, grid, macro and routing checks ran on run
  E, whose grid, macros and placement up to detailed placement are those of
  run F. They were not repeated on run F.
- The ``clocks`` check had not finished after 40 minutes on run E and was
  stopped; on run F it was still running when this record was written.
- The deck ran on a sample of the die's windows, and the SRAMs are black
  boxes with no layout. 96,916 markers of rules that stock blocks also break
  were not judged.
- The coarse gates miss the depth of the plan in run F, for the reason
  given above.
- The flow's own extraction is no guide to sign-off here: run E read -34.4
  ps at the final stage and -108.3 ps at sign-off, run F +105.8 and -28.1
  ps.

Later finding
-------------

The fence was not full. The placer keeps every cell outside a fence's
group out of the fence, so the buffers, inverters and muxes of the fenced
registers were pushed round the action array. ``layout_h.rst`` gives the
figures and the fix.
