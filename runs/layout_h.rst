Layout H: the fences and the extraction
=======================================

Layouts F and G missed in the east strip, and the records of those runs put
it down to a full fence. That was wrong. The placer keeps every cell that
is not in a fence's group out of the fence, so the fences of the action
store held their own registers and nothing else. In layout G after detailed
placement the strip held its 524 output registers on 8.5% of its area, and
the two channels their 256 registers each on 9%. Everything that serves
those registers was pushed round the action array, which with its fenced
channels leaves no row free between x = 69.7 and 158.8 um:

* the output inverter of ``out_word_q[60]`` stood at x = 66.3 um, 100 um
  west of its register and 110 um from its port, and those of the southern
  half of the word below the array at y = 80 to 85 um,
* the bank mux of ``channel_word_q[130]`` stood west of the array at
  x = 65.5 um, and ``channel_word_q[300]`` in channel 1 (x = 134.2 um) was
  driven by a buffer at x = 66.9 um,
* every repair, hold and tree buffer on those nets went the same way.

The second cause hid the first. The ECO and final stages ran
``extract_parasitics`` but never read the result back, so they timed with
pin loads alone. On layout G's final database that reading gave +155.7 ps
of setup where sign-off read -114.8 ps. With the SPEF read back, the
router's own extraction read -123.2 ps, but its capacitance was still
lower than sign-off's: 13.19 fF against 15.38 fF on the net from
``clockgate$_617`` to its tree. OpenROAD's extraction of the same DEF gives
sign-off's figure exactly.

Changes
-------

* ``flow/macro_place.tcl`` puts the 256 bank muxes of each channel and the
  524 output inverters of the strip into the fence groups with their
  registers.
* ``adopt_into_fences`` in ``flow/lib.tcl`` runs before every legalization
  and moves each new cell whose loads all lie in one fence into that
  fence's group, and a cell that drives only ports into the group of its
  driver. It adopted 1,287 cells at detailed placement (port buffers,
  scan enable leaves, repair buffers), 195 after the clock tree and 10 at
  global route.
* ``flow/extract.tcl`` extracts the routed DEF with OpenROAD, after giving
  the cut layers the platform's via resistance. The ECO reads the
  extraction of ``6_detail_route.def`` for both corners, and the final
  report that of ``final.def``. The ECO repairs hold to a 3 ps margin.

Stages
------

The flow's own worst slacks, setup / hold in ps, at 8 threads. G's figures
after detailed routing were read without wire parasitics, and are left out.

.. list-table::
   :header-rows: 1

   * - Stage
     - Layout G
     - Layout H3
   * - Global placement
     - -298.7 / -5.9
     - -144.8 / -5.9
   * - Detailed placement
     - -87.2 / +3.1
     - -70.3 / +0.9
   * - Clock tree
     - +21.8 / +10.0
     - +38.4 / -33.5
   * - Global route
     - -220.2 / -25.8
     - +53.1 / +11.2
   * - ECO, before its edits
     -
     - +77.8 / -0.1
   * - Final, extracted
     -
     - +78.6 / +4.0

With the muxes and buffers beside their registers, the global routes of
H3 are 21% shorter than G's (1,068,255 um against 1,359,583 um), use 30.5%
of the tracks against 39.4%, and leave 2.8% of the die above the router's
capacity against 10.1%. Detailed routing and the ECO each ended with 0
violations. The ECO added 1,762 hold buffers, most
of them on scan chain links. The cell area is 25,351 um2 with taps and
fill, 57% of the core.

Sign-off of H and H3
--------------------

Layout H was the same flow with the router's own extraction and a 1 ps
hold margin in the ECO. Sign-off's slack and electrical checks on it::

   PASS  electrical   13 of 13 items passed
   fail hold/func/FF: -7.1e-05 ns (at least 0), u_action_store.out_word_q[173]$_DFFE_PP_/QN to u_action_store.out_word_q[67]$_DFFE_PP_/SI; 1 of 29068 endpoints miss

The flow had read that chain link at +10.8 ps. Layout H3, with OpenROAD's
extraction in the ECO::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.111 setup_slack_ns=0.082149 hold_slack_ns=0.003828

Port-register skew
------------------

Sign-off's clocks check on layout H passed the clock slew that had failed
in layout F, but held 167 of its 1,040 port registers more than 55.6 ps
from their mean clock arrival::

   fail port_skew/func/SS/core_clk: 0.15883 ns (at most 0.05555), u_action_store.out_word_q[85]$_DFFE_PP_/CLK at 0.5162, mean 0.3574; 167 of 1040 port registers over

The fine clock gates of the output registers were still outside the strip,
and each drove its tree buffer in the strip over a long wire (131.7 ps at
``clockgate$_620`` in H3, with 303 ps of slew). The flow now prints the
same spread after the tree and after extraction (``report_port_skew``),
from the registers behind each data port, and the next runs were judged by
it. Its figure for H3 was 154.7 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst spread, registers beyond 55.6 ps
     - Final setup / hold (ps)
   * - H3
     - clock gates outside the fences
     - 154.7 ps, 216
     - +78.6 / +4.0
   * - H4
     - clock gates adopted, adopted cells moved to the centre of their loads
     - 59.3 ps, 48
     - +0.6 / +10.4
   * - H5
     - H4, and the gates of late registers lifted one buffer
     - 129.6 ps, 227
     - +40.6 / +10.6
   * - H6
     - H4, and clock sinks clustered within 20 um
     - 53.8 ps, 0
     - +37.5 / +10.3

In H4 the eight late gates hung on tree leaves that served twelve gates
each along the strip, so the farthest was reached over a long wire
(102.5 ps from the leaf to the output of ``clockgate$_621``). Lifting the
gates onto the net above loaded that net with 38 gates and made every
branch under it late, so H5 was dropped. Clustering the sinks within 20 um
gave the gates along the strip leaves of their own.

The whole sign-off of the H6 flow, from a clean checkout, is recorded in
``signoff_h.rst``. It failed the port-register skew at SS alone, by 9.0 ps
at six registers, because sign-off takes the mean over every register of
the clock and not only over those on port paths. The flow's report now
does the same, and reads 66.5 ps on H6 against sign-off's 64.6 ps.

Four further changes to the tree were tried on H6's flow and judged by
that report after the tree, where H6 itself reads 70.1 ps with 54
registers beyond 55.6 ps (on placement estimates): taking out the single
buffer under each clock gate of the strip (70.6 ps, 18 beyond),
flattening each gate's tree to one buffer (176.5 ps, since one gate's
registers lie far apart), copying each gate for every 20 um of strip its
registers span (69.9 ps, 66 beyond, with the whole tree rebalanced), and
taking out single-load leaf buffers in front of late registers (73.8 ps,
50 beyond). None moved the worst register, and none was kept.

The change kept is in the routed ECO. The 88 fine clock gates of the strip
and the action store's coarse gate were RVT cells, on the slowest branch of
the tree. Their LVT twins have the same footprint and pins, so the ECO
swaps them without moving a cell. On H6's routed database that alone took
the worst spread from 66.5 to 41.6 ps, and after the ECO's repairs the
final stage (layout H7) reads 34.5 ps, with no register beyond 55.6 ps,
+35.7 ps of setup and +10.9 ps of hold. The whole sign-off of H7 is
recorded in ``signoff_h7.rst``.
