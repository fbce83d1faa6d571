Release 1.0
===========

Release 1.1 followed, with spare cells and the same pins
(``release_1_1.rst``); the figures below stay those of release 1.0, whose
sign-off record is kept as ``release_1.0_signoff.csv``. ``make
release-1.0`` lays release 1.0 out again from its commit.

Release 1.0 is the issue engine at 32 contexts with 131 match credits and a
128-entry result queue, laid out in the outline frozen at RTL freeze (die
175.986 x 261.360 um). Its build is layout J. Every figure below comes from
that one build, in a clean checkout of commit ``3909c37`` with an empty
build folder (``build`` linked to a new folder), at 8 threads.

Commands and times
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Command
     - Time
     - Verdict
   * - ``make signoff SIGNOFF_FLAGS=--record``: synthesis, layout to GDS,
       the whole sign-off run, the project's scripts
     - 94 min
     - SIGNOFF PASS, 29 passed; 8 scripts passed
   * - ``make handoff`` and ``make test-check-handoff`` on the same build,
       with make's ``-o`` on the layout's outputs (see below)
     - 2 min and 2 min
     - every view check passed; each of the ten spoiled copies failed its
       check with its own message
   * - ``signoff run signoff/issue_engine.toml --release --out build/signoff/release``
       on the same build, with the recorded ``runs/signoff.csv`` committed
     - 74 min
     - SIGNOFF PASS, 30 passed (the 29 of the first run and ``record``,
       30 of 30 figures within 2%); not applicable: frozen, antenna,
       levels, faults

The release run's ``record`` check compared its figures with
``runs/signoff.csv`` as the first run wrote it, and all 30 lay within 2%.
The release run gave the same setup (+65.4 ps), hold (+11.0 ps), port skew
(42.3 ps), IR drop (1.77%) and power (58.8 mW) as the first. The layout of this build is
the same, byte for byte, as that of the trial layout J4 (``layout_j.rst``).

Sign-off
--------

The whole run of ``make signoff`` ended ``SIGNOFF PASS issue_engine: 29
passed; not applicable: frozen, antenna, levels, faults, record`` after
4,533 s, most of it in the four timing audits. Its main figures, which
``runs/signoff.csv`` now records:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release build
   * - Setup, worst, func at SS
     - +65.4 ps, ``mx_result1_table[1]`` to ``u_action_queue.in_table_onehot_q[1][28]``
   * - Setup, shift at SS
     - +119.7 ps
   * - Hold, worst, both modes at FF
     - +11.0 ps, a scan link in ``u_ctx_manager`` (``id_q[134]`` to ``id_q[200]``)
   * - Hold at SS and TT
     - +36.8 ps and +23.4 ps
   * - Output hold at FF
     - +51.3 ps, ``ahb_hrdata[30]``
   * - Port-register skew, ``core_clk``
     - 42.3 ps at SS, 40.5 ps at TT, 41.2 ps at FF (limit 55.6 ps)
   * - Clock slew at TT
     - 32.3 ps (limit 60 ps)
   * - Timed and excepted endpoints
     - 66,726 and 8,088, under 12 exceptions
   * - Cells, synthesized and placed
     - 57,756 and 72,459, with 10 macros
   * - Cell area, utilization
     - 11,599 um2 of cells, 59.3% of the core with the macros
   * - Signal wire
     - 886,273 um, 925,145 vias, 0 router violations
   * - Power at SS, test=workload
     - 58.8 mW
   * - Static IR drop
     - 1.77% on VSS (11.1 mV), 0.70% on VDD (4.4 mV)
   * - DRC, LVS
     - pass (87,888 markers in rules that stock blocks break too), pass
   * - Bench, gate-level runs
     - 16 of 16, 24 of 24
   * - Coverage
     - 100% of lines and branches
   * - Mutants
     - 29 of 30 and 19 of 20
   * - Goals
     - packet interval 9.7 (at most 12), action latency 4 (at most 5), die
       45,996 um2 (at most 46,000)

The bench's figures: one packet every 12.000 cycles at the fixed crossbar
latency of 100 cycles (``bench_full_rate_interval``), 11.94 with
latencies drawn from 1 to 100 and returned out of order, all 131 credits
out at once, and a queue peak of 126 entries from the engine's own results
(127 with one duplicate).

Mutants
-------

The mutation run left two of its 50 mutants alive, which the bars allow
(26 of 30 and 14 of 20 must be caught):

* Survivor 21, ``!accept0`` stuck at 0 in ``context_ok[0] & !accept0``
  (``rtl/action_queue.sv``), the port-0 term of ``err_result_overflow``.
  The term can never be 1. The queue takes port 0's result while fewer
  than 128 entries are held, and it reads one entry in every cycle in which
  it holds any, so it never ends a cycle with more than 127. ``make
  formal`` proves this by induction on the RTL (count at most 127, and the
  port-0 term false), and a copy of the proof with the count bounded at 1
  fails with a counterexample. The mutant therefore changes no output. The
  design was not changed.
* Survivor 98, ``store_first`` stuck at 1 in ``store_first && (write_ptr_q
  == i)`` (``rtl/action_queue.sv``), the write enable of storage entry
  ``i``. The forced enable writes the entry at ``write_ptr_q`` in cycles
  that store nothing. By the invariants that ``make formal`` proves, that
  entry lies outside the entries held (``write_ptr_q - read_ptr_q`` equals
  the count, which is at most 127), the queue reads only held entries, and
  a store in a later cycle writes the entry again before it is held. So the
  mutant changes no output either. This rests on reasoning over the proved
  invariants: a direct proof that the mutant equals the RTL, by induction
  over both copies, was tried at 128 and at 16 entries and had not finished
  after 25 minutes, so it gave no verdict and is not counted.

Survivor 29 of the run before (a stuck pending-write bit of context 28) is
killed by the check in ``test=latency`` that an action which writes no
container holds no key field, in every context and container. Survivor 108
of layout H7 is killed by the core reset sweep across a slot write in
``test=core_reset``.

The project's scripts
---------------------

``make signoff`` then ran the project's eight scripts on the final
netlist, and all passed (``8 passed, 0 failed``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Script
     - Result
   * - ``gated_flops``
     - 99.0% of 14,820 flops behind a clock gate (core 99.0%, fabric 92.7%)
   * - ``power_idle``
     - idle standard-cell power 1.093 mW, 4.19% of 26.08 mW at full load
   * - ``scan_shift``
     - every chain shifts: 2,101 or 2,102 flops in chains 0 to 6, 109 in
       chain 7, no gate off ``scan_en``
   * - ``clock_report``
     - ``core_clk`` insertion 297.7 to 457.6 ps at SS, 179.7 to 278.7 ps
       at FF
   * - ``check_size``
     - 72,459 cells and 10 macros, no withdrawn macro
   * - ``check_vt``
     - 0% SLVT
   * - ``xcheck_rtl``, ``xcheck_netlist``
     - no control output unknown after reset, on the RTL and the final
       netlist

Hand-off views
--------------

``make handoff`` built the views from this build's final database and
sign-off's parasitics of each corner, one session a corner, and
``make check-handoff`` passed on them. ``make test-check-handoff`` spoiled
a copy of the views in ten ways and each check failed with its own message.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Release views
   * - Netlist
     - 870 ports, 8 ``fakeram_256x128`` and 2 ``fakeram7_64x256``, no
       ``fakeram7_256x256``
   * - Abstract
     - SIZE 175.986 BY 261.36, equal to the die; 870 signal pins, east 710,
       north 31, west 110, south 19, each on its edge and its edge's layers;
       ``VDD`` and ``VSS`` 17 shapes each on M9 alone; M1 to M9 blocked over
       the block, no pin shape under an obstruction
   * - GDS against the abstract
     - one top cell ``issue_engine`` of the abstract's size, 872 pin labels
       for the 872 pins, the same ten SRAMs, no withdrawn shape
   * - Timing models, SS, TT, FF
     - every port with its direction, every data port timed against its
       own clock; ``core_clk`` tree 301.1 to 421.8 ps at SS, 226.3 to
       316.5 ps at TT, 183.7 to 259.4 ps at FF
   * - Port budgets at SS, counted from the middle of the tree
     - worst margins: ``mx_*`` inputs 92.6 ps, ``pd_*`` outputs 129.5 ps,
       ``pd_*`` inputs 135.5 ps, ``dp_*`` outputs 338.0 ps, ``dp_*``
       inputs 344.9 ps, ``ahb_*`` over 1.4 ns
   * - Sessions of the views, setup / hold against their constraints
     - 53.5 / 27.2 ps at SS, 189.0 / 21.3 ps at TT, 263.0 / 11.0 ps at FF

The first call of ``make handoff`` in the release checkout was given 4
threads. The stages' stamps include the thread count, so make began to lay
the block out again: it rewrote ``1_floorplan.odb`` and
``power_sources.toml`` and was stopped within the global placement stage,
before any file that sign-off or the views read. The views were then built
at 8 threads with ``make -o`` on the final DEF, GDS, netlist, database and
parasitics, from the release build's own database and sign-off's SPEF of
each corner. The release run was already under way and read none of the
rewritten files.

Not run
-------

* No chip-level check of the views: the abstract and the timing models
  were read back by the project's checks only, not placed, routed or timed
  in a chip.
* Hold at the ports in the timing models is not checked against a chip's
  budget, since the chip's minimum delays are not stated.
* The SRAM views are typical only, so every timing, power and IR figure that
  passes through a macro is an estimate.
* The protocol models (``make model``) ran on the RTL of this release but
  are not part of the build.
