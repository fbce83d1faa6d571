Issue engine specification
==========================

The issue engine is the control half of one match-action processor. It holds
``CONTEXTS`` packet contexts (32 in this build, 16 to 32 accepted) and the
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

``CONTEXTS`` defaults to 32 in the RTL, and the build takes it from there.
The first synthesis gave 37,930 cells at 24 contexts and 49,913 at 32, and
32 is the count nearest the planned 50,000 cells. Every figure below is for
32 contexts unless a row says otherwise.

.. _spec-units:

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ``ctx_manager``
     - Admits and retires packets over valid/ready, keeps the free list, the
       packet tags and the age matrix, drives the context and match path
       gate enables, and runs the drain after a core reset.
   * - ``slot_table``
     - Holds the 32 slot entries, counts the frame cycle, aligns the count
       to ``mx_frame_start`` and reads the entry two cycles ahead of the
       pick.
   * - ``desc_store``
     - Holds the two descriptor copies (one per match port) and registers
       the replicated masks and one-hot table ids for the pick.
   * - ``scoreboard``
     - Holds the per-context completion, issued and pending-write vectors
       and the outstanding-action counts, forms eligibility, runs the two
       age pickers and holds the request registers.
   * - ``action_queue``
     - Registers both result inputs, checks them, queues them (128
       entries) behind a head register, and keeps the 131 match credits.
   * - ``action_store``
     - Holds the 512 action words of 512 bits on eight macros, with the
       bank mux, the channel register, the completion registers and the
       output register. It drives the action path gate.
   * - ``prog_loader``
     - Core side of the program port. It holds the control and status
       registers, stages SRAM writes, answers the handshake and drives the
       loader gate.
   * - ``ahb_slave``
     - AHB-Lite slave on ``fabric_clk`` and the fabric side of the
       handshake.

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_cell``,
``reset_sync``). The layout finds the macros by their instance names
``u_action_store.g_bank[B].g_slice[S].u_sram.u_macro`` and
``u_desc_store.g_copy[K].u_sram.u_macro``.

.. _spec-scoreboard:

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

   e_p[c] = valid[c]
   \cdot \overline{\textstyle\bigvee_t (issued[c][t] \wedge hot[t])}
   \cdot \textstyle\bigwedge_t (complete[c][t] \vee \overline{pred[t]})
   \cdot \overline{\textstyle\bigvee_t (pending[c][t] \wedge key[t])}

The age matrix holds ``older[i][j]``, set when context ``i`` was admitted
before context ``j``. Port ``p`` grants context ``c`` when

.. math::

   g_p[c] = e_p[c] \cdot \overline{\textstyle\bigvee_{j \ne c} (e_p[j] \wedge older[j][c])}

and the grant is taken when the port is qualified,

.. math::

   q_p = run \cdot credit \cdot slot_p \cdot mask[T]

where ``run`` is enabled and aligned, ``credit`` is the registered credit
flag (see :ref:`spec-credits`), ``slot_p`` is the entry's valid bit for port
``p`` (for port 1, also that the two tables differ), and ``mask`` is
``TABLE_MASK``. The qualifier is the same for every context of a port, so it
is applied after the age pick, where it does not lengthen the pick. On the
edge that ends the pick, the granted context's ``issued`` bits are set from
``hot`` and the grant is encoded into the request register. Every term comes
from a register, so the pick never waits on a decoder, a gate enable or a
macro.

Each port has its own picker, so both ports can grant one context for two
different tables in the same cycle.

The matrix is antisymmetric, so only one triangle is stored, 32 x 31 / 2 =
496 flops. The context offered for the next admission is made younger than
every other context in every cycle in which it is offered, on the match path
clock, so the matrix never waits for the handshake. A free context is never
eligible, so its pairs are never read. A pair that an offer into an empty
engine misses, while the match path clock is stopped, is written again when
its other context is admitted.

.. _spec-match-pipeline:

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
     - The descriptors are on ``rd_out``. Each port registers six copies of
       its predecessor mask, key-field mask and one-hot table id, each copy
       serving six contexts (the last serves the remainder), and one copy of the key
       selectors and target.
   * - ``F0``
     - Eligibility, the age pick and the scoreboard update, in one cycle.
   * - ``F1``
     - The request registers drive ``dp_match0_*`` and ``dp_match1_*``.

The number of copies is ``CONTEXTS`` / 6 rounded up, so a 24-context build
has four. When ``mx_frame_start`` is registered at the end of cycle ``S``,
frame cycle 0 is in ``F-2`` in cycle ``S + 1`` and its requests leave in
``S + 4``. This is the four-cycle lead that the interface states.

.. _spec-action-pipeline:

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
     - The result is registered at the input. Its context and table are
       decoded to one-hot there, and the macro address ``{table[4:0],
       action}`` and bank bit ``table[5]`` are registered once for each
       bank.
   * - ``R+1``
     - The context is checked against the valid bits through its one-hot
       copy, and the scoreboard lookup marks a result whose table is not
       outstanding. The result is written to the queue. Each bank's address
       pins are driven by that bank's copy in the head register, or by the
       incoming result's copy for that bank when the queue holds nothing.
       The macros sample the address at the end of the cycle.
   * - ``R+2``
     - The word is on ``rd_out`` (240 ps with derate, estimate). The bank
       mux selects the bank read, and the channel register takes the 512
       bits with the context, table and mark. On the same edge the
       completion registers take the context as one-hot, the table as
       one-hot and six copies of the write mask, and the credit return is
       registered.
   * - ``R+3``
     - The output register at the east edge is loaded, unless the entry is
       marked. On the same edge the scoreboard applies the completion from
       the completion registers and the free-credit count rises.
   * - ``R+4``
     - ``dp_action_*`` is valid.

The latency is four cycles, one less than the limit of five. The queue takes
two results a cycle and pops one.

The queue keeps its oldest stored entry in a head register. The head is
refilled one cycle ahead, from storage or straight from an incoming result,
and holds its own copy of the address and read enable for each bank. A
macro address therefore leaves a register through a choice of three
registered sources (the bank's head copy, or the bank copy of either input),
and no single gate drives the pins of all eight macros. The head register
replaces logic and not a cycle.

The completion registers serve the scoreboard the way the descriptor copies
serve the pick. The one-hot context carries the valid bit, so no single flop
fans out to every context row, and each write-mask copy feeds six contexts.

The macros are the register stage on both paths, and no address register
stands between the head and the macros (DR-1 in :doc:`design_review`). If
you add one, the bank mux works a cycle after ``rd_out`` has moved on to the
next read, or to X after an edge without a read, and an action carries
another result's word. For the same reason, the design never uses ``rd_out``
except in the cycle right after a read.

.. _spec-memories:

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
variants. Every figure in this document that rests on them is marked as an
estimate. That includes macro timing at SS and FF, every path through a
macro, macro power and the IR drop. The sizes come from the views' abstracts,
and the floorplan is built on them.

.. _spec-clocks:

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

.. _spec-bus-reset:

Bus reset and the stale acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bus reset can cut a transfer while the core is still carrying out its
command, and the core can then acknowledge that command after the reset.
The slave must not take this acknowledge for that of the next transfer. As
:doc:`interface` states, the slave holds the next request until its
synchronized acknowledge has been low for four ``fabric_clk`` cycles. The
reset clears the count, so the next request rises on the fifth fabric edge
after the reset at the earliest. An acknowledge seen on any of those edges
starts the count again.

The table counts from the fabric edge that samples ``ahb_hresetn`` low, on
which the request falls.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Latest, after the reset edge
   * - The core still sees the request through its two-flop synchronizer
     - two core cycles (2.2 ns)
   * - The old command's acknowledge rises, on one of those core edges
     - 2.2 ns
   * - The first flop of the fabric synchronizer takes it
     - first fabric edge (3.33 ns)
   * - The second flop shows it to the count
     - second fabric edge
   * - The count sees it and starts again
     - third fabric edge
   * - The count reaches four without it
     - fourth fabric edge

An old acknowledge is therefore seen on the third edge at the latest, and
the count runs to the fourth, which leaves one fabric cycle of margin. The
length of the command does not add to this, because every step of the
core-side responder, the acknowledge included, waits on the synchronized
request. The slowest command, a memory read, is acknowledged on the third
core edge that sees the request. If the request falls before then, the read
ends without an acknowledge. Otherwise its acknowledge rises within the
first two rows of the table. An acknowledge that is already high at the
reset falls within three core cycles and holds the count at zero only until
it has passed the synchronizer.

The wait makes the first transfer after a cut longer than one on an idle
bus, up to the bound that :doc:`interface` gives (AHB timing).
``test=ahb_reset`` cuts descriptor and action reads and slot writes with a
reset of one fabric cycle on every edge from the request edge to past
the end of the transfer, at four phases of ``fabric_clk`` a quarter of a core
period apart, and drives the next transfer's address phase on the first edge
after the reset. Every next read returns its own word, and every next write
reads back. The next data phase takes 9 to 11 fabric cycles, against 6 on an
idle bus. The 12 cycles of the bound need the acknowledge to fall within
3 ps after a fabric edge (three core cycles less one fabric cycle), a phase
that these runs do not reach.

.. _spec-clock-gates:

Clock gates
~~~~~~~~~~~

Coarse gates are the kit's ICG (``ICGx2_ASAP7_75t_R``) behind
``clock_gate``, with SE tied to ``scan_en``, so every gate is open in shift.
Each takes its enable straight from a flop, which is loaded one cycle ahead
of the work it opens for.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 36

   * - Coarse gate
     - Count
     - Open while
     - Clocks
   * - Context
     - 32
     - The context is valid, in the cycle after it retires, and while it is
       offered for the next admission if the match path clock runs.
     - The context's ``issued``, ``complete``, ``pending`` and ``count``.
   * - Match path
     - 1
     - Any context is valid, in the cycle after a handshake, and for one
       cycle after the last context retires.
     - The age matrix, the packet tags, the descriptor copies and the
       request fields.
   * - Action path
     - 1
     - A result arrives at the port, waits at the input or in the queue, or
       is in ``R+2`` or ``R+3``.
     - The queue, the head register, the read and channel stages, the
       completion registers and the output word.
   * - Loader
     - 1
     - A program access arrives over the handshake or is in progress.
     - The slot entries, the staging register and the loader's registers.

Every coarse gate is forced open while ``rst`` is asserted, because its
enable flop takes ``rst`` into its next value. Without this the gated flops
would see no edge in reset and start from random values. The cycle after
retirement clears the context's rows, so a free context is always clean and
needs no clock. In an empty engine the match path clock is stopped, and the
first pick of a new context comes two cycles later than usual, by which time
its own valid bit holds its gate open. The cycle after the last retirement
lets the descriptor read already in flight land. The output valid bit runs
on the free clock, so that it falls even while the action path gate is
closed.

Synthesis adds fine gates (``ICGx1_ASAP7_75t_R``) below the coarse ones from
the load enables of ordinary registers. Their enables include the
synchronous reset, so they are open in reset too. The pick never waits for a
gate enable. In the synthesis of commit ``b5b8e83`` the figures are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Coarse gates
     - 35
   * - Fine gates
     - 1,020
   * - Flops directly behind a coarse gate
     - 7,474
   * - Flops behind a fine gate
     - 5,745
   * - Flops behind a gate, of 13,372
     - 13,219 (98.9%)
   * - Idle standard-cell power as a share of full load, SS, no parasitics
     - 4.21% (estimate)

The 153 flops on the free clock are the context and pipeline valid bits,
the gate enables, the offered context, the drain counter, the error and
frame bits, the synchronizers, the credit count and the bus side.

.. _spec-clock-tree:

Clock tree
~~~~~~~~~~

``core_clk`` reaches every coarse gate within three cells of the port, so
that idle gating stops the contexts and pipelines near the root. The tree
has three parts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Built as
   * - Trunk
     - The port drives one root buffer. The root drives a buffer for each
       86 um tile of coarse gates, and each coarse gate hangs on its
       tile's buffer, two cells below the port. The same root drives the
       free-running tree.
   * - Gated subtrees
     - Below each coarse gate the tree builder balances its registers and
       fine gates. A chain of buffers right after the gate brings the
       mean arrival of its registers back to the tree's common latency at
       SS, so the chain is gated with the registers it delays.
   * - Free-running tree
     - The registers on the free clock, the fine gates on it and the SRAM
       clock buffers. A leaf that drives flops alone, four pins or fewer,
       joins the nearest leaf within 40 um whose output arrives within
       8 ps of its own, so the trunk holds no leaf for one or two
       scattered flops. It must hold at most 62 buffers, the SRAM buffers
       aside; release 2.0 has 79 (``runs/release_2_0.rst``).

Fine gates clock about six registers each, often spread over a whole unit.
Each is a leaf of the tree and drives its registers itself, as ``ICGx2``
where they span up to 12 um (x plus y), ``ICGx3`` up to 30 um and
``ICGx4`` up to 60 um. A fine gate whose registers span more keeps a tree
below it. Built with a tree of its own below each fine gate, the action
store's registers spread over 190 ps at FF, which the tree builder could
not balance, and their hold repair took thousands of buffers
(``runs/repair_causes.rst``).

A coarse gate's enable comes straight from a flop that is clocked at the
full latency, while the gate itself sees the clock about 250 ps earlier.
The enable path therefore loses that much of the period, and it must still
meet setup at the gate's own arrival. ``make gate-enables`` reports each
enable's setup slack at SS on the final layout, and the pick's latest path
with the count of hold cells on it, which must be zero. The SRAM clock pins
are taken off the register tree before it is built and hang on buffers
beside the macros, fed from the nearest free leaf's input.

Clock slew at the registers must stay within 45 ps at TT, the limit that
sign-off applies being 60 ps. A fine gate drives its registers over its
own wire, and a wide leaf can exceed that aim: the routed ECO gives any
clock gate whose registers see more than 57 ps of clock slew at SS the
first of ``ICGx4`` in LVT, ``ICGx5`` and ``ICGx5`` in LVT that brings them
within it (five gates in release 2.0, ``clockgate$_565`` among them, whose
six registers span 52 um).

.. _spec-scan:

Scan
~~~~

Full scan uses ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The RTL
declares them with the outputs tied low. Every flop is swapped for its scan
twin at the floorplan, and the chains are stitched by location after global
placement. Chains 0 to 6 hold the ``core_clk`` flops in balanced lengths,
and chain 7 holds the 109 ``fabric_clk`` flops only, so no chain mixes
clocks. The current netlist gives core chains of 2,101 or 2,102 flops.

Once the clock tree is built, each chain is stitched again, coarse gate by
coarse gate and, under each gate, in the order of the tree's leaves, so
that it enters and leaves each gate's subtree and each leaf once. A fine
gate that is a leaf counts as part of the leaf net above it. In shift every
gate is open, and a link between two gates' subtrees sees their skew and
needs hold buffers, while a link inside one leaf does not. A link longer
than 40 um, as where a chain passes from one gate's registers to the next
gate's, is driven by a ``BUFx4`` beside its flop, since a scan flop's
``QN`` alone gave such a link 334 ps of slew at SS. Each chain keeps its
flops and its ports.

.. _spec-repair:

Timing repair
~~~~~~~~~~~~~

Each repair runs where the parasitics show the need it answers.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Stage
     - Repair
     - Reason
   * - Placement
     - Slew, capacitance and fanout, with the slew limit held at 250 ps
       for the repair alone
     - Extraction adds to the placement estimate on long nets.
   * - Clock tree
     - The tree's cells are legalized first, then setup is repaired. No
       hold repair.
     - Timed before legalization, clock buffers stood up to 100 um from
       their sites, and the stage's hold pass began at -251.9 ps against
       about -60 ps on the legal tree.
   * - Global route
     - Setup, with the repair's own hold step to no margin. The kit's
       delay cells (``HB1xp67`` to ``HB4xp67``) are free for it.
     - A pass for 5 ps more put in 1,782 buffers for 118 endpoints.
   * - Routed ECO
     - A buffer beside each scan flop for its loads beyond 50 um, slew
       and capacitance with 20% in hand, setup with 5 ps in hand, hold in
       both modes to 8 ps with 30 ps of setup kept and the delay cells
       free, then slew again with 30% in hand. Each hold pass repairs
       only the ends that miss the margin, and after the functional pass
       each hold buffer goes where the hold slack through it, less its own
       delay, keeps 12 ps. Port paths get 6 ps more hold. Late port
       registers get LVT clock gates and move one buffer up their branch,
       and clock gates with slow edges a stronger cell.
     - Extracted parasitics show the real need. Sign-off's aim is 5 ps of
       hold at FF after the 8 ps uncertainty, and it read 2 ps less than
       this stage. A top's flat timing can read up to 6 ps less at the
       ports. The scan flops may not be resized, and the nets that hold
       repair changes are estimated here and read up to a quarter more
       slew once routed. The repair reaches its margin in steps of 13 to
       57 ps at FF and pads ends that meet it unless told not to, which
       in layout M left 2,142 hold buffers where about 400 do.

The port budgets count from the register nearest the mean clock arrival
at the time the constraints are read. Every stage that times the built
tree therefore reads them once the wires are estimated or extracted, and
logs the register it counts from. Read before any wire, as they were up to
layout M, the budgets counted from a register 22 ps early at FF against
the routed mean, which added 22 ps to the hold need of every input path at
the ECO.

Hold repair keeps 30 ps of setup, so that no hold cell goes on a wire whose
late path it would break. Where a hold-critical register and a late path
meet at one gate before a ``D`` pin, the delay belongs on the
hold-critical input, not on the shared wire. The nets into the
scoreboard's ``issued`` registers, where the pick's latest paths end, are
held through the hold repair for that reason, so the pick takes no hold
cell. ``runs/repair_causes.rst``
gives each class of repair cell in release 1.2 against the need without
it, and ``runs/release_2_0.rst`` the same for release 2.0.

.. _spec-exceptions:

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold ten exceptions, all for asynchronous inputs, the
handshake between the clocks and the scan ports outside shift. The table
gives the endpoints that each one covers on the routed netlist of release
1.0 (layout J), as ``scripts/exception_report.py`` counts them. Their sum over both modes,
8,088, is sign-off's count of excepted endpoints.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Exception
     - Mode
     - Endpoints
     - What they are, and the reason
   * - ``set_max_delay 1111`` from ``scan_in``
     - func
     - 8
     - The SI pins of the eight chain heads. The tester drives ``scan_in``
       only in shift.
   * - ``set_false_path -hold`` from ``scan_in``
     - func
     - 8
     - The same eight pins. The tester holds ``scan_in`` static outside
       shift.
   * - ``set_max_delay 1111`` to ``scan_out``
     - func
     - 8
     - The eight ``scan_out`` ports. The tester reads them only in shift.
   * - ``set_false_path -hold`` to ``scan_out``
     - func
     - 8
     - The same eight ports, for the same reason.
   * - ``set_max_delay 1111`` from ``core_rst_n``
     - func, shift
     - 1 in each
     - The first stage of ``reset_sync``. The reset is asynchronous at the
       port.
   * - ``set_false_path -hold`` from ``core_rst_n``
     - func, shift
     - 1 in each
     - The same pin, which has no hold relation to the port.
   * - ``set_max_delay 1111`` from ``fabric_clk`` to ``core_clk``
     - func, shift
     - 1,976 in each
     - The request's synchronizer, and every pin that the held command
       (address, write data, write flag) reaches in the core: the SRAMs'
       write data (1,088), address (76) and enables (16), the slot table
       (448), the loader's registers (341) and seven more. The clocks are
       asynchronous, and the handshake holds the command stable from before
       the synchronized request until the acknowledge falls.
   * - ``set_max_delay 1111`` from ``core_clk`` to ``fabric_clk``
     - func, shift
     - 37 in each
     - The ``ahb_slave`` registers that take the acknowledge's synchronizer
       and the held response. The response is held stable in the same way.
   * - ``set_false_path -hold`` from ``fabric_clk`` to ``core_clk``
     - func, shift
     - 1,976 in each
     - The endpoints of the bound into the core. The asynchronous clocks
       have no hold relation.
   * - ``set_false_path -hold`` from ``core_clk`` to ``fabric_clk``
     - func, shift
     - 37 in each
     - The endpoints of the bound back, for the same reason.

In shift the two clocks come from the tester at 10 ns with no stated phase
relation, so the crossing exceptions stay. No shift path crosses them,
because no chain mixes the clocks. Sign-off reports twelve exceptions where
the constraints hold ten. The two more are most likely the case analysis on
``scan_en`` in each mode, which this count does not include.

.. _spec-floorplan:

Floorplan
---------

The outline is a rectangle with the long edge east, sized from a starting
utilization of 53% of cells and macros at an aspect of 1.5 north-south over
east-west, and frozen from the trial placement at 32 contexts.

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
   * - Cells of the trial netlist, every flop at its scan twin's size
     -
     - 9,087
   * - Core at 53%
     - 23,435 / 0.53
     - 44,217

That gives a core of 171.7 um east-west by 257.0 um north-south. The width is
snapped to the 0.054 um site and the height to 2.16 um, the common step of
rows and M4 tracks, so a macro flush with the north edge has its M4 pins on
tracks. The frozen core is 171.666 x 257.040 um, and the die adds 2.16 um on
every side (175.986 x 261.360 um). The current netlist has 9,170 um2 of cells
on the same count and fills 53.3% of the core. The first layout placed at
54.3% and reached 57.2% after the repairs on the global routes.

Coordinates below are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Action array
     - The action store, a 2 x 4 array of 89.08 x 172.56 um from (69.714,
       86.640) to (158.794, 259.200), flush with the north edge of the core
       and 15.032 um from its east edge. Bank 0 is the north row and bank 1
       the south row, 4.56 um apart. From west to east, slices 0 and 1 face
       each other across a 10.01 um channel, slices 1 and 2 stand back to
       back 2.18 um apart, and slices 2 and 3 face each other across a
       second 10.01 um channel. Slices 0 and 2 are mirrored (``MY``) so
       that every macro's pins face its channel, and both banks of a slice
       meet in one channel.
   * - Channels
     - A fence 6.01 um wide, the channel less the 2 um halos, along the
       full height of the array. The west channel holds the 256 bits of
       ``channel_word_q`` of slices 0 and 1 with their bank muxes, and the
       east channel those of slices 2 and 3.
   * - East strip
     - A fence 13.03 um wide, the strip less the halo, from the array's
       south edge to the north edge. It holds the 524 output registers
       (``out_word_q``, ``out_context_q``, ``out_table_q``,
       ``out_valid_q``) beside the ``dp_action_*`` pins, with their
       output inverters and port buffers.
   * - Descriptor copies
     - Copy 0 at (2.160, 2.160) and copy 1 at (2.160, 51.840), stacked
       against the west edge from the south corner, 2.88 um apart and
       mirrored so that their pins face east.
   * - Cells added by the flow
     - A buffer, tree leaf or gate whose loads all lie in one fence joins
       that fence before each legalization, because the placer keeps every
       other cell out of a fence.
   * - Everything else
     - Placed by global placement at a target density of 0.62 in the area
       west and south of the array.

Pins sit on M4 and M6 on the east and west edges and on M5 and M7 on the
north and south edges, at least two tracks apart. Release 1.0 placed them by
region, each neighbour's ports on its span of the edge below, beside their
logic. Every later release takes each pin's layer and shape from
``flow/pins.txt``, written by ``scripts/pin_table.py`` from release 1.2's
final DEF, so that the 48 places of the chip keep their wiring. The table gives the tracks
that each pin span offers on its two layers (M4 and M5 at 0.048 um, M6 and M7
at 0.064 um).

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
     - 172.56
     - 3,595 + 2,696
     - 12
   * - East, south of the array
     - ``dp_match*``, ``dp_done_*``, ``dp_admit_*``, ``dp_retire_*``
     - 186
     - 82.48
     - 1,718 + 1,288
     - 16
   * - North, west of the array
     - ``mx_result0_*``, ``mx_result1_*``, ``mx_frame_start``
     - 31
     - 65.55
     - 1,365 + 1,024
     - 77
   * - West, north of the descriptor copies
     - ``pd_*``, ``ahb_*``, ``fabric_clk``
     - 110
     - 158.56
     - 3,303 + 2,477
     - 52
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 19
     - 171.67
     - 3,576 + 2,682
     - 329

The tightest span leaves twelve tracks for every pin, so pin access is not a
constraint. Each span stops 2 um short of the array or the descriptor copies.

Signals route on M2 to M7 (clocks on M4 to M7), and M8 and M9 carry power
only. The grid has rails on M1 and M2 under every row, straps on M5 and M6 at
a 5.4 um pitch, M7 at 10.8 um, and M8 and M9 at 10 um, with the block's
supply pins on M9. Extra M5 straps at a 2.7 um pitch over each macro reach
its M4 supply pins. The chip feeds each rail from bumps on a 50 um grid, the
two rails offset by 25 um, so sign-off feeds the block at those points on M9
rather than along every strap. The grid step writes the points (105 on VDD
and 90 on VSS, three along each M9 strap under a 16 um pad), and
``signoff/power_sources.toml`` holds a copy that sign-off compares with them.

Every site is within 25 um of a tap in its own row. The tap step also puts
a tap cell at both ends of every row as its end cap, so each channel and
strip row has a tap at each end. The floorplan script then adds taps to any
channel or strip row whose taps stand more than 25 um apart. In the frozen
floorplan it adds none, and the widest gap in the channel and strip rows is
12.9 um.

.. _spec-spares:

Spare cells
-----------

The engine is placed 48 times, and a fix found after tape-out is made in the
metal layers alone, on spare cells that the base layers already hold. From
release 1.1 the layout places groups of spare cells. The RTL and the
synthesized netlist do not change: the spares come in with the layout, in the
spare stage between detailed placement and the clock tree
(``flow/spares.tcl``, with the plan's numbers in ``flow/spare_plan.tcl``).

One group
~~~~~~~~~

A fix to this logic most often adds a term to an enable, a select or a
flag, inverts or delays a condition, adds a state bit, or stops a clock. The
synthesized netlist is 94% RVT, so every spare is RVT, and each kind is at
the drive of the cells that synthesis chose around it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Cell
     - Count
     - Why
   * - ``SDFHx1``
     - 2
     - A state bit or a register stage, as scan flops like every other
       flop, so that a fix keeps the netlist's only flop type.
   * - ``ICGx1``
     - 1
     - The synthesis clock gate, for a fix that must stop a register's
       clock or give a spare flop a gated clock of its own.
   * - ``NAND2x1``
     - 2
     - Adding or removing a term of an enable or a condition.
   * - ``NOR2x1``
     - 2
     - The same, in the other polarity.
   * - ``AOI22x1``
     - 1
     - A 2:1 select or an AND-OR term in one cell; with one input tied
       high it is an AOI21.
   * - ``OAI22x1``
     - 1
     - The OR-AND twin, for a gated OR of two terms.
   * - ``XOR2x2``
     - 1
     - A parity, a compare or a polarity change; the size synthesis uses.
   * - ``INVx1``
     - 2
     - Polarity.
   * - ``INVx4``
     - 1
     - Polarity on a net with several loads.
   * - ``BUFx2``
     - 1
     - A delay or an isolation of a load.
   * - ``BUFx4``
     - 1
     - A stronger buffer for a longer fix wire.
   * - ``TIEHIx1``
     - 1
     - A constant 1 for a fix, its output open.
   * - ``TIELOx1``
     - 1
     - The group's tie: it drives every input of the group's spares.

A group is 17 cells and 2.23 um2.

Groups and places
~~~~~~~~~~~~~~~~~

Logic is counted by registers, since every register keeps its unit's name
in the layout and the gates do not. Each unit gets one group for every 300
of its registers outside the fences, weighted by the chance of a fix there,
and at least one; each fence gets one group on the same rule. The groups of
a unit or fence are placed where its registers cluster (k-medians under the
Manhattan distance, each centre moved onto its nearest register so that no
group lands on a macro). Then, as long as some register lies more than
35 um (Manhattan) from every group, a group is added at the farthest such
register, for its unit or inside its fence. 35 um of M2 to M7 adds a few
femtofarads and a few picoseconds to a fix's net.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 12 22

   * - Unit
     - Registers
     - Weight
     - Planned
     - Why the weight
   * - Scoreboard and pickers (``u_scoreboard``)
     - 6,511
     - 1
     - 22
     - eligibility, age and grant logic, the likeliest place of a fix
   * - Context manager (``u_ctx_manager``)
     - 1,159
     - 1
     - 4
     - admission, retirement and frame control
   * - Slot table (``u_slot_table``)
     - 458
     - 1
     - 2
     - program decode and the slot valid bits
   * - Program loader (``u_prog_loader``)
     - 349
     - 1
     - 1
     - the program port's state machine and its crossing
   * - AHB slave (``u_ahb_slave``)
     - 109
     - 1
     - 1
     - bus protocol and its crossing
   * - Result queue (``u_action_queue``)
     - 2,243
     - 0.5
     - 4
     - mostly stored results; its pointers, credits and head logic
   * - Action store outside the fences (``u_action_store``)
     - 509
     - 0.5
     - 1
     - address and read control of the banks
   * - Descriptor store (``u_desc_store``)
     - 2,444
     - 0.25
     - 2
     - mostly descriptor copies read by address
   * - Fence ``action_channel_0`` (bank muxes of slices 0 and 1)
     - 256
     - 0.5
     - 1
     - bank mux and output word
   * - Fence ``action_channel_1`` (bank muxes of slices 2 and 3)
     - 256
     - 0.5
     - 1
     - bank mux and output word
   * - Fence ``action_strip`` (output registers)
     - 524
     - 0.5
     - 1
     - output fences and their inverters

That plans 40 groups. The fences are 172.6 um tall and the result queue
spans the north-west corner, so the 35 um reach adds groups there: on the
layout of release 1.1 it added 9 (six in the fences and three for the
queue), for 49 groups, 833 cells and 109.3 um2, about 1% of the standard-cell
area (``runs/spares.rst`` has the figures of that build). A later
base-layer release keeps at least those 49 groups, with more reach groups
where its placement would need fewer, each at the register then farthest
from a group. The first trial placement of release 2.0 met the reach with
48 (``runs/release_2_0.rst``, T0). The reset synchronizer's two registers take no
group of their own; the reach covers them. A group inside a fence belongs to the fence's group of cells, so that
legalization keeps it inside.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every input of every spare, clock pins too, is tied to its group's one
``TIELOx1``, and every spare output is left open, with no net. No input
floats, and a tied input draws no crowbar current. The tie net
(``spare_<unit>_<nn>_tie_lo``) is local to the group.

The spare flops' ``CLK`` is tied low, not hung on a leaf of the tree. A fix
that needs a flop needs it on the clock of the logic it mends, a gated leaf
that depends on the fix; a tied clock adds no load, skew or power to the
tree, and the nearest leaf of the right gate is reached in metal. The spare
clock gate's ``CLK``, ``ENA`` and ``SE`` are tied low for the same reason.
The spare flops' ``SE`` and ``SI`` are tied low and they are in no chain: a
spare on a tied clock cannot shift, and chain lengths stay those of the
netlist. A flop that a fix puts to use is therefore not scanned; the fix
must say so.

The tree builder and the repairs do not touch the spares: every spare but
the flops, and every tie net, is set dont-touch, and every spare is fixed
in place once legalized, before the tree is built. The flops are left free
of dont-touch because the tree builder refuses a dont-touch flop; fixed in
place, with a tied clock and no load, they are neither moved nor resized.
The spare stage legalizes the whole placement once, which moves
neighbouring cells by a few microns to make room for each group.

Sign-off needs no entry for the spares: its structure, equivalence, RTL,
crossing and LVS checks take cells with tied inputs and open outputs as
they are. The project's gating share and scan shift check count the spare
flops and spare clock gates apart, since their pins are tied by design.

Names
~~~~~

Every cell of every group, its tie cells too, is named
``spare_<unit>_<nn>_<kind>_<i>`` (for instance ``spare_scoreboard_07_nand2_1``;
the tie is ``spare_scoreboard_07_tielo``), so ``get_cells spare_*`` finds
them all and nothing else. ``make spare-map`` reports the groups by unit and
place, and fails if a spare input floats or a spare output drives a net, if
a unit with more than eight registers or a fence has no group, or if a
register lies more than 35 um from every group.

.. _spec-metal-only:

What a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may add, cut and move signal wires on M2 to M7 and
vias V1 to V6, including the vias onto a spare's M1 pins, and must redo the
metal fill on the layers it changes. It may connect a spare flop's ``CLK``
to a leaf net of the tree, which changes that leaf's load and must be timed
again.

It may not touch any base layer (active, fins, gates, the middle-of-line
contacts and V0), any cell or its M1, the M1 and M2 rails, the supply
straps on M5 to M9, the signal pins on M4 to M7 at the edges, or anything on
M8 and M9. It moves no cell, adds none and resizes none: the integrator's
abstract, pins and timing views stay valid apart from the changed paths.

.. _spec-credit-overflow:

Credit overflow check
---------------------

Release 1.2 adds bit 7 of ``ERROR``, ``credit_overflow``. By the credit
rules a legitimate credit never comes back while all 131 are free: a
request takes its credit in the cycle after its pick, long before its
result can return, and the core reset and the drain clear the action path
along with the count. A credit that returns in a cycle that starts with the
count at 131 is therefore a breach, almost always of the one-result rule by
the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - In a cycle that starts with the count at 131
     - Outcome
   * - A credit returns
     - ``credit_overflow`` is set at the edge that ends the cycle, and the
       count stays at 131
   * - A credit returns with one request
     - Set, and the count ends the cycle at 131
   * - A credit returns with two requests
     - Set, and the count ends the cycle at 130
   * - A write of 1 to bit 7 in the same cycle as a set
     - The bit ends the cycle set, as for bits 0 to 6

The bit is sticky, cleared by writing 1 to bit 7 of ``ERROR``, and cleared
by the core reset, like bits 0 to 6. The AHB reset leaves it, as it leaves
the other bits. A duplicate result is flagged when the count would pass
131, not when it arrives. Its action word still leaves, so the action is
applied twice, and until the bit is set the engine can have more than 131
matches in flight. At the latest, the bit is set when the engine drains,
because the last real credit then returns to a count that already reads
131. A duplicate that arrives for a table that is not outstanding is marked
and sets ``result_unexpected`` instead, and returns no credit.

In RTL the set is ``credit_return & (free_q == 131)`` in ``action_queue``
(``err_credit_overflow``), and the bit is ``error_q[7]`` of
``prog_loader``, in the same enable and read path as bits 0 to 6.

.. _spec-eco-plan:

ECO plan for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 makes the check in metal alone, on release 1.1's spare cells,
so release 1.1's base layers stay cell for cell and place for place. The
change is described by ``eco/credit_overflow.eco``, which the ECO stage
reads (:ref:`spec-eco-stage`). Nets are named by the release 1.1 netlist
where they exist, and new nets as the RTL names its signals.

The logic needs one flop and ten gates. The flop is a spare ``SDFHx1``,
whose only output is ``QN``, so it stores the complement of the next state
and ``QN`` is the bit itself (net ``u_prog_loader.error_q[7]``).

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Spare cell
     - Function
     - Inputs
   * - ``spare_slot_table_02_nor2_0``
     - set, ``credit_return & (free_q == 131)``
     - ``return_q``'s ``QN`` (``_007756_``) and the existing compare
       ``free_q != 131`` (``_018296_``)
   * - ``spare_slot_table_02_buf4_0``
     - set, driving the 90 um wire north (``err_credit_overflow``)
     - the set
   * - ``spare_ctx_manager_02_nand2_0``
     - inverted clear, ``!(W & cmd_wdata[7])``
     - ``W`` = execute, allowed, write and ``sel_error`` (``_048551_``,
       the net that clears bits 0 to 6), and ``cmd_wdata[7]`` (``_021922_``)
   * - ``spare_ctx_manager_02_aoi22_0``
     - ``!(set | (q & !clear))``
     - set on both A inputs, the bit and the inverted clear
   * - ``spare_ctx_manager_02_nor2_0``
     - next state, ``!rst & (set | (q & !clear))``
     - the core reset copy ``net11175``, which resets bits 3 to 5, and the
       AOI22
   * - ``spare_ctx_manager_02_inv1_0``
     - complement of the next state, into ``D``
     - the NOR2
   * - ``spare_ctx_manager_02_sdfh_0``
     - ``error_q[7]``
     - ``CLK`` on ``clknet_leaf_49_core_clk``, ``SE`` and ``SI`` stay tied
   * - ``spare_ctx_manager_02_nand2_1``
     - ``!(allowed & !cmd_write & sel_error)``
     - ``_047054_`` (allowed read) and ``_040658_`` (``sel_error``)
   * - ``spare_ctx_manager_02_inv1_1``
     - ``!error_q[7]``
     - the bit
   * - ``spare_ctx_manager_02_inv4_0``
     - inverted read data of bit 7, as release 1.1 forms it
     - ``_052397_``
   * - ``spare_ctx_manager_02_oai22_0``
     - read data of bit 7 with the new term,
       ``V | (allowed & !cmd_write & sel_error & error_q[7])``
     - the NAND2, ``!error_q[7]``, and the inverted read data on both B
       inputs

The response register's input gate ``_096801_`` (``AO32``) takes the new read
data on its ``A3`` pin in place of ``_052397_``. Its other inputs keep the
response while no command finishes, so the new term reaches
``rsp_rdata_q[7]`` only as an ``ERROR`` read ends.

Group ``spare_ctx_manager_02`` is the nearest group to the loader's
``ERROR`` bits, the response register's input gate (7 um) and the clear,
select and reset nets (10 to 20 um). Group ``spare_slot_table_02`` lies
5 um from the return register and the existing compare, so the set is formed
there and one buffered wire carries it north. After the change
``spare_ctx_manager_02`` keeps a NOR2, the XOR2, both buffers, one flop, the
clock gate and the tie-high cell. ``spare_slot_table_02`` keeps both NAND2s,
a NOR2, the AOI22, the OAI22, the XOR2, all three inverters, ``BUFx2``, both
flops, the clock gate and the tie-high cell.

The flop's ``CLK`` joins ``clknet_leaf_49_core_clk``, the free-running leaf
that clocks ``ERROR`` bits 4 and 5. Bits 0 to 6 are not behind a clock gate
in release 1.1: each holds through its own next-state logic, as bit 7 does
here. The leaf gains one sink, 1.0 fF with its wire.

The flop stays out of the scan chains. Joining a chain in metal would cut
an existing link, add a shift path with its own hold timing on a leaf that
the tree does not balance for it, and change the chain's length, which the
scan patterns of release 1.1 rely on. The cost is that scan test neither
loads nor observes ``error_q[7]``: its next-state gates are tested only
through functional patterns, and the read gates only with the bit at its
reset value.

Load added to each tapped net, with its slack in release 1.1 (worst of both
corners, ``make eco-nets``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net
     - Load before, fF
     - Setup slack, ps
     - Hold slack, ps
   * - ``_007756_`` (``return_q``)
     - 4.0
     - 458.0
     - 34.8
   * - ``_018296_`` (count at 131)
     - 18.7
     - 378.2
     - 110.6
   * - ``_021922_`` (``cmd_wdata[7]``)
     - 2.7
     - 556.4
     - no check
   * - ``_040658_`` (``sel_error``)
     - 1.2
     - 363.4
     - no check
   * - ``_047054_`` (allowed read)
     - 3.2
     - 114.8
     - 78.9
   * - ``_048551_`` (``W``)
     - 10.6
     - 479.9
     - 127.2
   * - ``_052397_`` (read data, bit 7)
     - 3.9
     - 151.9
     - 78.9
   * - ``net11175`` (core reset)
     - 11.3
     - 544.2
     - 168.8
   * - ``clknet_leaf_49_core_clk``
     - 3.4
     - 668.4
     - 24.8

Each new input adds 0.5 to 2.3 fF of pin and a few fF of wire. No tapped
net is critical: the least slack is 114.8 ps, against about 20 ps that the
added load costs, so no tapped net needs a spare buffer. Only the set is
buffered, because it crosses 90 um of the block from a weak ``NOR2``.

The change may use only the layers in :ref:`spec-metal-only`: signal wires
on M2 to M7 and vias V1 to V6. No fill is drawn in metal, so none is redone.

The timing views' port arcs must stay within 2 ps of release 1.1's. No
tapped or rerouted net lies on a path from a port to a register or from a
register to a port, and leaf 49 clocks no port register, so the arcs can
move only through the coupling of a new wire that runs beside a port net,
which the 2 ps allow for.

.. _spec-eco-stage:

ECO stage
~~~~~~~~~

``make release-1.1`` rebuilds release 1.1 from its commit and checks that
its final DEF equals release 1.1's byte for byte. The ECO stage
(``flow/metal_eco.mk``) then works on that DEF:

#. ``flow/metal_eco.tcl`` reads the ECO file, refuses a cell that is not a
   free spare (every input on its group's tie net, every output open), a net
   that neither exists nor is declared, a declared net that exists, a pin
   that the cell lacks and a spare named twice, then moves the named pins
   from the tie nets to their nets and drops the wires of every net whose
   pins changed.
#. ``scripts/def_freeze.py`` writes a scratch copy in which every other
   routed net is special wiring, so the router sees it as fixed metal.
#. ``flow/metal_route.tcl`` routes the changed nets in that copy on M2 to
   M7 and fails on any router violation.
#. ``scripts/def_splice.py`` takes the changed nets' new routes into the
   layout. Every other net keeps its own wiring, as written.
#. ``flow/metal_final.tcl`` checks that every cell has its start's master,
   place and orientation and that no input floats, and writes the final
   DEF, netlist and database.

The stage adds, moves, resizes and removes no cell, so no buffer or hold
cell can be added. A setup or hold miss that needs one is reported from its
paths and left to a base-layer release.

.. _spec-sizes:

Sizes and margins
-----------------

.. _spec-registers:

Registers
~~~~~~~~~

The table counts the flops of each unit in the synthesis of commit
``b5b8e83`` at 32 contexts. The netlist has 53,935 cells, ten of them SRAM
macros, and 22,238 um2 of cell and macro area by the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Main registers
     - Flops
   * - ``ctx_manager``
     - age matrix 496, tags 32 x 16, valid 32, offered context 32, gate
       enables 33, admit and retire outputs 2 x 22, drain counter 7,
       ready flags 3
     - 1,159
   * - ``slot_table``
     - 32 entries x (2 x 6 + 2), frame counter 5, alignment and errors 5
     - 458
   * - ``desc_store``
     - 2 ports x 6 copies x (64 + 64 + 64), selectors and target 2 x 56,
       table numbers 24, valids 4
     - 2,444
   * - ``scoreboard``
     - 32 x (64 + 64 + 64 + 7), request registers 2 x 68, completion
       input 6, error 1
     - 6,511
   * - ``action_queue``
     - queue 128 x 15, inputs 2 x 129, head register 34, pointers and count
       22, credits 9
     - 2,243
   * - ``action_store``
     - channel register 512 + 13, output register 512 + 12, read stage 14,
       completion registers 32 + 64 + 6 x 64 + 1, gate enable 1
     - 1,545
   * - ``prog_loader``
     - staging 7 x 32, registers 79, read response 33, handshake 3,
       control 10
     - 349
   * - ``ahb_slave``
     - address phase 17, command 49, response 34, control and
       synchronizer 9
     - 109
   * - ``reset_sync``
     - synchronizer 2
     - 2
   * - Total
     -
     - 14,820

The staging register stores seven words, because word 7 of a row always
arrives with the write that commits it.

Each context costs about 235 flops: 199 in the scoreboard, its tag, its
valid, offer, gate and completion bits, and its share of the age matrix. Every six
contexts add a copy of the three descriptor masks for each port and a copy
of the write mask, 448 flops. Counted from the RTL on the same rules, a
24-context build has about 10,500 flops and a 16-context build about 8,100.

.. _spec-action-margin:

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

These figures are estimates, because they rest on the fakeram Liberty. The
margin is large, so the channel register can sit anywhere along its
channel, and the write-mask copies, which load from the same mux in
``R+2``, can sit beside the scoreboard. The stage that follows (``R+3``)
carries the word about 80 um from the west channel to the east strip,
and the completion registers to the 32 context rows, both with ample time.

.. _spec-pick:

Pick cycle
~~~~~~~~~~

The pick, counted in levels of simple gates from the ``F-1`` copy registers
to the request valid bit, is estimated below for 32 contexts.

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
   * - Combining the four context terms
     - 2
   * - Eligibility fan-out to the other 31 pickers of the port
     - 2
   * - Age reduction over the other 31 contexts and the grant
     - 7
   * - Port qualifier and OR of the 32 grants into the request valid
     - 6
   * - Register setup
     - 2
   * - Total
     - 28

The grant's path into the 64 ``issued`` bits of its context is about one
level shorter. Going from 24 to 32 contexts adds no level, because a
reduction over 23 or 31 terms, and an OR of 24 or 32 grants, each takes five
levels of two-input gates. It adds load instead. Each eligibility bit feeds
31 other pickers rather than 23, and in the netlist the grant net on the
latest path has 66 pins.

The replication keeps the fan-out inside the cone low. Each copy bit drives
six contexts, that is 12 loads for a one-hot bit (check and update) and 6
for a mask bit, against about 64 for one unreplicated one-hot id. The pick
cone may use LVT cells, and the netlist has 1,734 of them (3.2% of cells)
and no SLVT.

In the synthesis of commit ``b5b8e83`` the pick is the latest path, from
``u_ctx_manager.ctx_valid`` to ``u_scoreboard.match_valid[1]``, 20 cells
deep. The layout estimate of synthesis gives it +7.8 ps. With ideal clocks it
reads -40.3 ps, because that report leaves the 66-pin grant net unbuffered.
The first layout, from the netlist before the idle gating changes, met
sign-off with +65.2 ps of setup slack and +5.0 ps of hold slack over every
mode and corner. Those slacks are estimates wherever a path passes through a
macro.

.. _spec-credits:

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

The engine holds 131 credits and a result queue of 128 entries. A match
takes one credit in its pick cycle, and the credit returns on the edge that
loads its action word into the output register, so it is held for the round
trip of ``F0`` to ``R+3``. With a crossbar latency of ``L`` cycles, from the
request at ``dp_match`` in ``F1`` to the result at ``mx_result`` in ``R``,
the round trip is ``L + 5`` cycles. The interface allows ``L`` up to 100, so
the round trip is at most 105 cycles.

The free-credit count is updated from the request registers, on the edge
that ends ``F1``, so that the pick does not wait for its own credit count.
The count therefore lags by one cycle of picks. A port is qualified only in
a cycle that starts with at least four free credits by that count, which
covers up to two picks in the cycle before and two in the current one. The
number of matches whose credit has not returned therefore never exceeds
131.

Credits for the rate
^^^^^^^^^^^^^^^^^^^^

The sizing case is a program that needs one match and one action word a
cycle, such as 12 independent tables at one packet every 12 cycles. The
action path then has no spare cycle, so the rate holds only while no pick
waits for a credit.

At a fixed latency, a match picked in cycle ``p`` is read from the queue in
``p + L + 2`` and its credit is counted free again from ``p + L + 5``. At
the start of cycle ``t`` the count therefore holds the picks of cycles
``t - L - 4`` to ``t - 2``, a window of ``L + 3`` cycles, and a pick in
``t`` needs at least four credits free by it. The credits needed are the
most picks in any window of ``L + 3`` cycles, plus four. At ``L`` = 100
that is 103 + 4 = 107 for one pick every cycle.

The two match ports let a packet's 12 matches be picked in as few as six
cycles, while its action words leave at one a cycle, so the picks can run
six matches ahead of the action path. When results return out of order,
the credits move between the crossbar and the queue. A result that returns
early waits in the queue, so the credit is held for as long as the action
path takes to reach it. The bound still holds, because every cycle in which
the queue reads returns one credit. Take the last cycle ``t0`` before ``t``
in which the queue read nothing. Every credit held at ``t`` belongs to a
pick after ``t0 - L - 2``, and ``t - t0`` credits have returned since
``t0``, so the credits held are at most the picks in that window less
``t - t0``. Over every order of results and every pick pattern of 12 matches
in 12 cycles with at most two a cycle, this gives at most 111 credits held
at ``L`` = 100. The worst pattern found picks ``0 0 0 0 1 2 2 2 2 2 0 1``
matches in the cycles of a frame.

The engine has 131, 20 more than that. The spare credits cover picks that
are burstier than a 12-cycle pattern, which a longer program gives when its
packets overlap.

The rate also needs contexts. A packet holds its context from admission to
retirement, so one packet every 12 cycles needs the packet's residence at
the actual crossbar latency to be at most 32 x 12 = 384 cycles. A program
of 12 independent tables at ``L`` = 100 stays about 125 cycles, while a
chain of three dependent tables needs more than 320 cycles, since each
level waits for the previous one's completion.

Queue depth
^^^^^^^^^^^

The queue takes up to two results a cycle and gives one a cycle to the
store, so it holds a backlog whenever results arrive in bursts. Write ``n``
for the entries held at the start of a cycle, the one read in that cycle
included, and ``a`` for the results at the input. The queue ends the cycle
with ``n + a - 1`` when it holds any. It takes port 0's result while ``n`` is
below 128, and port 1's while ``n`` plus port 0's result is below 128, so
the read of the same cycle frees no place. Because the queue reads in every
cycle in which it holds an entry, it never ends a cycle with more than 127,
and a result on port 0 always finds room. ``make formal`` proves both by
induction on the RTL.

Every result of the engine's own requests holds a credit while it waits, so
its depth follows from the credits. A result leaves the queue in the cycle
it drives the macro address (``R+1`` of its read) and holds its credit for
two more cycles, in ``R+2`` and ``R+3``. Once the queue has read for a few
cycles, ``n + a + 2`` is therefore at most 131 less the credits that are
free or belong to matches not yet at the input.

Those are at least two. The free-credit count at the start of a cycle ``t``
is at least two while the queue reads, because a pick needs four by that
count and at most two picks and one return come between it and ``t``. The
count at ``t`` leaves out only the picks of ``t - 1``, which are still in
the request registers. So ``n + a`` is at most 127, and the queue ends the
cycle with at most 126 entries. When the crossbar answers at least a cycle
after the request, the picks of ``t - 2`` are also still at the crossbar,
which makes three and at most 125 entries. A queue that has read for fewer
than five cycles holds at most four, since it grows by one a cycle at most.

The queue has 128 entries, a power of two so that its pointers wrap without
logic, and the engine's own results fill at most 126 of the 127 that it can
hold. The boundary cases are these:

* Every credit is out and the queue holds its most, 126 entries, with
  results that come back in the cycle of their request.
* The queue holds 126 entries at the start of a cycle in which two results
  arrive together. It takes both and ends the cycle with 127, one short of
  its 128 places. This needs one result that breaks the crossbar's contract,
  such as a duplicate.
* With 127 held, two results arrive together. Port 0's is taken and port
  1's is dropped.

Only results that break the crossbar's contract can fill the queue:

* A result for a table that is not outstanding is marked, enters the queue,
  sets ``ERROR.result_unexpected`` when it reaches the store and returns no
  credit. Marked entries hold no credit, so enough of them fill the queue.
* A result that finds no room is dropped and sets ``ERROR.result_overflow``.
  Only a result on port 1 can be dropped. A dropped result that a request
  asked for never completes its table, so its context stays valid and its
  credit is lost until a core reset.
* A second result for a table that is still outstanding is not marked. It
  returns a second credit and sends a second action word, so the count of
  matches in flight can exceed 131. The count then reads one above the
  true number of free credits, and the first credit that returns while it
  reads 131 sets ``ERROR.credit_overflow`` (:ref:`spec-credit-overflow`).

Software recovers from each of these by a core reset once the ``ERROR`` bit
is seen.

Every result and completion that arrives during a core reset or the drain
after it is dropped at the input, so the queue is empty when the drain ends
and ``STATUS.idle`` reads 1 then.

.. _spec-queue-runs:

Queue-depth runs of the bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The latency run (``test=latency``) takes the queue to the first boundary
case above in two passes, then to the second with one copy of a held result.
In each pass the crossbar holds every result until all 131 credits are out,
then returns the held results two a cycle, oldest first, with the result of
each new request behind them, so that the queue gains an entry a cycle until
the results in flight run out. The 12-cycle frame of the pass ties each pick
to a slot, and so to a frame cycle.

* The plain pass releases the held results as soon as the last credit is
  out. It shows the boundary: the queue reaches 126 entries and no more, no
  result is dropped, and every action word leaves in arrival order. The
  bench checks the first two at the end of the pass, and the reference
  model checks each action word against the head of its own queue in every
  cycle.
* The second pass reads ``STATUS`` while every credit is out. It shows that
  the read reports 0 free credits and leaves the engine as it was: from the
  release on, the queue goes through the same depths, cycle for cycle, as in
  the plain pass, and drops nothing.

What the interface fixes and what it leaves free when a ``STATUS`` read
meets held results:

* Fixed: from the cycle in which the last credit goes out until results
  return, the engine has no output and nothing in it changes but its frame
  cycle. A read has no effect on the core, its free-credit field is the
  count of one core cycle inside the transfer, and its data phase takes as
  long as :doc:`interface` gives (AHB timing).
* Free: the core cycle in which the read ends. The command and its response
  each cross a two-register synchronizer, so the end of the read moves by a
  core cycle with the phase of the two clocks. A release tied to the end of
  the read therefore meets a frame cycle that moves with that phase, and the
  picks after it reach a peak of 125 or 126 entries. A bench that compares
  the two passes after such a release gives a verdict that moves with the
  phase (DR-32).

The bench therefore starts the read as the last credit goes out and releases
the held results a fixed eight frames (96 cycles) later, whatever the phase,
and fails if the read has not ended by then. Over the phase sweep of
``make bench-phase`` the read ended 17 to 23 cycles after the last credit
went out, at core periods from 0.990 to 1.121 ns. The release then meets the
same state and the same frame cycle as in the plain pass, so the plain
pass's depths are an exact prediction: a peak one entry too high or too low,
or one depth off in any cycle, fails. The first results of this pass wait up
to 175 cycles, past the 100 cycles that the crossbar promises, so the bench
lifts its own latency bound for this pass only; the engine itself bounds no
result latency. ``make test-queue-checks`` moves each release off its place
and sees each check fail with its own message, while a move of whole frames
passes.

Two more cases of the latency run hold the rule of four free credits at its
edge, where the reference model wants a pick in every cycle that starts with
four or more free credits by the count and an eligible context, and none
below:

* With every credit out the engine is disabled, four held results return
  and the engine is enabled again. The first pick after the alignment meets
  a count that has stood at four with no request and no return since.
* A program with port 1's slots empty picks at most once a cycle, so its
  picks stop with three credits free. Held results then return one at a
  time, 240 of them at gaps drawn from one to four cycles, and the count
  hovers around four with a single pick and a return meeting in every
  combination, a pick and a return together on a count of four among them.

Each case sets up its state from a drained engine and waits for it on the
core clock, so the cycle in which a bus write reaches the core moves only
the time at which the case starts; ``make bench-phase`` finds both passing
at every period.

Measured rate
^^^^^^^^^^^^^

The table gives the measured rate of 12 independent tables at one packet
every 12 cycles, with the datapath completing every action 8 cycles after
its word, on the RTL of commit ``6e15fed``. The interval is the mean over
the packets that retire after the first 32 (100 at a fixed latency), and no
pick waited for a credit in any row. ``make credit_sweep`` repeats the fixed latencies (it is not one
of the sign-off runs), and ``test=latency`` checks the interval at the fixed
maximum of 100 cycles (``FIGURE full_rate_interval``) and with latencies
drawn from 1 to 100 cycles and returned out of order (``FIGURE
random_latency_interval``). The drawn run lies below 12 because packets that
waited at the input catch up once results return early.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossbar latency (cycles)
     - Packet interval (cycles)
     - Credits held, mean
   * - 10, fixed
     - 12.000
     - 19.7
   * - 23, fixed
     - 12.000
     - 32.3
   * - 40, fixed
     - 12.000
     - 48.5
   * - 60, fixed
     - 12.000
     - 67.3
   * - 80, fixed
     - 12.000
     - 85.8
   * - 100, fixed
     - 12.000
     - 103.9
   * - 1 to 100, drawn for each result, out of order
     - 11.960
     - 65.6

Over a long run the engine completes at most one table a cycle, so a program
at one packet every 12 cycles can apply at most 12 tables per packet on
average.

A context stays occupied for the residence of its packet, so 32 contexts at
one packet every 12 cycles carry programs of up to 32 x 12 = 384 cycles of
residence. The engine's own share of that is about five cycles (see
:doc:`interface`). A 24-context build carries 24 x 12 = 288 cycles, and a
16-context build 192.

.. _spec-drain:

Drain
~~~~~

The crossbar answers a request within 100 cycles, and the datapath completes
an action within 100 cycles. After a core reset the core drains for 128
cycles from the end of the synchronized reset, which itself lasts at least
four cycles with no output. The last request or action word leaves no later
than the cycle before the reset takes effect, and the first context can be
valid again no earlier than 132 cycles after that. A result or completion of
a packet from before the reset therefore arrives at least 30 cycles before
any context can be valid again. The drain does not depend on ``CONTEXTS``.

.. _spec-ir:

IR drop
~~~~~~~

The IR analysis counts 3 mW for each macro, as if every macro were read
every cycle, because a program can put every action in one bank. The
standard cells draw 18.6 mW at full load, from the workload's activity on the
synthesized netlist at SS, without parasitics or the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - Power (mW)
     - Current per rail at 0.63 V (mA)
   * - Ten macros
     - 30
     - 48
   * - Standard cells at full load
     - 18.6
     - 30
   * - Total
     - 48.6
     - 77

The limit of 2.5% is 15.75 mV per rail, so the block may see no more than
15.75 / 77 = 0.20 ohm of effective grid resistance from the feed points, and
the macros alone no more than 0.33 ohm. Eight of the macros, 38 mA, sit in
the north-east array, so the M9 feed points over the array carry most of
it. The layout adds the clock tree and the hold buffers to the cells'
share. Every figure in this section is an estimate, because the macro power
rests on the fakeram views. On the layout of release 1.0 sign-off measured
58.8 mW at full load and a static drop of 1.77% on ``VSS`` and 0.70% on
``VDD`` (``runs/release.rst``).
