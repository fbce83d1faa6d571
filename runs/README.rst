Runs
====

Each run that decided something has a record beside this page. The table
gives the stage each run reached and its main figures. Setup and hold are
worst slacks at SS and FF, from sign-off where it ran and from the flow's
own timing otherwise (marked "flow"). Overflow is the global router's, as
the share of the die above 100% after repair. Area is the standard cell
area, with the core at 44,125 um2 since the outline was frozen.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 10 10 10 8 12

   * - Run, record
     - Commit
     - Stage reached
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis, ``synth.rst``
     - 49748ce
     - synthesis, 24 contexts
     - +3 (estimate), -96.6 (unbuffered)
     - -41.9
     -
     -
     -
     - 5,559
   * - Timing fixes, ``synth.rst``
     - 33688b2
     - synthesis, 32 contexts
     - +3 (estimate), -56.0 (unbuffered)
     - -1.24
     -
     -
     -
     - 7,804
   * - Idle gating, ``idle_power.rst``
     - 771d655
     - synthesis
     - +7.8 (estimate), -40.3 (unbuffered)
     - -0.06
     -
     -
     -
     - 7,890
   * - Layout A, ``place.rst``
     - 33688b2
     - routed
     - +144.6 (flow)
     - 0
     - -48.4 (flow)
     - not recorded
     - 0 router
     -
   * - Layout B, ``place.rst``
     - 33688b2
     - routed, sign-off slack
     - +47.0
     - 0
     - +0.5
     - not recorded
     - 0 router
     -
   * - Layout C, ``place.rst``
     - 33688b2
     - routed, sign-off without the function group
     - +65.2
     - 0
     - +5.0
     - 4.2%
     - pass
     - 10,898
   * - Layout D, ``layout2.rst``
     - 771d655
     - routed, flow timing
     - +120.1 (flow)
     - 0
     - -29.5 (flow)
     - 9.3%
     - 0 router
     - 25,265 (with fill and taps)
   * - Layout E, ``layout2.rst``
     - 771d655
     - routed, sign-off groups
     - -108.3
     -
     - -12.7
     - 9.7%
     - 0 router
     - 25,911 (with fill and taps)
   * - Layout F, ``layout2.rst``, ``signoff_f.rst``
     - c047d66
     - routed, GDS, whole sign-off
     - -28.1
     - 0.03
     - -21.9
     - 10.2%
     - pass
     - 25,470 (with fill and taps)

   * - Layout G, ``signoff_g.rst``
     - 8471894
     - routed, ECO, GDS, whole sign-off
     - -114.8
     - 0.41
     - pass
     - 10.1%
     - pass
     - not recorded
   * - Layout H, ``layout_h.rst``
     - 941bdc9
     - routed, ECO, GDS, sign-off slack and electrical
     - +82.5
     - 0
     - -0.07
     - 2.8%
     - 0 router
     - 25,284 (with fill and taps)
   * - Layout H3, ``layout_h.rst``
     - 771876a
     - routed, ECO, GDS, sign-off slack and electrical
     - +82.1
     - 0
     - +3.8
     - 2.8%
     - 0 router
     - 25,351 (with fill and taps)
   * - Layouts H4 to H6, ``layout_h.rst``
     - 22cbd9c (H6)
     - routed, ECO, GDS, flow timing
     - +0.6, +40.6, +37.5 (flow)
     -
     - +10.4, +10.6, +10.3 (flow)
     - not recorded
     - 0 router
     - not recorded
   * - Layout H6, ``signoff_h.rst``
     - 22cbd9c
     - clean checkout to GDS, whole sign-off, project scripts
     - +28.0
     - 0
     - +3.3
     - 3.9%
     - pass
     - 10,960
   * - Layout H7, ``signoff_h7.rst``
     - 4e05940
     - clean checkout to GDS, whole sign-off (PASS), project scripts
     - +29.5
     - 0
     - +1.9
     - 3.9%
     - pass
     - 10,970

   * - Layout J1, ``layout_j.rst``
     - 6e15fed
     - routed, partial sign-off (layout checks and slack)
     - +54.5 (flow)
     - 0
     - +4.3 (flow)
     - 0.05%
     - 0 router
     - 11,964
   * - Layout J2, ``layout_j.rst``
     - a1d4edd
     - routed, flow timing
     - +12.9 (flow)
     - 0
     - +10.7 (flow)
     - 0.06%
     - 0 router
     - 11,618
   * - Layout J3, ``layout_j.rst``
     - 7c31746
     - routed, flow timing
     - +42.8 (flow)
     - 0
     - +10.7 (flow)
     - 0.06%
     - 0 router
     - 11,613
   * - Layout J4, ``layout_j.rst``
     - 3909c37
     - routed, flow timing, sign-off equiv
     - +43.4 (flow)
     - 0
     - +11.0 (flow)
     - 0.05%
     - 0 router
     - 11,599
   * - Layout J, ``release.rst``
     - 3909c37 (41e2c34)
     - clean checkout to GDS, whole sign-off (PASS), project scripts, release run, hand-off views
     - +65.4
     - 0
     - +11.0
     - 0.05%
     - pass
     - 11,599

   * - Layout K1, ``spares.rst``
     - d1ceac1
     - routed with spares, whole sign-off in the development build (PASS, 31 checks), project scripts
     - +64.0
     - 0
     - +12.5
     - 0.05%
     - pass
     - 11,709
   * - Layout K2, ``spares.rst``
     - not committed
     - routed with spares on free sites, flow timing, views; not kept
     - +53.6 (flow)
     - 0
     - +4.0 (flow)
     - 0.05%
     - 0 router
     - 11,771
   * - Layout K, ``release_1_1.rst``
     - 2e69aea (69721ca)
     - clean checkout to GDS beside release 1.0's rebuild, whole sign-off (PASS), project scripts, release run, hand-off views
     - +64.0
     - 0
     - +12.5
     - 0.05%
     - pass
     - 11,709
   * - Layout L1, ``release_1_2.rst``
     - 9cfac3a
     - metal-only ECO on release 1.1 in the development build; whole sign-off failed ``frozen`` with M2 to M7 held and was stopped before its timing checks ended; ``frozen`` alone passed with M8, M9 and their vias held; hand-off views
     - +64.2 (flow)
     - 0
     - +12.5 (flow)
     - 0.05%
     - pass
     - 11,709
   * - Layout L0, ``release_1_2.rst``
     - b48d2ce
     - clean checkout, release 1.1 rebuilt, metal-only ECO to GDS, whole sign-off (FAIL: ``rebuilt`` read the feed points from the ECO's folder), project scripts, hand-off views
     - +64.2
     - 0
     - +12.5
     - 0.05%
     - pass
     - 11,709
   * - Layout L, ``release_1_2.rst``
     - 37b9abf
     - clean checkout, release 1.1 rebuilt, metal-only ECO to GDS, whole sign-off with ``--record`` (PASS), project scripts, hand-off views; the release run was cut off by a machine shutdown
     - +64.2
     - 0
     - +12.5
     - 0.05%
     - pass
     - 11,709
   * - Layout L2, ``release_1_2.rst``
     - 0a42884
     - clean checkout of L's build inputs, as L: whole sign-off with ``--record`` (PASS, ``signoff.csv`` equal to L's), project scripts, release run (SIGNOFF PASS, 31 passed), hand-off views
     - +64.2
     - 0
     - +12.5
     - 0.05%
     - pass
     - 11,709
   * - Trials T0 to T17, ``release_2_0.rst``
     - 390337c to 811995d, with edits between them
     - base-layer flow of release 2.0 in the development build; T1, T5 and T11 with sign-off runs
     - +15.8 to +44.5 (T1, T11); the rest flow
     - 0
     - +4.1 to +11.5 (T1, T11)
     - not recorded
     - 0 router
     - 11,178 (T11)
   * - Layout M, ``release_2_0.rst``
     - 811995d
     - clean checkout, release 1.2 rebuilt, release 2.0 to GDS, whole sign-off with ``--record`` (FAIL on one ``gatesim`` item, since listed), project scripts, release run (FAIL on the same item, ``record`` and ``frozen`` passed), hand-off views on T16's equal layout
     - +15.8
     - 0
     - +7.9
     - not recorded
     - pass
     - 11,218
   * - Trials N1 to N10, ``release_2_0.rst``
     - 811995d to f7cc499, with edits between them
     - routed ECO and clock tree changes in the development build; N6 and N8 with sign-off's slack, electrical and gatesim runs
     - +61.6 to +66.4 (N8, N6); the rest flow
     - 0
     - +7.8 to +8.2 (N6, N8)
     - not recorded
     - 0 router
     - not recorded
   * - Layout P, ``release_2_0.rst``
     - f7cc499
     - clean checkout, release 1.2 rebuilt, release 2.0 to GDS, whole sign-off with ``--record`` (PASS), project scripts, release run (SIGNOFF PASS, 31 passed, ``record`` and ``frozen`` among them), hand-off views
     - +61.6
     - 0
     - +7.8
     - not recorded
     - pass
     - 11,154
   * - Layout P with the bench of e51f87a, ``release_2_0.rst``
     - e51f87a
     - clean checkout, release 1.2 rebuilt, release 2.0 to GDS (P's final DEF byte for byte), whole sign-off with the new bench (SIGNOFF PASS, 31 passed, ``record`` and ``frozen`` among them), project scripts
     - +61.6
     - 0
     - +7.8
     - not recorded
     - pass
     - 11,154
   * - Layout P's views and the reference register of the port budgets, ``clock_reference.rst``
     - 90f65eb, table at f0418b2
     - clean checkout, release 1.2 rebuilt, release 2.0 to GDS (P's final DEF byte for byte), whole sign-off (SIGNOFF PASS, 31 passed), project scripts, hand-off views, clock reference table and hand-off check
     - +61.6
     - 0
     - +7.8
     - not recorded
     - pass
     - 11,154
   * - Layout P with the corrected documents and hand-off check, ``clock_reference.rst``
     - 467bff8
     - clean checkout, release 1.2 rebuilt, release 2.0 to GDS (P's final DEF byte for byte), whole sign-off (SIGNOFF PASS, 31 passed, ``record`` and ``frozen`` among them), project scripts, hand-off views and every view check, spoiled views
     - +61.6
     - 0
     - +7.8
     - not recorded
     - pass
     - 11,154

From layout J on, the overflow column gives the area of the gcells that the
global router's congestion report lists after its last repair, as a share of
the die. Layout H7, rebuilt, reads 0.42% by that count.

The sign-off figures of layout C come from the run recorded as the probe in
``place.rst``, which left out the function group. Layout C was made from the
RTL before the idle gating change, so it was not carried on.

Bench records: ``bench_phase.txt`` and ``bench_phase_fine.txt`` (every bench
run at core periods around 1.111 and 1.000 ns, from ``make bench-phase``),
``latency_phase.txt`` (the latency run's queue peaks, from ``make
latency-phase``), ``bench_mutants.rst`` (the old and the new bench on
sign-off's mutant draws and on the queue mutants) and
``bench_mutants_kills.txt`` (every drawn mutant with both verdicts, from
``scripts/mutant_kills.py``), ``ahb_data_phase.rst`` (the AHB data phase
lengths that the handshake gives, against the bench's own report lines) and
``ahb_after_error.rst`` (the data phase of a transfer that meets the last
cycle of an ERROR from the core).
