Whole sign-off of layout H6
===========================

Layout H6 is the RTL of commit 771d655 through the flow of commit 22cbd9c
(``layout_h.rst``). It was built by ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of that commit with an empty ``build`` folder: synthesis,
the layout to GDS and the final extraction, the whole sign-off run in both
modes at SS, TT and FF, and the project's eight scripts. The layout took
about 8 minutes on 8 threads, the sign-off run 75 minutes, and the scripts
12 minutes, on a machine shared with other runs. The run wrote
``runs/signoff.csv`` and ended::

   SIGNOFF FAIL issue_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, slack and electrical among them, for the first
time on this design. The one miss::

   fail port_skew/func/SS/core_clk: 0.064631 ns (at most 0.05555), u_action_store.out_word_q[165]$_DFFE_PP_/CLK at 0.4195, mean 0.3548; 6 of 1040 port registers over

The same registers pass at TT (53.2 ps) and FF (45.9 ps), and clock slew
at TT is at most 32.2 ps against 60 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout H6
     - Limit
   * - Setup, worst over both modes and corners
     - +28.0 ps (``mx_result0_table[2]`` to ``in_table_onehot_q[0][12]``, SS)
     - 0
   * - Hold, worst
     - +3.3 ps (``scan_in[0]`` to ``u_reset_sync.stage1_q``, shift, FF)
     - 0
   * - Slew, capacitance, port buffers
     - pass, 13 of 13 items
     -
   * - Port-register skew, core_clk, SS
     - 64.6 ps, 6 of 1,040 registers over
     - 55.6 ps
   * - Clock slew at TT
     - 32.2 ps
     - 60 ps
   * - Power on the workload at SS
     - 58.86 mW
     -
   * - Static IR drop
     - 1.77% on VSS (11.2 mV), 0.66% on VDD
     - 2.5%
   * - Router violations, opens, shorts
     - 0, 0, 0
     -
   * - DRC and LVS
     - pass (258 rules; 0 opens of 73,838 nets, 0 shorts)
     -
   * - Bench, coverage, mutants
     - 16 of 16 items; 100% of lines and branches; 29 of 30 (19 of 20 in control)
     - 90%, 85%, 70%
   * - Gate-level simulation
     - 24 of 24 items
     -
   * - Cell area, wire length
     - 10,960 um2 of standard cells, 891,400 um of signal wire
     -

Setup and hold rest on the typical-only views of the SRAMs wherever a path
touches them, and power and IR on their stated 3 mW each, so those figures
are estimates.

The project's scripts on the final netlist::

   gated_flops   PASS  gated_flops_pct=98.9
   power_idle    PASS  idle_power_pct=4.38
   scan_shift    PASS  scan_chain0_length=1894 ... scan_chain6_length=1895 scan_chain7_length=109
   clock_report  PASS  clock_core_clk_ss_insertion_max_ps=451.3 clock_core_clk_ss_skew_setup_ps=307.7
   check_size    PASS  cells=72143 macros=10
   check_vt      PASS  slvt_pct=0.00
   xcheck_rtl    PASS
   xcheck_netlist PASS

``make`` ended with an error only because the sign-off verdict was FAIL.

Cause and next step
-------------------

The six registers lie in the east strip, behind the clock gate
``clockgate$_633``, whose registers are spread along the strip. The tree
builder gave that gate a tree of two levels below it, so those registers
are clocked about 65 ps after the mean of all registers. The mean counts
every register on ``core_clk``, not only those on port paths. The flow's
report of the spread in commit 22cbd9c took the mean of the port registers
alone and read 53.8 ps; taken from the mean of all 13,263 registers, as
the flow now does, it reads 66.5 ps at 6 registers on H6's database, which
agrees with sign-off. The fix that was kept moves the clock gates of the strip to LVT in
the routed ECO (``layout_h.rst``), and layout H7 passes the whole sign-off
(``signoff_h7.rst``).
