Whole sign-off of layout F
==========================

Layout F is the RTL of commit 771d655 through the flow of commit c047d66
(``runs/layout2.rst``), without the routed ECO stage and before the test
pins of the inferred clock gates were moved onto ``scan_en``. The whole
sign-off run took 79 minutes on a shared machine and ended::

   SIGNOFF FAIL issue_engine (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Every function, logic, layout and deck check passed: design, bench (twelve
runs), coverage (100% of lines and branches), mutants (29 of 30, and 19 of
20 in control logic), gate-level simulation on both netlists from random
and all-ones starts, size, structure, crossings, equivalence, RTL match,
placement, macros, grid, routing, power (58.3 mW, 55.6 mW of it the SRAMs'
stated 3 mW each plus their Liberty), IR (1.76%, 11.1 mV, against 2.5%), DRC
and LVS, and the constraint checks (sdc, constrained, exceptions). Power and
IR rest on the typical-only SRAM views and are estimates.

The failing lines::

   fail setup/func/SS: -0.028123 ns, u_ctx_manager.ctx_valid[19]$_SDFF_PP0_/QN to clockgate$_530/ENA; 2 of 29431 endpoints miss
   fail output_setup/func/SS: -0.020469 ns, u_action_store.out_word_q[128]$_DFFE_PP_/QN to dp_action_word[128]; 4 of 747 endpoints miss
   fail hold/func/FF: -0.021933 ns, u_action_store.out_word_q[247]$_DFFE_PP_/QN to u_action_store.out_word_q[156]$_DFFE_PP_/SI; 6 of 29068 endpoints miss
   fail hold/shift/SS: -0.00321 ns, scan_in[0] to u_desc_store.desc_table_onehot[665]$_DFFE_PP_/SI
   fail slew/func/SS: 162 pins over; worst wire18746/A 0.497 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.0616 ns (at most 0.05555), u_action_store.out_word_q[158]$_DFFE_PP_/CLK at 0.4137, mean 0.3521; 6 of 1040 port registers over
   fail slew/func/TT: 224.64 ps (at most 60), u_action_store.out_word_q[158]$_DFFE_PP_/CLK; 229 of 13372 pins over

Every miss but the clock-gate enable lies in the east strip, whose fence
holds the 524 output registers. Their data, scan enable and clock nets are
buffered from outside the fence because legalization finds no room inside,
so their slews are long and the registers there are clocked late.

The project's scripts on this layout: 98.9% of flops gated, idle power
4.40% of full load, SLVT 0%, 10 macros, the four-state check passing on the
RTL. The scan shift simulation failed, because the 1,020 clock gates that
synthesis added kept their test pin tied low. The scan swap has moved those
pins onto ``scan_en`` since (commit c4f677d).

Record (``runs/signoff.csv``) was not written by this run.

Later finding
-------------

The fence was not full. The placer keeps every cell outside a fence's
group out of the fence, so the buffers, inverters and muxes of the fenced
registers were pushed round the action array. ``layout_h.rst`` gives the
figures and the fix.
