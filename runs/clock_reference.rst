Clock reference of the port budgets
===================================

The port budgets count from the register nearest the mean clock arrival,
the reference that the constraints pick when they are read. The integration
notes told the chip to balance its tree to the middle of the timing models'
clock tree range and to subtract that middle from the arcs, and
``scripts/check_handoff.py`` judged the budgets from the same middle,
although its comment said that it judged from the mean. The middle of a
range is not the reference register, so a chip that balanced as the notes
said lost the difference from the east-edge output budgets or from input
hold. The notes' table also still held the first release-2.0 layout's
figures (SS 242.8 / 430.6 / 336.7 ps, FF 155.6 / 269.5 / 212.5) where the
release layout's models give SS 247.5 / 434.8 / 341.2 and FF 159.6 / 280.9 /
220.2.

Measurement
-----------

``make clock-reference`` runs ``scripts/clock_reference.tcl`` once per
corner on layout P's routed database, set up as the session that writes
that corner's model: the corner's cells and the macros alone, sign-off's
parasitics of that corner, and the constraints without input drivers. The
reference register is the one that the constraints pick in that session.
``scripts/clock_reference.py`` writes ``runs/release_2_0_clock_reference.csv``
from the results and the models.

The models give their tree paths without the constraints' derates: the
shortest is the earliest early arrival at any register clock pin divided by
0.95, and the longest the latest late arrival divided by 1.05. The script
computes both from the register arrivals and fails unless they equal the
models' within 0.05 ps. All six pairs matched to 0.01 ps::

    clock_reference: SS core_clk: registers 14722, tree 247.50 to 434.82 ps without the derates, the model 247.50 to 434.82 ps
    clock_reference: SS core_clk: budgets count from u_desc_store.desc_table_onehot[62]$_DFFE_PP_/CLK, early 343.8 ps and late 399.7 ps as timed, 371.3 ps on the models' basis
    clock_reference: FF core_clk: registers 14722, tree 159.61 to 280.89 ps without the derates, the model 159.61 to 280.89 ps
    clock_reference: FF core_clk: budgets count from u_action_queue.storage_q[2][13]$_DFFE_PP_/CLK, early 209.5 ps and late 245.1 ps as timed, 227.0 ps on the models' basis

The reference figure is the register's early and late arrival on that
basis, averaged, as the constraints' pick takes the midway of early and
late. At SS the shortest path ends at the clock pin of descriptor SRAM
``u_desc_store.g_copy[1].u_sram.u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 18 18 18

   * - Clock
     - Corner
     - Models' range (ps)
     - Middle (ps)
     - Reference (ps)
     - Reference less middle (ps)
   * - ``core_clk``
     - SS
     - 247.5 to 434.8
     - 341.16
     - 371.27
     - +30.11
   * - ``core_clk``
     - TT
     - 191.8 to 332.0
     - 261.88
     - 279.89
     - +18.01
   * - ``core_clk``
     - FF
     - 159.6 to 280.9
     - 220.25
     - 226.98
     - +6.73
   * - ``fabric_clk``
     - SS
     - 97.7 to 129.0
     - 113.34
     - 119.41
     - +6.06
   * - ``fabric_clk``
     - TT
     - 72.0 to 94.0
     - 83.02
     - 87.19
     - +4.17
   * - ``fabric_clk``
     - FF
     - 57.6 to 74.2
     - 65.89
     - 68.94
     - +3.05

Each corner picks its own register, since each has its own mean. Sign-off
times the clock pins through the constraints' driving cell, picks its own
registers the same way and records a mean of 380.3 ps at SS for
``core_clk``. The models, and so this table, count from the pin without a
driver.

Hand-off check
--------------

The check now takes the reference figure of each corner from the table,
and fails when the table's tree paths are not the models' (a table of
another layout). Its worst margins at SS, from the middle before and from
the reference register after, on layout P's views:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - From the middle (ps)
     - From the reference (ps)
   * - ``dp_*`` inputs (``dp_done_valid``)
     - 384.5
     - 354.4
   * - ``dp_*`` outputs (``dp_admit_id[3]``)
     - 274.7
     - 304.8
   * - ``mx_*`` inputs (``mx_result1_table[0]``)
     - 128.5
     - 98.4
   * - ``pd_*`` inputs (``pd_admit_valid``)
     - 160.7
     - 130.6
   * - ``pd_*`` outputs (``pd_admit_ready``)
     - 111.1
     - 141.2
   * - ``ahb_*`` inputs (``ahb_hsel``)
     - 1,433.4
     - 1,427.3
   * - ``ahb_*`` outputs (``ahb_hrdata[11]``)
     - 1,487.0
     - 1,493.1

Every budget is still met, and ``make check-handoff`` passed with the
abstract, GDS and port-arc checks. Each new failure was seen once: a table
whose ``core_clk`` longest path at SS reads 1 ps long fails with
``the clock reference table ... belongs to another layout: its core_clk
max tree path is 435.820 ps, the model's 434.820 ps``, and a late derate
of 1.04 given to the writer fails with ``the register arrivals give a tree
of 247.50 to 439.00 ps without the derates, not the model's 247.50 to
434.82 ps``.

The views were built in a fresh checkout of 90f65eb by ``make -j2
signoff`` (final DEF e98ba57a1a421b53, layout P's, ``SIGNOFF PASS
issue_engine: 31 passed; not applicable: antenna, levels, faults``, the
ten project scripts passing) and ``make handoff``. The same checkout,
brought to f0418b2, wrote the committed table with ``make clock-reference
CLOCK_REFERENCE_OUT=runs/release_2_0_clock_reference.csv`` without
rebuilding a view, then passed ``make check-handoff`` and ``make
test-check-handoff`` (11 of 11 spoiled copies failing as they must). A
fresh checkout of 467bff8, which commits the table, did the same from an
empty build folder: ``make -j2 signoff`` (P's final DEF, ``SIGNOFF PASS
issue_engine: 31 passed``), then ``make handoff`` with every view check
passing and the same reference registers and figures, and ``make
test-check-handoff`` (``runs/release_2_0_handoff_signoff.txt``). Not done:
timing a chip that balances to these figures, which no chip here does yet.
