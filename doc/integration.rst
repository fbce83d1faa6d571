Integration notes
=================

The issue engine is placed 48 times in the switch, once in each of the
twelve match-action processors of each of the four pipelines. Every copy is
the same hard block with the same views. Its outline is 175.986 um
east-west by 261.360 um north-south. It sits between the datapath on its
east edge, the memory crossbar on its north edge, and the packet distributor
and the AHB-Lite fabric on its west edge. The ports, registers and rules are
given in :doc:`interface`, and the floorplan and pin edges in
:ref:`spec-floorplan`. The block has 32 packet contexts.

Outline and pins
----------------

The die is 175.986 um east-west by 261.360 um north-south, a rectangle with
its origin at the south-west corner. The rows fill the core, which is set
in by 2.16 um on every side. Every signal pin sits on the die edge, 84 nm
or less deep, on the layers below. The abstract blocks M1 to M9 over the
whole block except a 0.1 um gap round each pin shape, so the chip's router
reaches the pins from outside and routes nothing over the block. The block
needs no halo, since nothing of it lies outside the die. A neighbour that
abuts an edge with pins must keep the pin layers' spacing from them, or meet
them as their connection.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Edge
     - Pins
     - Layers
     - Ports
   * - East
     - 710
     - M4, M6
     - ``dp_action_*`` (524), ``dp_match0_*`` and ``dp_match1_*`` (68
       each), ``dp_admit_*`` (22), ``dp_retire_*`` (22), ``dp_done_*`` (6)
   * - North
     - 31
     - M5, M7
     - ``mx_result0_*`` and ``mx_result1_*`` (15 each), ``mx_frame_start``
   * - West
     - 110
     - M4, M6
     - ``ahb_*`` (91), ``pd_*`` (18), ``fabric_clk``
   * - South
     - 19
     - M5, M7
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

Every release keeps release 1.0's outline, ports, pin shapes and layers, the
order of the pins on each edge and the M9 supply straps, so a chip laid out
against release 1.0 takes a later release's abstract in the same place.
Release 2.0, a new set of base layers, places each pin from
``flow/pins.txt``, a table written from release 1.2's final DEF, and
sign-off's ``frozen`` check holds its ports, pins, pin order and outline to
release 1.2's final layout, which ``make release-1.2`` rebuilds from its
commit (``3d86ba8``) and compares byte for byte.
Sign-off's ``frozen`` check holds the ports, pins, pin order and outline to
release 1.0's final layout, which ``make release-1.0`` rebuilds from its
commit (``3909c37``) into ``build/release_1.0`` before ``make signoff``. The
grid is built by the same floorplan stage from the same settings, so the
straps are release 1.0's too.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Pin edge
     - Source
   * - ``core_clk``
     - 1.111 ns
     - south
     - The pipeline's core clock, which also clocks the datapath and the
       crossbar ports that face the block.
   * - ``fabric_clk``
     - 3.33 ns
     - west
     - The ``HCLK`` of the AHB-Lite fabric that loads the program.
       Asynchronous to ``core_clk``.

In scan shift both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1.

The block's clock trees start at its clock pins. The table gives their
insertion delay, from the pin to the registers' clock pins, at each corner
of release 2.0's release build. The shortest and longest are the timing
models' clock tree paths. The port budgets count from the register nearest
the mean clock arrival (the reference register), and the last column gives
its insertion on the models' basis, midway between its early and late
arrival with the constraints' 5% derates taken out, as the models give their
tree paths. Balance the chip's tree to the reference register's insertion
delay, not to the middle of the range, which lies 30.1 ps earlier for
``core_clk`` at SS. Each corner has its own reference register, the one
nearest that corner's mean (``runs/release_2_0_clock_reference.csv`` names
them). The SRAMs' clock pins hang on the register tree's leaf level, and
at SS the shortest path ends at one of them. In release 2.0 every coarse clock
gate stands two cells below ``core_clk`` (:ref:`spec-clock-tree`).

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 20 26

   * - Clock
     - Corner
     - Shortest (ps)
     - Longest (ps)
     - Reference register (ps)
   * - ``core_clk``
     - SS
     - 247.5
     - 434.8
     - 371.3
   * - ``core_clk``
     - TT
     - 191.8
     - 332.0
     - 279.9
   * - ``core_clk``
     - FF
     - 159.6
     - 280.9
     - 227.0
   * - ``fabric_clk``
     - SS
     - 97.7
     - 129.0
     - 119.4
   * - ``fabric_clk``
     - TT
     - 72.0
     - 94.0
     - 87.2
   * - ``fabric_clk``
     - FF
     - 57.6
     - 74.2
     - 68.9

Resets
------

``core_rst_n`` may be asserted and released at any time, asynchronously to
``core_clk``. Hold it low for at least four ``core_clk`` cycles with the clock
running. It acts two or three cycles after each edge. When the synchronized
reset ends, the core drains for 128 cycles. Through reset and drain
``pd_admit_ready`` is 0, results and completions are ignored, and every AHB
access gets an ERROR response. Software can poll ``STATUS`` until it answers
OKAY, then load the program and set ``CTRL.enable``. The descriptor and
action memories keep their contents through a core reset, so after a core
reset alone only the registers need loading again.

``ahb_hresetn`` is the fabric's ``HRESETn``. Assert and release it
synchronously to ``fabric_clk``, on the same edge as for the bus master,
because the block uses it without a synchronizer. It clears only the slave's
bus-facing state.

The two resets need no order between them. Either may come alone, in the
middle of traffic, and the block behaves as :doc:`interface` states.

Neighbours
----------

The block relies on the latency limits and orderings in :doc:`interface`
(sections *Stated latencies of the neighbours*, *Frame alignment* and
*Completion and pending writes*). In short:

* The crossbar returns exactly one result for each match request, within
  100 cycles and in any order. The block keeps one match a cycle at every
  latency up to that bound, with its 131 credits and 128-entry result
  queue. It pulses ``mx_frame_start`` once per frame, four cycles ahead of
  the frame's first request at ``dp_match{0,1}_*``.
* The datapath returns exactly one completion for each action word, within
  100 cycles. When a match request and an action word of one context leave
  in the same cycle, it builds the key from the header vector as it was
  before that action.
* The packet distributor holds ``pd_admit_valid`` and ``pd_admit_id``
  until the handshake.

The 128-cycle drain covers the two 100-cycle limits. A neighbour that can
take longer breaks the core reset.

Compiler contract
-----------------

The program that the compiler writes must respect these rules.

* A field is released only when every issued action of its packet has
  completed, not when the action that writes it has (DR-10 in
  :doc:`design_review`). A table whose key reads a container that another
  action of the same packet writes is held until all of that packet's
  issued actions are done. Schedule with this rule.
* ``FRAME_LENGTH`` equals the crossbar's frame, and no slot entry names the
  same table for both ports.
* At one packet every 12 cycles with 32 contexts, a program's residence
  from admission to retirement is at most 384 cycles, including about five
  cycles of the engine's own. A 24-context build allows 288 cycles.
* Every table applied ends in one action word, and the engine gives one
  action word a cycle. At one packet every 12 cycles a program can therefore
  apply at most 12 tables per packet on average.

Port timing
-----------

The budgets below are the delay outside the block. For an input it runs from
the clock edge to the block's pin, and for an output from the pin to the
capture at the neighbour, setup included. Both are counted from the clock
arrival at the reference register (`Clocks`_). When you build the chip's
clock tree, either balance the neighbours' registers to that arrival or take
the difference out of the budget. The minimum delay outside is 0. The block's
port paths were repaired with 6 ps more hold than that, so that a chip whose
flat timing reads port hold a few ps worse than the block alone still
meets it. The timing models count their clock-to-output and setup figures
from the clock pin, so subtract the reference register's insertion delay
above from the arcs before comparing them with these budgets. ``make
check-handoff`` does this for every port at SS, with the figures of
``runs/release_2_0_clock_reference.csv``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 20 26

   * - Neighbour
     - Ports
     - Budget
     - Clock less uncertainty
     - Left inside the block
   * - Datapath
     - ``dp_*``
     - 444 ps
     - 1,078 ps
     - 634 ps
   * - Memory crossbar
     - ``mx_*``
     - 611 ps
     - 1,078 ps
     - 467 ps
   * - Packet distributor
     - ``pd_*``
     - 555 ps
     - 1,078 ps
     - 523 ps
   * - AHB-Lite
     - ``ahb_*``
     - 1.5 ns
     - 3,230 ps
     - 1,730 ps

The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving every input and a
load of 4 fF on every output. In scan shift every port has a budget of 4 ns.

Hand-off views
--------------

``make handoff`` writes the hand-off views to ``build/handoff/``. Each
file below is named relative to that folder.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Use
   * - Layout
     - ``issue_engine.gds``
     - Merged into the chip's GDS.
   * - Abstract
     - ``issue_engine.lef``
     - Placement and routing at the chip level.
   * - Timing models
     - ``issue_engine_SS.lib``, ``issue_engine_TT.lib``,
       ``issue_engine_FF.lib``
     - Chip timing at each corner.
   * - Netlist
     - ``issue_engine.v``
     - Chip netlist, LVS and gate-level simulation.
   * - Parasitics
     - ``issue_engine.spef``
     - Flat timing of the chip through the block.
   * - Constraints
     - ``issue_engine.sdc``
     - The block's clocks, port budgets and modes.

The kit set-up (``make kit``) goes with the views as ``kit.sh``. Run it in
the chip's flow too, so that the chip builds its macro lists without the
withdrawn ``fakeram7_256x256``. ``make check-handoff`` checks the views and
``make test-check-handoff`` shows each of its checks failing on a spoiled
copy (``runs/release.rst``).

The GDS holds the ten SRAMs as instances of two empty cells,
``fakeram_256x128`` (eight) and ``fakeram7_64x256`` (two), because the kit
has no layout for them: the merge step says ``left 2 SRAM cells empty``.
Before the chip's DRC and LVS, fill them from the memory release: read the
release's GDS of each macro and let its cell, of the same name, replace the
empty one (in KLayout, read the release's GDS into the layout and copy each
macro's tree into the cell of that name; most stream-out tools take the
macro's GDS in their list of cell layouts). The cell names, sizes and pins
are those of the macros' LEFs in the list that ``make kit`` builds, so the
instances' placement and orientation need no change. Until they are filled,
DRC and LVS of the chip see the SRAMs as black boxes with pins only.

Each timing model was written in a session of its own corner, from the
constraints without input drivers, so that the clock pin's driver is not
counted into every arc. The models leave these out:

* The SRAMs have typical Liberty only, so every arc through a macro is an
  estimate at SS and FF.
* The models hold only the functional mode. Time scan shift from the
  netlist, the SPEF and ``issue_engine.sdc`` in the mode ``shift``.
* They carry no noise, no power and no internal paths between registers,
  which the block's own sign-off covers.

Port arcs against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is laid out again with its spare cells, and a new layout of the
same netlist moves the ports' timing: the clock tree, the repairs and the
routes of the port paths all come out differently. Each port arc of release
1.1's three models lies within **125 ps** of release 1.0's, at every corner,
and ``make check-handoff`` fails otherwise (``scripts/port_arcs.py``, against
``runs/release_1.0_port_arcs.csv``, read from release 1.0's views). Each arc
is read at 20 ps transitions and, for a clock-to-output arc, 4 fF of load.
The tolerance is the spread measured between layouts of this netlist: two
trial layouts with spares moved the arcs by up to 123 ps and 80 ps at SS
(``runs/spares.rst``), the largest on setup arcs of ``mx_result*`` inputs
and on the clock-to-output of ``pd_admit_ready``; at FF the moves are about
half as large.

Every arc of release 1.1 still meets its port budget at every corner, which
``make check-handoff`` checks as well. A chip that was timed against the
budgets needs no change. A chip that was closed against release 1.0's own
arcs with less margin than 125 ps must be timed again with release 1.1's
models before it takes release 1.1.

Release 1.2, a metal-only change
--------------------------------

Release 1.2 adds ``ERROR`` bit 7, ``credit_overflow`` (:doc:`interface`,
"Checks on the neighbours"), in the metal layers alone, on release 1.1's
spare cells. Every cell of release 1.1 stands in the same place with the
same master and orientation. The outline, ports, pin shapes, pin order and
supply straps are release 1.1's, and so is the abstract. Sign-off's
``frozen`` check holds all of these, and the base layers, to release 1.1's
final layout, which ``make release-1.1`` rebuilds from its commit
(``2e69aea``) and compares byte for byte. Software that reads ``ERROR``
sees bit 7. Software written for release 1.1 that writes ``0xFF`` to clear
the register now clears bit 7 too, and one that writes ``0x7F`` leaves it.

Mask layers
~~~~~~~~~~~

The GDS of release 1.2 differs from release 1.1's on these layers only, the
drawing datatype of each (``make mask-layers``, which XORs every layer of
the two files). Every other layer, the base layers, M1, V7, M8, V8, M9 and
every pin and label datatype among them, is unchanged, so a mask order
for release 1.2 renews these twelve masks and no other.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - GDS layer
     - What changed
   * - M2, M3
     - 20/0, 30/0
     - Signal wires of the 22 changed nets
   * - M4, M5, M6, M7
     - 40/0, 50/0, 60/0, 70/0
     - Signal wires of the changed nets
   * - V1
     - 21/0
     - Vias onto the pins of the used spares and of the tapped nets' loads
   * - V2, V3, V4, V5, V6
     - 25/0, 35/0, 45/0, 55/0, 65/0
     - Vias of the changed nets

Port arcs against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change touches no port path and no leaf of a port register, so the
timing models must keep release 1.1's port arcs within 2 ps at every corner,
as the ECO plan states (:ref:`spec-eco-plan`). ``make check-handoff`` holds
them to ``runs/release_1.1_port_arcs.csv``, read from release 1.1's views.
A chip that takes release 1.1 takes release 1.2 without timing again.

Release 2.0, a base-layer change
--------------------------------

Release 2.0 is built from release 1.2's RTL on a new set of base layers. It
does what release 1.2 does, ``ERROR`` bit 7 included, which is now an
ordinary flop in a scan chain. The clock tree was rebuilt as the
specification plans it (:ref:`spec-clock-tree`), and hold is repaired on
extracted parasitics (:ref:`spec-repair`), which leaves fewer cells and a
shorter free-running trunk. Software sees no change from release 1.2.

What stays, so that the block drops into the chip's 48 places as release
1.2 does:

* the outline, the ports, each pin's layer and shape and the pin order on
  each edge, which sign-off's ``frozen`` check holds to release 1.2's final
  layout;
* the supply straps on M9 and the feed points in
  ``signoff/power_sources.toml``, which the same floorplan stage builds
  from the same settings (sign-off's ``rebuilt`` check compares the list);
* the abstract's pins, and its obstruction of M1 to M9 over the block;
* the port budgets, which every arc meets at every corner.

What the chip must redo:

* every mask layer, base layers, metal and vias alike, since every cell
  and wire is new;
* timing with release 2.0's three models, SPEF and netlist, and the
  chip's clock tree balanced to the reference registers' insertion delays
  above;
* its own IR and power analysis with the new figures below.

Port arcs against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A base-layer release lays every port path and the clock tree out again,
and repairs port hold with the kit's delay cells, whose delay at SS is
three to four times their delay at FF. Each port arc of release 2.0's
models must lie within **200 ps** of release 1.2's, at every corner, and
``make check-handoff`` fails otherwise (against
``runs/release_1.2_port_arcs.csv``, read from release 1.2's views). The
tolerance follows the moves that two trial layouts of release 2.0 showed
before the release run, up to 176 ps and 198 ps at SS on clock-to-output
arcs of ``dp_*`` outputs, against 125 ps between releases 1.0 and 1.1.
Release 2.0's own arcs moved by up to 175.8 ps at SS (the setup arc of
``mx_result0_action[1]``, which fell as the hold cells on that input were
taken out) and 106.4 ps at FF (``runs/release_2_0.rst``, layout P). Every arc still meets its port budget at every corner,
which ``make check-handoff`` checks as well, so a chip that was timed
against the budgets needs no other change than new timing. A chip closed
against release 1.2's own arcs with less margin than 200 ps must be
closed again with release 2.0's models.

Spare cells
-----------

From release 1.1 the block holds 49 groups of spare cells for metal-only
fixes: 833 cells and 109.3 um2, about 1% of the standard-cell area, all RVT.
Each group has two scan flops, a clock gate, two NAND2, two NOR2, an AOI22,
an OAI22, an XOR2, three inverters (two ``x1``, one ``x4``), two buffers
(``x2``, ``x4``), a tie-high and the tie-low that ties every spare input.
Spare outputs are open. ``get_cells spare_*`` finds every spare; a group is
``spare_<unit>_<nn>_*``. Release 2.0 places its groups anew on its own
placement, by the same plan, and keeps 49 of them although its placement
would meet the reach with 48. All its spares are free, so its metal-only
fixes start from the full set.

.. list-table:: Groups of release 2.0
   :header-rows: 1
   :widths: 40 12 48

   * - Unit
     - Groups
     - Where
   * - Scoreboard and pickers
     - 22
     - west and south of the action array, where its registers lie
   * - Action store
     - 11
     - three in one channel fence, two in the other, five in the east
       strip along the array's height, and one west of the array
   * - Result queue
     - 6
     - west of the array, from the middle of the core to the north edge
   * - Context manager
     - 4
     - south of the array and in the west
   * - Descriptor store, slot table
     - 2 each
     - west and south of the array, beside their registers
   * - Program loader, AHB slave
     - 1 each
     - west side; the AHB slave's group by the west edge

Every register lies within 35 um (Manhattan) of a group.
``runs/spare_map.txt`` lists each group of release 2.0 and its place, and
``runs/spares.rst`` those of release 1.1. The specification's
spare cell plan (:ref:`spec-spares`) gives the reasons for the mix and the
rules of a metal-only change: signal wires on M2 to M7 and vias V1 to V6
only, no cell moved, added or resized, and the supplies, pins, M8 and M9
untouched, so the abstract and the pins of a metal-only release stay those
of the release that it changes. The spare flops' clocks and the spare gates' inputs are tied
low; a fix connects them to a leaf of the tree in metal and is timed again.

Power and IR drop
-----------------

The supply pins ``VDD`` and ``VSS`` are 17 straps each on M9, 1.6 um wide,
running north-south over the whole block. The block's grid joins M9 down
to the rails through M8 to M1. Feed the straps from the chip's bumps: the
block's analysis takes one bump of each rail in every 50 um square, the
``VSS`` bumps offset by 25 um in both directions from the ``VDD`` bumps, and
six feed points on the two straps under each bump (the list is
``signoff/power_sources.toml``). A chip that feeds the straps more sparsely
sees more drop inside the block.

In release 2.0's release build the block draws 58.6 mW at SS on the bench's
full-load workload, with 3 mW counted for each of the ten macros as if read
every cycle. Its static drop is 1.77% (11.1 mV, at the lower descriptor
SRAM) on ``VSS`` and 0.66% (4.2 mV) on ``VDD``, against the block's limit of
2.5% per rail (15.75 mV at 0.63 V). The drops
of the levels add, so the chip's own drop from its bumps to these straps
must fit in the rest of the chip's budget, and the block's share is the
figure above. The power and IR figures rest on the macros' stated 3 mW and
their typical-only views, so they are estimates.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``
with ``scan_en``, all on the south edge. Chains 0 to 6 hold the
``core_clk`` flops, 2,101 or 2,102 each, and chain 7 holds only the 109
``fabric_clk`` flops. Shift runs at 100 MHz on both clocks, so one load
takes 2,102 cycles, about 21 us. The tester's budget on every port in shift
is 4 ns of the 10 ns period, and the block's scan ports were repaired for
6 ps more hold than a minimum delay of 0. Every clock gate is open while
``scan_en`` is 1. Hold ``scan_en`` at 0 in functional mode.

What the block does not do
--------------------------

* It holds no header vector, builds no keys and runs no ALUs. The datapath
  does.
* It performs no lookups. The crossbar does, and the block does not retry
  or time out a lookup.
* It does not accept program writes while it is enabled or busy.
* Its AHB-Lite port takes only 32-bit aligned transfers and has no
  ``HBURST`` or ``HPROT`` inputs.
* Its memories have no ECC, parity or built-in self-test, and no
  retention or power switching.
* It has no scan compression. The chains are plain shift chains.
