Issue engine specification
==========================

The issue engine is the control half of one match-action processor. It holds
``CONTEXTS`` packet contexts (24 in this build, 16 to 32 accepted) and the
processor's program, and in every core cycle it chooses up to two match
lookups and one action for the datapath east of it. The datapath owns the
header vector (64 containers of 32 bits), the key builder and the ALUs. The
memory crossbar north of the block carries out the lookups and returns their
results out of order. The packet distributor and the AHB-Lite program port
are on the west side.

The block is one flat level, ``issue_engine``, on ASAP7 with ten SRAM macros.
It runs at 900 MHz and is placed 48 times in the switch. What you see at the
ports and in the registers, and every issue rule, is specified in
:doc:`interface`. This document describes how the block is built to meet it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``ctx_manager``
     - Admits and retires packets over valid/ready, keeps the free list, the
       packet tags and the age matrix, and runs the drain after a core
       reset.
   * - ``slot_table``
     - Holds the 32 slot entries, counts the frame cycle, aligns the count
       to ``mx_frame_start`` and reads the entry two cycles ahead of the
       pick.
   * - ``desc_store``
     - Holds the two descriptor copies (one per match port) and registers
       the replicated masks and one-hot table ids for the pick.
   * - ``scoreboard``
     - Holds the per-context completion, issued and pending-write vectors
       and the outstanding-action counts, forms eligibility and runs the
       two age pickers.
   * - ``action_queue``
     - Registers both result inputs, checks them, queues them (32 entries)
       and keeps the match credits.
   * - ``action_store``
     - Holds the 512 action words of 512 bits on eight macros, with the
       bank mux and the output register.
   * - ``prog_loader``
     - Core side of the program port. It holds the control and status
       registers, stages SRAM writes and answers the handshake.
   * - ``ahb_slave``
     - AHB-Lite slave on ``fabric_clk`` and the fabric side of the
       handshake.

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_cell``,
``reset_sync``). The layout finds the macros by their instance names
``u_action_store.g_bank[B].g_slice[S].u_sram.u_macro`` and
``u_desc_store.g_copy[K].u_sram.u_macro``.

Scoreboard
----------

The scoreboard is a dependency matrix with one row per context and one column
per table, in the manner of the CDC 6600 scoreboard (see
*6600-style scoreboard and dependency matrix discussion*, the thread's
questions on the dependency matrix and on latches). Unlike the latch circuits
discussed there, every storage element here is a flop with a synchronous
reset, and every loop through the pick is cut by a register.

Each context ``c`` holds the state below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - State
     - Bits
     - Use
   * - ``complete[c]``
     - 64
     - Set for a table when its action word is loaded into the output
       register.
   * - ``issued[c]``
     - 64
     - Set for a table when it is picked.
   * - ``pending[c]``
     - 64
     - Containers owed by actions that have left. The write mask of each
       action word is ORed in, and the vector is cleared when the count
       reaches zero.
   * - ``count[c]``
     - 7
     - Outstanding actions, incremented when an action word leaves and
       decremented by ``dp_done``. It can reach 64, so it needs seven bits.
   * - ``valid[c]``
     - 1
     - The context holds a packet (kept in ``ctx_manager``).

In the pick cycle, slot entry ``f`` names table ``T`` for port ``p``. Its
descriptor gives the predecessor mask ``pred`` and the key-field mask
``key``, and its one-hot id ``hot`` has bit ``T`` set. Context ``c`` is
eligible on port ``p`` when

.. math::

   e_p[c] = run \cdot credit \cdot slot_p \cdot mask[T] \cdot valid[c]
   \cdot \overline{\textstyle\bigvee_t (issued[c][t] \wedge hot[t])}
   \cdot \textstyle\bigwedge_t (complete[c][t] \vee \overline{pred[t]})
   \cdot \overline{\textstyle\bigvee_t (pending[c][t] \wedge key[t])}

where ``run`` is enabled and aligned, ``credit`` is at least two credits
free, ``slot_p`` is the entry's valid bit for port ``p`` (for port 1, also
that the two tables differ), and ``mask`` is ``TABLE_MASK``. Every term
except the per-context vectors comes from a register, so the pick never
waits on a decoder, a gate enable or a macro.

The age matrix holds ``older[i][j]``, set when context ``i`` was admitted
before context ``j``. The matrix is antisymmetric, so only one triangle needs
storing, 24 x 23 / 2 = 276 flops. When context ``c`` is admitted, ``c``
becomes younger than every other context. Port ``p`` grants context ``c``
when

.. math::

   g_p[c] = e_p[c] \cdot \overline{\textstyle\bigvee_{j \ne c} (e_p[j] \wedge older[j][c])}

Each port has its own picker, so both ports can grant one context for two
different tables in the same cycle. On the edge that ends the pick, the
granted context's ``issued`` bit is set from ``hot`` and the grant is
encoded into the request register.

Match pipeline
--------------

Cycles are named from the pick cycle ``F0``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - ``F-2``
     - The slot table reads its entry two cycles ahead of the pick. The two
       table numbers drive the address pins of the two descriptor macros
       directly, and the macros sample them at the end of the cycle.
   * - ``F-1``
     - The descriptors are on ``rd_out``. Each port registers four copies of
       its predecessor mask, key-field mask and one-hot table id, each copy
       serving six contexts, and one copy of the key selectors and target.
   * - ``F0``
     - Eligibility, the age pick and the scoreboard update, in one cycle.
   * - ``F1``
     - The request registers drive ``dp_match0_*`` and ``dp_match1_*``.

When ``mx_frame_start`` is registered at the end of cycle ``S``, frame cycle
0 is in ``F-2`` in cycle ``S + 1`` and its requests leave in ``S + 4``. This
is the four-cycle lead that the interface states.

Action pipeline
---------------

Cycles are named from the cycle ``R`` in which a result is valid at
``mx_result0_*`` or ``mx_result1_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - ``R``
     - The result is registered at the input.
   * - ``R+1``
     - The result is checked, then written to the queue or passed around it
       when the queue is empty. The scoreboard lookup marks a result whose
       table is not outstanding. The queue head drives ``{table[4:0],
       action}`` to the address pins of the four macros of bank
       ``table[5]``, which sample it at the end of the cycle.
   * - ``R+2``
     - The word is on ``rd_out`` (240 ps with derate). The bank mux selects
       the bank read, and the channel register takes the 512 bits with the
       context, table and mark.
   * - ``R+3``
     - The output register at the east edge is loaded, unless the entry is
       marked. On the same edge the scoreboard applies the completion and
       the credit returns.
   * - ``R+4``
     - ``dp_action_*`` is valid.

The latency is four cycles, one less than the limit of five. The queue takes
two results a cycle and pops one.

The macros are the register stage on both paths, and no address register
stands in front of them (DR-1 in :doc:`design_review`). If you add one, the
bank mux works a cycle after ``rd_out`` has moved on to the next read, or to
X after an edge without a read, and an action carries another result's word.
For the same reason, the design never uses ``rd_out`` except in the cycle
right after a read.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 54

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - Action store. Bank ``b`` is word address bit 8 (``table[5]``), and
       slice ``s`` holds bits ``128 s + 127`` to ``128 s`` of the word. One
       read enables the four macros of one bank.
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - Descriptors, one copy per match port. Both copies are written
       together, and either copy can be read back.

The action store was planned on four ``fakeram7_256x256`` macros, a shape
that the current memory release withdraws. Eight 256x128 macros give the same
capacity (8 x 256 x 128 = 4 x 256 x 256 = 512 x 512 bits) and about the same
area (11,236 against 11,172 um2). The price is the bank mux in ``R+2``. Ten
macros are placed, against a limit of twelve.

``make kit`` builds the kit's macro lists at build time without
``fakeram7_256x256``. A project check fails when that shape appears in any
netlist or layout.

The kit's simulation model of the 256x128 ORs every write into memory, and
the 64x256 has an empty stub. You therefore simulate with the project's own
models (``models/fakeram_256x128.v`` and ``models/fakeram7_64x256.v``). They
overwrite on a write, drive X on ``rd_out`` after an edge with ``ce_in``
low, and return X for an unknown address. Sign-off names them as the macros'
models.

The fakeram views have one typical Liberty each (0.7 V, 25 C) and no corner
variants. Every figure in this document or in a run that rests on them is an
estimate. That includes macro timing at SS and FF, macro power and the IR
drop.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.111 ns
     - Everything except the fabric side of the program port.
   * - ``fabric_clk``
     - 3.33 ns
     - ``ahb_slave`` and the fabric side of the handshake. Asynchronous to
       ``core_clk``.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` at 1.

``core_rst_n`` is asynchronous at the port. ``reset_sync`` synchronizes it
with two flops to the active-high ``rst``, which every core flop uses as a
synchronous reset or not at all. The reset must be held for at least four
cycles so that every gated flop sees reset edges. When ``rst`` ends, the core
drains for 128 cycles. During reset and drain ``core_ready`` is 0, so
``pd_admit_ready`` is 0, results and completions are ignored and program
accesses are answered with ERROR.

``ahb_hresetn`` is the bus's ``HRESETn``. It is released synchronously to
``fabric_clk`` and used directly as a synchronous reset, so the slave leaves
reset on the same edge as the bus master. It clears only the bus-facing
state.

A program access crosses to the core over one four-phase request and
acknowledge handshake with two-flop ``sync_cell`` synchronizers. The command
is held stable while the request is high, and the response while the
acknowledge is high. The synchronizers, the held command and the response
registers take no reset, and the core-side responder stays outside the core
reset. This way a reset of either side alone never leaves half a command or
a stalled bus. Crossing paths are bounded with ``set_max_delay`` of at most
1.111 ns.

Clock gates are the kit's ICG (``ICGx2_ASAP7_75t_R``) behind
``clock_gate``, with SE tied to ``scan_en``, so every gate is open in shift.
The coarse gates are listed below. Each sits within two or three cells of the
clock root and takes its enable straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Coarse gate
     - Count
     - Open while
   * - Context
     - 32
     - The context is valid, is offered for the next admission while the
       match clock runs, or retired in the previous cycle (which clears
       it, so a free context is always clean).
   * - Match path
     - 1
     - Any context is valid. The age matrix and the packet tags run on
       this clock too.
   * - Action path
     - 1
     - A result is in ``R``, in the queue or in ``R+1`` to ``R+3``, or the
       output valid must fall.
   * - Loader
     - 1
     - A program access is in progress. The slot table entries run on this
       clock.

Every coarse gate is forced open while ``rst`` is asserted, because its
enable flop takes ``rst`` into its next value. Without this the gated flops
would see no edge in reset and start from random values. Synthesis adds fine
gates below the coarse ones from the load enables of ordinary registers.
Their enables include the synchronous reset, so they are open in reset too.
The pick never waits for a gate enable.

Full scan uses ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The RTL
declares them with the outputs tied low, and the chains are stitched by
location after global placement. Chains 0 to 6 hold the ``core_clk`` flops.
Chain 7 holds the ``fabric_clk`` flops only, so no chain mixes clocks.

Floorplan
---------

The outline is a rectangle of 1.5:1 with the long edge east, sized from a
starting utilization of 53% of cells and macros. It is fixed at RTL freeze
from the trial placement. The starting estimate is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - um2
   * - Action macros
     - 8 x 16.72 x 84
     - 11,236
   * - Descriptor macros
     - 2 x 33.25 x 46.8
     - 3,112
   * - Flops as scan flops (``SDFHx1``, 0.36 um2)
     - 10,000 x 0.36
     - 3,600
   * - Logic cells
     - 25,000 x 0.1
     - 2,500
   * - Core at 53%
     - 20,450 / 0.53
     - 38,600

With an aspect of 1.5, 38,600 um2 gives a core of about 160 um east-west by
240 um north-south.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - North-east corner
     - The action store, a 2 x 4 array of about 89 x 172 um, flush with the
       north edge and 15 um from the east edge. Bank 0 is the north row and
       bank 1 the south row. From west to east, slices 0 and 1 face each
       other across a 10 um channel, slices 1 and 2 stand back to back, and
       slices 2 and 3 face each other across a second channel. Each channel
       holds the bank mux and the channel register of its two slices, so
       both banks of a slice meet in one channel.
   * - East strip
     - The 15 um strip east of the array holds the output registers beside
       the ``dp_action_*`` pins.
   * - West of the array
     - The action queue, under the ``mx_`` pins.
   * - South-west
     - The two descriptor macros, stacked against the west edge and
       mirrored so that their pins face east.
   * - South band
     - The scoreboard and the age pickers, between the descriptor macros
       and the east edge, under the array.
   * - West column
     - The AHB slave, the handshake and the loader, under the ``ahb_`` and
       ``pd_`` pins, north of the descriptor macros.

Pins sit on M4 and M6 on the east and west edges and on M5 and M7 on the
north and south edges. The table gives the tracks that each pin span offers
on its two layers (M4 and M5 at 0.048 um, M6 and M7 at 0.064 um).

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 12 14 12

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Tracks
     - Tracks per pin
   * - East, beside the array
     - ``dp_action_*``
     - 524
     - 172
     - 3,583 + 2,687
     - 12
   * - East, south of the array
     - ``dp_match*``, ``dp_done_*``, ``dp_admit_*``, ``dp_retire_*``
     - 186
     - 68
     - 1,416 + 1,062
     - 13
   * - North, west of the array
     - ``mx_result0_*``, ``mx_result1_*``, ``mx_frame_start``
     - 31
     - 56
     - 1,166 + 875
     - 66
   * - West, north of the descriptor macros
     - ``pd_*``, ``ahb_*``, ``fabric_clk``
     - 110
     - 140
     - 2,916 + 2,187
     - 46
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 19
     - 160
     - 3,333 + 2,500
     - 307

The tightest span leaves twelve tracks for every pin, so pin access is not a
constraint.

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has
rails on M1 and M2 under every row, straps on M5 and M6, and a mesh on M7,
M8 and M9, with the block's supply pins on M9. Extra M5 straps over each
macro reach its M4 supply pins. The chip feeds each rail from bumps on a
50 um grid, so sign-off feeds the block at those points on M9 rather than
along every strap.

The channels leave rows of about 6 um after the macro halos, and the east
strip rows of about 13 um. The tap step places no taps in rows that narrow,
so the floorplan script places tap cells in every channel and strip row at
most 25 um apart.

Sizes and margins
-----------------

Registers
~~~~~~~~~

The table estimates the flops of each unit at 24 contexts from its main
registers. These are estimates made before synthesis, which reports the real
counts.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Main registers
     - Flops (estimate)
   * - ``ctx_manager``
     - age matrix 276, tags 24 x 16, valid 24, admit and retire outputs
       2 x 22, gate enables 25, drain counter 8
     - 760
   * - ``slot_table``
     - 32 entries x 14, frame counter and alignment 10, lookahead 14
     - 470
   * - ``desc_store``
     - 2 ports x 4 copies x (64 + 64 + 64), selectors and target 2 x 56,
       ids and valids 16
     - 1,660
   * - ``scoreboard``
     - 24 x (64 + 64 + 64 + 7), request registers 2 x 68, completion input 6
     - 4,920
   * - ``action_queue``
     - queue 32 x 15, inputs 2 x 15, pointers and count 16, credits 7
     - 530
   * - ``action_store``
     - channel register 512 + 13, output register 512 + 12
     - 1,050
   * - ``prog_loader``
     - staging 256, registers 79, handshake and response 36, control 80
     - 450
   * - ``ahb_slave``
     - address phase 18, command 49, response 36, control 7
     - 110
   * - Total
     -
     - 9,950

Each context costs about 230 flops (199 in the scoreboard, its tag, valid
bit and age row). The range of 16 to 32 contexts therefore spans about 8,100
to 11,900 flops. With about 25,000 logic cells at 24 contexts the block comes
to about 35,000 cells, so the first synthesis decides how far ``CONTEXTS``
can rise toward the target of 50,000 cells.

Action path in R+2
~~~~~~~~~~~~~~~~~~

The budget is the period less the setup uncertainty, 1,111 - 33 = 1,078 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Macro clock to ``rd_out`` (218 ps in the kit's Liberty, with derate)
     - 240
   * - Wire from the macro pin into the channel, up to about 45 um on M4
     - 20
   * - Bank mux, one AO22 at SS, select from a register
     - 40
   * - Channel register setup
     - 30
   * - Clock skew between macro and register
     - 50
   * - Total
     - 380
   * - Margin
     - 698

The margin is large, so the channel register can sit anywhere along its
channel. The stage that follows (``R+3``) carries the word about 70 um from
the west channel to the east strip, and the write mask about 100 um to the
scoreboard, both with ample time.

Pick cycle
~~~~~~~~~~

The pick, counted in levels of simple gates from the ``F-1`` copy registers
to the ``issued`` registers, is estimated below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Levels
   * - Copy register clock to output
     - 2
   * - Per-bit terms (``issued & hot``, ``complete | ~pred``,
       ``pending & key``)
     - 1
   * - One-hot AND-OR and mask reductions over 64 bits
     - 6
   * - Combining the seven terms
     - 3
   * - Age reduction over the other 23 contexts and the grant
     - 7
   * - Grant fan-out to the 64 ``issued`` bits of the context
     - 2
   * - ``issued`` next value and register setup
     - 3
   * - Total
     - 24

At about 30 ps a level at SS the pick takes about 720 ps, which leaves about
350 ps of the 1,078 ps. The replication keeps the fan-out inside the cone
low. Each copy bit drives six contexts, that is 12 loads for a one-hot bit
(check and update) and 6 for a mask bit, against about 48 for one
unreplicated one-hot id. The pick cone may use LVT cells.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

A credit is held from the pick cycle until the cycle in which its action
word is loaded into the output register. That round trip is the crossbar
latency, from the request at ``dp_match`` to the result at ``mx_result``,
plus five cycles of the engine's own (``F0`` and ``R`` to ``R+3``). To issue two matches
every cycle, twice the round trip must be in flight. With 32 credits the
ports run at full rate up to a 16-cycle round trip, which is a crossbar
latency of 11 cycles. Beyond it the two ports together issue about 32
matches per round trip. At the crossbar's stated limit of 100 cycles that is
about 0.3 matches a cycle.

Each match ends in one action word, and the store gives one word a cycle.
Two matches a cycle can therefore be sustained only in bursts, which the
32-entry queue absorbs. Over a long run the engine completes at most one
table a cycle, so a program at one packet every 12 cycles can apply at most
12 tables per packet on average. At one match a cycle, 32 credits cover a
round trip of 32 cycles, which is a crossbar latency of 27 cycles.

A context stays occupied for the residence of its packet, so 24 contexts at
one packet every 12 cycles carry programs of up to 24 x 12 = 288 cycles. The
engine's own share of that is about five cycles (see :doc:`interface`). With
16 or 32 contexts the limit is 192 or 384 cycles.

Drain
~~~~~

The crossbar answers a request within 100 cycles, and the datapath completes
an action within 100 cycles. After a core reset the core drains for 128
cycles from the end of the synchronized reset, which itself lasts at least
four cycles with no output. A result or completion of a packet from before
the reset therefore arrives about 30 cycles or more before any context can be
valid again.

IR drop
~~~~~~~

The IR analysis counts 3 mW for each macro, as if every macro were read
every cycle, because a program can put every action in one bank. Ten macros
draw 30 mW, which at 0.63 V is 30 / 0.63 = 48 mA on each rail. The limit of
2.5% is 16 mV per rail, so the macros alone may see no more than 16 / 48 =
0.33 ohm of effective grid resistance from the feed points. Eight of the
macros, 38 mA, sit in the north-east array, so the M9 feed points over the
array carry most of it. The standard cells add their own current, taken from
the workload activity in the power analysis. These figures rest on the
fakeram views and are estimates.
