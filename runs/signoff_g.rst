Layout G and its sign-off
=========================

Layout G is the flow as committed at 8471894: the RTL of commit 771d655,
the scan swap that moves the test pins of the 1,020 inferred clock gates
onto ``scan_en``, and the routed ECO stage (``flow/eco.tcl``) between
detailed routing and fill, on the flow's own extraction. It was built with
``make layout`` from the synthesis onwards and checked by a whole
sign-off run with ``--record``.

Flow
----

Global route ended at -220.2 ps setup and -25.8 ps hold by the flow's
estimate, against -142.8 and -41.3 ps in layout F. The 1,020 new scan
enable loads and their tree leaves add to the crowding of the east strip,
and detailed routing took 30 iterations to reach 0 violations. The ECO
stage read +161.9 / -37.5 ps before its edits and +31.2 / +7.1 ps after
them, touched 25,085 nets, took up 20,116 wires and routed them again to 0
violations.

Sign-off
--------

The lines that fail, as far as the run had come when this record was
written (the clock and constraint checks take over an hour)::

   fail setup/func/SS: -0.11483 ns, u_ctx_manager.ctx_valid[11]$_SDFF_PP0_/QN to u_action_store.g_bank[0].g_slice[2].u_sram.u_macro/addr_in[6]; 8 of 29431 endpoints miss, by 0.4081 ns in all
   fail output_setup/func/SS: -0.23488 ns, u_action_store.out_word_q[60]$_DFFE_PP_/QN to dp_action_word[60]; 32 of 747 endpoints miss, by 2.052 ns in all
   fail output_setup/func/TT: -0.020701 ns, u_action_store.out_word_q[65]$_DFFE_PP_/QN to dp_action_word[65]
   fail setup/shift/SS: -0.061845 ns, u_ahb_slave.cmd_addr_q[2]$_DFFE_PP_/QN to u_action_store.g_bank[0].g_slice[3].u_sram.u_macro/addr_in[6]; 4 of 29431 endpoints miss
   fail slew/shift/SS: 394 pins over; worst _064808_/A 0.8233 ns (at most 0.32), u_action_store.out_valid_q$_SDFF_PP0_/SE 0.8117 ns
   fail capacitance/func/SS: 1 pins over; worst u_action_store.out_word_q[60]$_DFFE_PP_/QN 48.48 fF (at most 46.08)

Hold now passes in every mode and corner, the shift hold from
``scan_in[0]`` included. Lock, rebuilt, coverage, design, size,
placement, structure, bench, grid, macros, crossings, equivalence,
mutants, LVS, parasitics, corners, the RTL match, gate-level simulation,
power, IR (1.76% on VSS and 0.66% on VDD, estimates), DRC and routing
passed. The clocks, sdc, constrained and exceptions checks were still
running when this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout F
     - Layout G
   * - Setup, SS
     - -28.1 ps, 2 endpoints
     - -114.8 ps, 8 endpoints
   * - Output setup, SS
     - -20.5 ps, 4 outputs
     - -234.9 ps, 32 outputs
   * - Hold, FF and shift
     - -21.9 ps, 6 endpoints; -3.2 ps from scan_in
     - pass
   * - Slew over 320 ps at SS
     - 162 pins, 497 ps worst
     - 394 pins, 823 ps worst
   * - Scan shift through every chain
     - fail (inferred gates not on scan_en)
     - pass, chains of 1,894 to 1,895 and 109 flops
   * - Idle power, share of full load
     - 4.40%
     - 4.25%

Cause and next step
-------------------

Three attempts at the east strip have now missed: fencing the output
registers beside their pins (layout B and C), a scan enable tree by
location (E and F), and the routed ECO (G). In each the fence is full, so
the buffers that repair adds for the registers' data, scan enable and
clock nets are legalized outside it, up to 25 um from their loads, and the
ECO's repair on the flow's extraction made this worse. The next step is a
wider strip (the outline is frozen, so the array moves west by a few
microns within the core), with rows of the fence kept free for the tree
leaves and port buffers, before any further repair.

The project's scripts on layout G all pass: 98.9% of flops gated, idle
power 4.25% of full load (1.16 of 27.41 mW at SS with the flow's parasitics),
scan shift through all eight chains, the clock report (core_clk insertion
up to 449.4 ps at SS, 305.5 ps of setup skew), 10 macros, 0% SLVT, and the
four-state check on the RTL and on the routed netlist.

Later finding
-------------

The fence was not full. The placer keeps every cell outside a fence's
group out of the fence, so the buffers, inverters and muxes of the fenced
registers were pushed round the action array. The ECO's figures above were
also read without wire parasitics, because the extraction was never read
back. ``layout_h.rst`` gives the figures and both fixes.
