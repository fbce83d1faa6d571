First synthesis of the issue engine
===================================

The first RTL of the issue engine was synthesized at ``CONTEXTS`` = 24 with
``make synth`` against the SS Liberty (0.63 V, 100 C) of the RVT and LVT
cells and the typical views of the two SRAM shapes. Every register was kept
with its own polarity, flops were mapped to cells with a scan twin, and fine
clock gates were inferred below the coarse gates of the RTL. The netlist was
then proved equal to the RTL (``make equiv``), held to the project checks
(``make check-synth``), and given to sign-off's early constraint checks
(``make early``). The tool commands and log excerpts are in ``tools/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Standard cells
     - 37,930 (37,921 without buffers and ties)
     - about 50,000
   * - SRAM macros
     - 10 (8 ``fakeram_256x128``, 2 ``fakeram7_64x256``), no withdrawn shape
     - at most 12
   * - Flops
     - 9,890
     -
   * - Flops behind a clock gate
     - 9,033 (91.3%), behind 760 gates
     - at least 90%
   * - SLVT share of cells
     - 0% (RVT and LVT only)
     - at most 25%
   * - Cell and macro area
     - 19,907 um2
     -
   * - Setup slack at 1,111 ps, layout estimate
     - +3 ps
     - at least 0
   * - Setup slack at 1,111 ps, ideal clocks and unbuffered nets
     - -96.6 ps worst, -41.9 ns total
     -
   * - Equivalence with the RTL
     - proved, ``scan_en`` held at 0, unknowns of the RTL not taken as don't care
     - proved
   * - Early sign-off (lock, sdc, constrained, exceptions)
     - PASS in ``func`` and ``shift``
     - PASS

The synthesis estimate accounts for wires, port buffers and the buffer trees
that layout adds, and it is fitted to the router's placement. The second
timing figure uses ideal clocks and wire loads by fan-out, with the 16 nets of
high fan-out still unbuffered, so it overstates those paths. Layout will land
between the two.

At ``CONTEXTS`` = 32 the same RTL gives 49,913 cells and 12,622 flops, with
91.3% of the flops gated. The worst unbuffered slack then falls to -291 ps,
while the layout estimate still meets the clock. That count is the one
nearest the planned 50,000 cells.

Long paths
----------

The paths below are the worst of the unbuffered report, grouped by start and
end. Each group shares one cause.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Endpoints
   * - ``u_action_queue.count_q``
     - ``addr_in`` of all eight action SRAMs
     - -96.6
     - 24
   * - ``u_action_store.channel_valid_q``
     - ``u_scoreboard.g_ctx[*].count_q``
     - -94.5
     - 87
   * - ``u_action_store.channel_valid_q``
     - ``u_scoreboard.g_ctx[*].pending_q``
     - -79.0
     - 768
   * - ``u_desc_store.desc_table_onehot``
     - ``u_action_queue.credits_ok_q``
     - -46.3
     - 1
   * - ``u_action_queue.in_context_q``
     - ``u_action_queue.count_q`` and the SRAM addresses
     - -28.7
     - 19
   * - ``u_scoreboard.g_ctx[*].complete_q``
     - ``u_action_queue.free_q``
     - -22.6
     - 3
   * - ``u_action_queue.in_table_q``
     - ``u_action_queue.storage_q``
     - -19.7
     - 32

The action address path is the worst. In cycle R+1 the queue compares
``count_q`` with zero to choose between the 32-entry storage and the two
incoming results, and that choice fans out to every bit of the head entry
(130 loads on one inverter). The chosen table and action then drive the
``addr_in`` pins of all eight macros from one gate, 43 fF and 427 ps of slew.
The fix is a registered head entry, refilled from storage or from the
incoming result one cycle ahead, so that the address leaves a flop through at
most a two-way bypass, and a copy of the address register for each bank. The
macros then stay the only register stage of the read, as planned, because the
head register replaces logic and not a cycle.

The scoreboard update path starts at the single valid flop of the action
channel, which reaches 93 loads, and the update enable that each context forms
from it then reaches 123 loads in ``pending_q``. Register the action's
context one-hot beside ``channel_valid_q`` in R+2, in copies that each serve
at most six contexts, as the descriptor masks are already copied.

The credit path runs from the descriptor masks through eligibility and the
age pick into ``credits_ok_q`` in the same cycle, about 25 gates. The credit
rule already keeps two entries in reserve, so ``credits_ok_q`` can be
computed from the registered counts of the previous cycle, without the
current pick.

The result check in R+1 reads the valid bit of the result's context through a
32-way selection, and the accept decision then steers the FIFO count and
write. Decoding ``in_context_q`` to one-hot in cycle R, or registering the
valid bit of the incoming context there, removes that selection from R+1.

The layout estimate ranks these paths differently, with the status read
(``u_ctx_manager.ctx_valid`` to ``u_prog_loader.rsp_rdata_q``, +3 ps) and the
admission search (``pd_admit_valid`` to ``u_ctx_manager.ctx_gate_en``, +8 ps,
after the 555 ps input budget) as the latest. The status read counts the 24
valid bits in the read cycle, and a registered count removes it. The
admission search is bound by the port budget and can only be shortened by
registering ``pd_admit_valid`` before the free-list search, which costs a
cycle of admission latency.

Clock latency in synthesis
--------------------------

The port budgets count from the mean clock arrival at the registers. By
default, synthesis counts input delays from the clock source and gives every
input the depth of the estimated clock tree (175 ps) as extra time. The
synthesis script therefore sets the clock latency to zero, so that ports are
timed as sign-off times them.

.. list-table::
   :header-rows: 1

   * - Clock latency in synthesis
     - Cells
     - Area (um2)
     - Worst unbuffered slack
     - ``pd_admit_valid`` to ``ctx_gate_en``
   * - estimated tree, 175 ps
     - 39,528
     - 20,035
     - -267.7 ps
     - -267.7 ps
   * - zero
     - 37,930
     - 19,907
     - -96.6 ps
     - +1.8 ps

What was not checked
--------------------

The SDC passed the early checks on the netlist, which has no taps and ideal
clocks. Port budgets against the mean arrival after the clock tree, slack
with parasitics, hold and the FF corner are left to the layout. The crossing
entries of ``signoff/issue_engine.toml`` passed sign-off's crossing check on
an unplaced DEF written from this netlist, before scan stitching. The
inferred clock gates have SE tied low, so the scan step must connect them to
``scan_en``. Every figure that rests on the SRAM views is an estimate,
because those views are typical only.
