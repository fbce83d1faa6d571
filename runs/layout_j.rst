Layout J: the deeper result queue, leaf-ordered scan chains and port hold
=========================================================================

Layout J lays out the RTL of commit ``6e15fed``, which raises the match
credits from 32 to 131 and the result queue from 32 to 128 entries (DR-13),
inside the outline frozen at layout H7. Four trial layouts led to it. J1
ran the flow of layout H7 unchanged, J2 stitched the scan chains again along
the clock tree's leaves and added a port hold margin to the ECO, and J3
confined that margin so that it costs no setup. J3's flow, built from a
clean checkout of commit ``7c31746``, failed sign-off's equivalence check on
one register, and J4 mends the restitch that caused it. The release build
(layout J, ``runs/release.rst``) is J4's flow from a clean checkout of
commit ``3909c37``, and its database is the same as J4's, byte for byte.

The netlist
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout H7
     - Layout J
   * - Standard cells after synthesis
     - 53,925
     - 57,756
   * - Flops
     - 13,372
     - 14,820
   * - Cell and macro area after synthesis
     - 22,238 um2
     - 23,026 um2
   * - Cells and macros in the frozen core at the floorplan
     - 53.3%
     - 55.3%
   * - Worst slack after synthesis, ideal clocks, unbuffered
     - -40.3 ps
     - -81.2 ps

The queue's 1,920 storage flops and their write and read muxes account for
the growth. The ideal-clock figure is worse because the queue's read mux is
128 to 1 and its write data fans out to 128 entries, and layout buffers
both.

Where the queue went
--------------------

The queue sits on the way from the result pins on the north edge to the
action array's west edge, where the placer puts it without a fence. After
global placement, which is the same in every J layout, its 1,920 storage
flops are centred at (39.2, 221.4) um, between the west
end of the result pins (38.8 um) and the array's west edge (69.7 um), and
north of the array's south edge (86.6 um). The floorplan check
(``make check-floorplan``) now fails if they leave that region. The slot
table moved south to make room, as ``doc/layout.png`` shows.

Stages
------

The flow's own worst slacks at SS and FF, setup / hold in ps, at 8 threads.
The ECO's shift figures of J1, like layout H7's, include a false setup miss
of about 3.6 ns that is explained below.

.. list-table::
   :header-rows: 1

   * - Stage
     - J1
     - J2
     - J3
     - J4
   * - Global placement
     - -200.5 / -5.9
     - -200.5 / -5.9
     - -200.5 / -5.9
     - -200.5 / -5.9
   * - Detailed placement
     - -139.5 / +0.3
     - -139.5 / +0.3
     - -139.5 / +0.3
     - -139.5 / +0.3
   * - Clock tree
     - +29.0 / -28.6
     - +4.5 / -27.7
     - +4.5 / -27.7
     - +5.7 / -28.6
   * - Global route
     - +36.2 / +10.0
     - +35.6 / +10.5
     - +35.6 / +10.5
     - +21.7 / +10.7
   * - ECO, func
     - +54.5 / +10.2
     - +60.8 / +10.6
     - +60.8 / +9.6
     - +51.1 / +11.0
   * - ECO, shift
     - -3,580.7 / +4.3
     - +108.6 / +10.6
     - +108.6 / +10.6
     - +119.5 / +11.0
   * - Final, extracted
     - not run
     - +12.9 / +10.7
     - +42.8 / +10.7
     - +43.4 / +11.0
   * - Standard cells in the final netlist
     - 76,892
     - 72,388
     - 72,324
     - 72,459

Global routing of J4 ended with 101 tracks of overflow on 94 gcell edges,
and its congestion report after the repair of the last stage lists 73
gcells above capacity, 0.05% of the die. Layout H7, rebuilt, lists 590
(0.42%) by the same count. Detailed routing and the ECO ended with no
violations in every J layout. A partial sign-off run of J1 passed placement, grid, macros,
electrical, parasitics, slack, corners and routing. Its clocks check was
stopped unfinished once J2 had replaced it.

Cell growth
-----------

``scripts/cell_growth.py`` sorts every cell that layout adds by the stage
and the repair that made it, from the instance names that each stage gives
and the pins that each buffer reaches. Taps, fill and decap cells are in
neither count. For layout H7 it gives 53,925 synthesized and 72,265 final
standard cells, as reported before.

.. list-table::
   :header-rows: 1

   * - Cause
     - Layout H7
     - J1
     - J3
     - J4
   * - Hold buffers on scan links
     - 6,018
     - 6,002
     - 1,733
     - 1,649
   * - Hold buffers on core paths
     - 3,145
     - 3,118
     - 3,255
     - 3,467
   * - Hold buffers on port paths
     - 16
     - 25
     - 64
     - 113
   * - Clock tree buffers
     - 2,149
     - 2,522
     - 2,522
     - 2,522
   * - Setup repair
     - 645
     - 770
     - 462
     - 1,309
   * - Electrical repair
     - 5,042
     - 5,334
     - 5,168
     - 4,287
   * - Scan-enable tree
     - 504
     - 550
     - 549
     - 541
   * - Port buffers
     - 822
     - 816
     - 816
     - 816
   * - Tie cells
     - -1
     - -1
     - -1
     - -1
   * - Growth
     - 18,340
     - 19,136
     - 14,568
     - 14,703

In layout H7 and J1 the largest share was hold buffers on scan links, a
third of the growth. The chains were stitched by location after global
placement, before the tree existed, in a serpentine over 10 um bands. The
tree then grouped the flops into leaves of up to 20 um across, and three
links in four crossed between two leaves. Every buffered link crossed
leaves, and no link inside one leaf was buffered: in H7, buffered links had
a median skew at FF of 2.8 ps against 0.0 ps for the rest, while their
lengths differed little (median 3.3 against 2.4 um). The cause was the
chain order, not the distance.

``flow/scan_restitch.tcl`` now stitches each chain again right after the
tree is built, leaf by leaf in a serpentine over the leaves' centres, and
each leaf's flops along the way from the leaf before to the leaf after. It
keeps each chain's flops, its ports and the rule that no chain ends on a
synchronizer's first stage. The crossings fell from 11,329 to 2,433, the
hold buffers on scan links from 6,002 to 1,733 in J3 and 1,649 in J4, and
the final netlist from 76,892 to 72,324 and 72,459 cells. Of the 2,506
links of J4 that cross leaves, 1,018 took a buffer, and none of the 12,306
inside one leaf did.

The largest share is now electrical repair: the buffers that the
timing-driven global placement inserts on long and heavily loaded nets and
keeps, and the slew buffers of the later stages. Next come the hold buffers
on core paths. In J3, 1,121 of them protected the descriptor macros' input
pins, whose hold requirement the macro views set, and 1,478 the action
store's registers.

The first release build
-----------------------

``make signoff`` in a clean checkout of commit ``7c31746`` rebuilt J3 byte
for byte, and its sign-off run failed two checks::

   FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 14820 registers' next states differ from the synthesised netlist: u_scoreboard.g_ctx[4].pending_q[39]
   FAIL  rtl          5 of 6 items passed

The restitch had moved the scan output of chain 1 to the chain's new tail
by moving the first buffer between the old tail and ``scan_out[1]``. That
buffer, ``load_slew8538``, was a repair buffer that also drove two
functional loads of the old tail, so those loads took the new tail's value.
The restitch now walks back from the port only through buffers whose
output feeds nothing else, moves the input of the last of them, and checks
that the path leads back to the old tail (commit ``3909c37``). J4 is that
flow. Sign-off's ``equiv`` passed on J4 (6 of 6 items) before the release
build started. The same run of J3 passed every other check that it
finished, with +70.3 ps of setup and +10.7 ps of hold. Its four timing
audits were stopped unfinished when J4's release build replaced it, and
count as failed.

Clock skew
----------

``scripts/clock_report.py`` gave 310.9 ps of setup skew on ``core_clk`` at
SS for layout H7, with insertion up to 454.9 ps. ``scripts/clock_sinks.py``
shows where they lie, and gives 344.3 ps and 457.6 ps for J4. The insertion
maximum is an SRAM clock pin, since the macros hang on the register tree's
leaf level and their own buffers sit up to 89 um from the leaf they copy.
The skew figure is one pair: the register that drives the action path's
coarse clock gate enable, at the register level, against the gate's own
clock pin two cells below the port. That is intended, since the coarse
gates sit near the root, and the pair's only path is the gate's enable,
with 549.8 ps of setup slack in J4. The figure also includes the 33 ps of
uncertainty. It says nothing about register hold.

Insertion delay of J4 at SS (late, ps):

.. list-table::
   :header-rows: 1

   * - Sinks of ``core_clk``
     - Count
     - Min
     - Median
     - Max
   * - Coarse clock gates
     - 35
     - 99.9
     - 256.4
     - 265.8
   * - Fine clock gates
     - 1,290
     - 259.9
     - 331
     - 381.3
   * - Registers
     - 14,711
     - 359.4
     - 391
     - 454.3
   * - SRAM macros
     - 10
     - 338.9
     - 439.0
     - 457.6

Register-to-register skew, on the worst hold path of each endpoint at SS
(capture minus launch), has a median of 0.0 ps and a 95th percentile of
3.2 ps on scan links, and a median of -5.2 ps and a 95th percentile of
44.7 ps on D pins. The largest, 91.7 ps, is from an action macro to a
channel register, with 223.8 ps of hold slack. On the worst setup path of
each D pin, launch minus capture, the median is 9.6 ps and the 95th
percentile 48.0 ps.

Worst hold
----------

Layout H7's worst hold, +1.9 ps from ``scan_in[0]`` to
``u_reset_sync.stage1_q`` in shift at FF, was left by the ECO. Its shift
repair found that endpoint at -14.0 ps and stopped at +2.8 ps with "unable
to repair all hold checks within margin". The functional constraints bound
``scan_in`` by one core period, and the ECO kept that bound when it read the
shift constraints on top, so against the 4 ns shift budget the same path
read 3.2 ns of setup miss, and the repair would not add a buffer against it.

The ECO now takes the functional bounds on the scan ports back before the
shift repair, and it adds margin at the ports, because the block is placed
48 times and a chip's flat timing can read port hold a few ps worse than
the block alone. For its own session it sets ``port_hold_margin``, which
the constraints subtract from the ports' minimum delays: 6 ps on the
functional ports in func and on the scan ports in shift, on top of the
3 ps margin everywhere. J2 applied 10 ps to every port in both sessions.
The shift repair, which cannot see functional setup, then put three hold
buffers on ``mx_result0_table[4]`` and the final stage read 12.9 ps of
setup there. J3 keeps the margin as above and holds 30 ps of setup through
the functional hold repair, and reads +42.8 ps.

Not checked
-----------

The partial sign-off of J1 did not finish its clocks check, and J2 had no
sign-off run. J3's only sign-off run is the failed first release build,
whose timing audits were stopped. J4 had sign-off's ``equiv`` and ``rtl``
alone, and the release build, the same database, had the whole run
(``release.rst``). The saving from the leaf order rests on the flow's own
hold repair. The skew and growth figures come from the project's scripts,
not from sign-off.
