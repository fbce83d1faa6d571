Whole sign-off of layout H7
===========================

Layout H7 is the RTL of commit 771d655 through the flow of commit 4e05940.
That flow is H6's with one more step in the routed ECO, which moves the
clock gates of the east strip and the action gate to LVT
(``layout_h.rst``). The layout was built by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of that commit with an empty
``build`` folder. The run went through synthesis, the layout to GDS and
the final extraction, the whole sign-off run in both modes at SS, TT and
FF, and the project's eight scripts. It wrote ``runs/signoff.csv`` and
ended::

   SIGNOFF PASS issue_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The port-register skew that failed on layout H6 now
reads 34.3 ps at SS (``out_word_q[165]`` at 390.1 ps against a mean of
355.9 ps), 34.5 ps at TT and 35.1 ps at FF, against 55.6 ps. The layout
took about 8 minutes on 8 threads and the sign-off run 70 minutes on a
machine shared with other runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout H7
     - Limit
   * - Setup, worst over both modes and corners
     - +29.5 ps (``mx_result0_table[2]`` to ``in_table_onehot_q[0][12]``, func, SS)
     - 0
   * - Hold, worst
     - +1.9 ps (``scan_in[0]`` to ``u_reset_sync.stage1_q``, shift, FF);
       +10.9 ps in func
     - 0
   * - Slew, capacitance, port buffers
     - pass, 13 of 13 items
     -
   * - Port-register skew, core_clk
     - 34.3 ps at SS, 34.5 ps at TT, 35.1 ps at FF; 0 of 1,040 registers over
     - 55.6 ps
   * - Clock slew at TT
     - 32.2 ps
     - 60 ps
   * - Power on the workload at SS
     - 58.86 mW (55.58 mW of it the SRAMs)
     -
   * - Static IR drop
     - 1.77% on VSS (11.2 mV), 0.66% on VDD
     - 2.5%
   * - Router violations, opens, shorts
     - 0, 0, 0
     -
   * - DRC and LVS
     - pass, pass
     -
   * - Bench, coverage, mutants
     - 16 of 16 items; 100% of lines and branches; 29 of 30 (19 of 20 in control)
     - 90%, 85%, 70%
   * - Gate-level simulation, twelve runs on each netlist
     - 24 of 24 items
     -
   * - Cell area, wire length
     - 10,970 um2 of standard cells (57.9% with the macros), 891,593 um of signal wire
     -

Setup and hold rest on the typical-only views of the SRAMs wherever a path
touches them, and power and IR on their stated 3 mW each, so those figures
are estimates. Global routing left 3.9% of the die above the router's
capacity, and detailed routing and the ECO ended with 0 violations. The
ECO added 1,101 hold buffers.

The project's scripts on the final netlist, which took 12 minutes, and
``make signoff`` ended without error::

   gated_flops   PASS  gated_flops_pct=98.9
   power_idle    PASS  idle_power_pct=4.38
   scan_shift    PASS  scan_chain0_length=1894 ... scan_chain6_length=1895 scan_chain7_length=109
   clock_report  PASS  clock_core_clk_ss_insertion_max_ps=454.9 clock_core_clk_ss_skew_setup_ps=310.9
   check_size    PASS  cells=72265 macros=10
   check_vt      PASS  slvt_pct=0.00
   xcheck_rtl    PASS
   xcheck_netlist PASS

Not checked
-----------

The mutation run left two survivors, one in each of its sets::

   survivor 21 (all): rtl/action_queue.sv:154: '!accept0' stuck at 0 in 'context_ok[0] & !accept0', in the logic of u_action_queue.err_result_overflow
   survivor 108 (control): rtl/prog_loader.sv:204: u_prog_loader.execute inverted in 'execute & allowed', in the logic of u_prog_loader.slot_we

After this run a directed check was added to ``test=program``. It puts an
allowed access, or the write that sets ``CTRL.enable``, right in front of
a refused slot write, and reads the slot back once the engine is idle. It
was seen to fail once on a wrong expectation, and all twelve runs pass
with it, but mutant 108 still survives it. The responder's clock gate
opens only from the cycle after the synchronized request. The fabric
changes the held command only when it raises a new request, and that is
at least four fabric cycles after the last acknowledge. So the inverted
term can only write the slot again with the same command and the same
verdict. By that reasoning the mutant cannot be seen at the ports under
the handshake. This was not proven, and sign-off's proof for it gave no
verdict. Survivor 21 was not examined in this round.
