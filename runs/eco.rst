ECO on the routed issue engine
==============================

The routed layout of run F (``runs/layout2.rst``) failed sign-off on a few
timing paths and on slew alone. The ECO stage (``flow/eco.tcl``) now runs on
the routed database between detailed routing and fill, so that ``make
layout`` goes 6_detail_route, 6_eco, 7_fill, GDS and 8_final. It reads
sign-off's own SPEF per corner when you give the folder as
``ECO_SPEF_DIR`` (``SS.spef`` and ``FF.spef``), and the flow's extraction
otherwise. The stage ran on 8 threads in 2 minutes 12 seconds.

Failures of run F
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run F
   * - Setup, func at SS
     - -28.1 ps, 2 endpoints (``clockgate$_530/ENA``)
   * - Output setup, func at SS
     - -20.5 ps, 4 endpoints (``dp_action_word``)
   * - Hold, func at FF
     - -21.9 ps, 6 endpoints (chain links in the east strip)
   * - Hold, shift at SS
     - -3.2 ps, 1 endpoint (``scan_in[0]`` to its chain head)
   * - Slew at SS
     - 162 pins over 320 ps, worst 497 ps

The output paths start at ``u_action_store.out_word_q``, whose SDFHx1
drives 26.5 fF (316 ps of slew) to a wire buffer, and end at port buffers
(BUFx2) that drive 39 fF at 320 to 358 ps. The chain links miss hold because
the capture flop's clock arrives 74 ps late behind a BUFx12 that drives a
long leaf wire (221 ps of slew at ``CLK``). The functional constraints cut
hold from ``scan_in``, so the flow never repaired the shift path.

Stage steps
-----------

The stage opens ``6_detail_route.odb`` and takes these steps:

1. The parasitics are read and the flow's timing is reported
   (``6_eco_before.rpt``).
2. The port buffers and the scan enable tree, kept under dont_touch by
   the earlier stages, are freed (1,145 cells), because most slew misses
   are on their nets.
3. ``repair_design`` runs with 10% of the slew and load limits in hand and
   the case analysis on ``scan_en`` lifted.
4. ``repair_timing -setup`` and ``-hold`` run with 5 ps margins.
5. The hold cuts on ``scan_in`` and ``scan_out`` are taken back and
   ``constraints/shift.sdc`` is read on top, and hold is repaired again.
6. Every unchanged cell is locked for ``detailed_placement``, then placed
   again. The wires of every net whose pins changed or moved are removed,
   and the incremental global route and ``detailed_route`` wire them anew.

Note that the shift report of the stage shows -3,644.8 ps of setup. It
comes from the functional ``set_max_delay`` on the scan ports, which stays
under the shift input delay of 4 ns, and it is not a real path.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells resized
     - Buffers added
   * - Slew repair
     - 329
     - 194
   * - Setup repair
     - 167
     - 141
   * - Hold repair, func
     - 311
     - 1,925
   * - Hold repair, shift
     - 71
     - 370

The router left no violations after 6,780 touched nets, 1,957 of them with
wires removed. The flow's timing went from -65.4 / -22.0 ps (setup / hold)
before the edits to +5.5 / +5.1 ps after them.

Results
-------

The layout was built in a copy of the layout folder with run F's SPEF and
checked with ``signoff run --only slack,electrical`` and ``--only
routing,placement``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run F
     - After the ECO
   * - Setup, func at SS
     - -28.1 ps
     - pass
   * - Output setup, func at SS
     - -20.5 ps, 4 endpoints
     - -29.9 ps, 5 endpoints
   * - Hold, func at FF
     - -21.9 ps, 6 endpoints
     - -12.3 ps, 2 endpoints
   * - Hold, func at TT
     - -9.8 ps, 4 endpoints
     - pass
   * - Hold, shift at SS
     - -3.2 ps
     - pass
   * - Slew at SS, pins over 320 ps
     - 162, worst 497 ps
     - 211, worst 587 ps
   * - Placement and routing checks
     - not in run F's timing reports
     - pass

::

   fail slew/func/SS: 211 pins over; worst u_action_store.out_word_q[191]$_DFFE_PP_/D 0.5867 ns (at most 0.32)
   fail output_setup/func/SS: -0.029944 ns (at least 0), u_action_store.out_word_q[25]$_DFFE_PP_/QN to dp_action_word[25]; 5 of 747 endpoints miss
   fail hold/func/FF: -0.012322 ns (at least 0), u_action_store.out_word_q[148]$_DFFE_PP_/QN to u_action_store.out_word_q[85]$_DFFE_PP_/SI; 2 of 29068 endpoints miss
   PASS  routing      6 of 6 items passed, 1094 s

Why the slew got worse
----------------------

The SPEF holds parasitics only for the nets that existed at sign-off. A
buffer that the slew repair adds drives a new net with no wire, so the
repair judges it sound. It placed its buffers beside the drivers, far from
the loads, and the long wire moved onto the new net. For instance,
``load_slew23478`` (BUFx5) drives 53 scan enable pins of ``out_word_q``, and
``load_slew23611`` (BUFx2) drives the ``D`` pin of ``out_word_q[191]``. Of
the 211 pins, 113 are scan enable pins, 41 are ``D`` pins and 38 are buffer
outputs. The remaining output and hold misses are on the same flops, whose
``D``, ``SE`` and ``SI`` edges are now slower.

What failed or was not checked
------------------------------

- The ECO does not close sign-off. Slew and output setup are worse than in
  run F, and two chain links still miss hold at FF by up to 12.3 ps.
- Only one round was run. The next round must give the new nets
  parasitics before repair (``estimate_parasitics -placement`` over the
  SPEF, or a global route and ``estimate_parasitics -global_routing``), or
  place the scan enable buffers itself beside the far pins with
  ``insert_buffer -load_pins -location``.
- Hold repair with a 5 ps margin padded every end under 5 ps, not only the
  missing ones, so it added 2,295 buffers for 13 endpoints. A margin near
  1 ps should be tried.
- Without ``ECO_SPEF_DIR`` the stage repairs against the flow's
  extraction, which reads setup more kindly than sign-off. That path was
  not run.
- The antenna, DRC, LVS, IR and equivalence checks were not run on the new
  layout.
