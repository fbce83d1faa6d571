Idle power of the issue engine
==============================

The idle figure compares the standard-cell power of the engine in two
windows of the testbench's ``+test=idle`` run at SS: full load, while the
distributor offers packets, and idle, 3,022 cycles in which the engine stays
enabled, frame starts go on and no packet arrives. It was measured with
``scripts/power_idle.py`` on the synthesized netlist at ``CONTEXTS`` = 32,
without parasitics. Every figure below is therefore an estimate, and the
SRAM macros (25.5 mW in both windows) are left out because the fakeram
views have one typical Liberty and no real power model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Target
   * - Idle standard-cell power
     - 6.633 mW
     - 0.781 mW
     -
   * - Full-load standard-cell power
     - 22.461 mW
     - 18.559 mW
     -
   * - Idle share of full load
     - 29.53%
     - 4.21%
     - at most 15%
   * - Idle sequential, clock, combinational
     - 5.315, 1.208, 0.110 mW
     - 0.407, 0.260, 0.113 mW
     -
   * - Flops clocked in every idle cycle
     - about 1,530
     - about 160
     -
   * - Clock gates on the free clock, of which closed but clocked
     - 187, 183
     - 91, 89
     -
   * - Flops behind a clock gate
     - 91.6%
     - 98.9%
     - at least 90%
   * - Setup slack, layout estimate
     - +3.4 ps
     - +7.8 ps
     - at least 0
   * - Setup slack, ideal clocks, worst and total
     - -56.0 ps, -1,241.5 ps
     - -40.3 ps, -63.9 ps
     -
   * - Cells, registers, area
     - 52,198, 13,403, 22,152 um2
     - 53,935, 13,372, 22,238 um2
     -

The script's own lines for the final netlist::

    power_idle: idle standard-cell power 0.7806 mW (macros 25.5014 mW left out)
    power_idle: load standard-cell power 18.5585 mW (macros 25.5404 mW left out)
    FIGURE idle_power_pct 4.21
    power_idle: note: no parasitics given, so this is an estimate from the netlist alone

Where the idle power went
-------------------------

The idle window was analysed per instance, and the toggles on the clock pin
of every flop and gate were counted in its activity dump. Almost all of the
idle power was clock power of registers that hold still.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clocked while idle
     - Idle power
   * - Age matrix (``u_ctx_manager``, ``older_q``)
     - 496 flops on the free clock
     - 2.08 mW
   * - Slot entries (``u_slot_table``, tables and valid bits)
     - 448 + 64 flops on the free clock
     - 1.89 mW
   * - Fine gates on the free clock
     - 152 gates, 96 of them for the packet tags ``id_q``
     - 0.58 mW for the tags, 0.34 mW for the rest
   * - Scoreboard rows of two free contexts
     - 402 flops behind two open context gates
     - 0.44 mW
   * - Context gates, their enables, ``ctx_valid``, ``free_next_q``, row copies
     - 32 gates and 127 flops
     - 0.92 mW

Synthesis leaves the age matrix and the slot entries with multiplexers,
since each bit or entry has its own small enable, so both sat on the free
clock. The packet tags had fine gates, six flops to a gate, straight on the
free clock. The two free contexts that were candidates for the next offer
kept their gates open, so that a context was cleared just before its
admission. The match path and action path gates were already closed while
idle, and no SRAM was enabled.

Changes
-------

* The age matrix runs on the match path clock. The offered context is made
  the youngest in every cycle in which it is offered, so the matrix no
  longer waits for the handshake. A free context's pairs are never read,
  and a pair that an offer into an empty engine misses is written again
  when its other context is admitted. The per-row copies of the free flag
  went with the handshake, and ``pd_admit_valid`` no longer reaches the
  matrix.
* The slot entries run on the loader clock, which is open in reset and for
  every program access.
* The packet tags are written a cycle after the handshake from
  ``dp_admit_id``, on the match path clock, which a handshake always opens.
  A context that retires in that cycle, which only a program with an empty
  table mask does, takes its tag from ``dp_admit_id``.
* A context gate stays open for one cycle after retirement, which clears the
  context's scoreboard rows. A free context is then always clean, and its
  gate opens ahead of admission only while the match path runs. In an empty
  engine the first pick of a new context comes two cycles after the usual
  one, by which time its own valid bit holds the gate open.

No timing at the ports changed. The event traces of the testbench
(``+trace``) are the same before and after for every run in ``design.json``
and for ``+test=random`` with seeds 3 and 4. An empty table mask, which the
testbench does not exercise, was run from a copy of it, and admissions and
retirements were the same cycle for cycle.

The ``dp_match`` request fields still load whenever the port is qualified.
They run on the match path clock, which is closed while idle, so they cost
nothing there, and loading them only on a pick would put the pick on their
enables.

What remains
------------

Flops and gates take 0.67 mW of the 0.78 mW idle figure, and leakage most
of the rest. What still sees every edge of the free clock is listed below.

.. list-table::
   :header-rows: 1

   * - Registers
     - Idle power
   * - 45 fine gates of the result input registers (``u_action_queue``)
     - 0.124 mW
   * - 32 context gates
     - 0.089 mW
   * - ``ctx_valid``, ``ctx_gate_en`` and ``free_next_q``, 96 flops
     - 0.236 mW
   * - Other control flops and gates (drain count, error bits, frame
       counter, synchronizers, the bus side)
     - about 0.2 mW

The result input registers must load in any cycle, because a result that
arrives while idle must still be judged and flagged. The frame counter keeps
running, so that alignment and missing frame starts are still checked while
idle.

Checks
------

* Equivalence of the synthesized netlist with the RTL: proved.
* Lint (``verilator --lint-only -Wall``) and elaboration with
  ``read_slang``: no warnings.
* ``make check-synth``: passed, 98.86% of flops gated.
* Testbench on the RTL: all 12 runs of ``design.json`` pass with the
  current testbench. An earlier copy of the testbench, used for the trace
  comparison, failed ``+test=stray`` in the same cycle on the RTL from before
  these changes too.
* Gate-level idle run: passed, as ``power_idle.py`` requires.

The pick's endpoint (``u_scoreboard.match_valid[1]``) gained 4.4 ps in the
layout estimate, but in the report with ideal clocks it went from -8.9 ps to
-40.3 ps. The pick logic is unchanged, and the loss is in the 66-pin grant
net, which that report leaves unbuffered. It has to be confirmed after
layout.

Not checked: layout, parasitics, the scan-shift run on a stitched netlist,
and gate-level runs other than the idle run. The specification's table of
coarse gates still describes the context gate as open for the context chosen
in the previous cycle, and does not list the age matrix, the packet tags or
the slot entries under the match path and loader gates.
