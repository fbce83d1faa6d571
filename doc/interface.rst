Issue engine interface
======================

The issue engine ``issue_engine`` is the control half of one match-action
processor. It holds ``CONTEXTS`` packet contexts (32 in this build, from 16 to 32 by the parameter) and the
processor's program, and in every core cycle it chooses up to two match
lookups and one action for the datapath east of it. This document gives what
is seen at the ports and in the registers, fully enough to build a
testbench from. Cycle numbers count rising edges of ``core_clk``. A signal
"in cycle N" is the value that the receiving register samples at the end of
cycle N.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.111 ns (900 MHz). Every port except ``ahb_*`` is
       sampled or driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low. It may be asserted and released at any
       time, asynchronously to ``core_clk``, and must stay low for at least
       four ``core_clk`` cycles with the clock running. It is synchronized
       inside with two registers, so it takes effect two or three cycles
       after it falls and ends two or three cycles after it rises.
   * - ``fabric_clk``
     - in
     - AHB-Lite clock ``HCLK``, 3.33 ns (300 MHz), asynchronous to
       ``core_clk``.
   * - ``ahb_hresetn``
     - in
     - AHB-Lite ``HRESETn``, active low, asserted and released
       synchronously to ``fabric_clk``. It acts on the same edge as in the
       bus master, with no synchronizer.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chain 7 holds the ``fabric_clk`` registers.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Tied low in the RTL and stitched in the layout.

Packet distributor (west)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``pd_admit_valid``
     - in
     - A packet waits for admission.
   * - ``pd_admit_id[15:0]``
     - in
     - The packet's tag, returned with its admission and retirement.
   * - ``pd_admit_ready``
     - out
     - The engine admits the packet in any cycle in which both
       ``pd_admit_valid`` and ``pd_admit_ready`` are 1.

Datapath (east)
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``dp_admit_valid``
     - out
     - One-cycle pulse, one cycle after the admission handshake.
   * - ``dp_admit_context[4:0]``
     - out
     - The context that now holds the packet.
   * - ``dp_admit_id[15:0]``
     - out
     - The packet's tag.
   * - ``dp_match0_valid``, ``dp_match1_valid``
     - out
     - A match request on port 0 or 1. One-cycle pulse per request.
   * - ``dp_match{0,1}_context[4:0]``
     - out
     - The context whose header vector the key is built from.
   * - ``dp_match{0,1}_table[5:0]``
     - out
     - The table looked up.
   * - ``dp_match{0,1}_target[7:0]``
     - out
     - The memory-cluster target, from the table's descriptor.
   * - ``dp_match{0,1}_key_select[47:0]``
     - out
     - Eight 6-bit container numbers from which the key builder forms the
       key, from the table's descriptor.
   * - ``dp_action_valid``
     - out
     - An action word. One-cycle pulse per action.
   * - ``dp_action_context[4:0]``
     - out
     - The context the action applies to.
   * - ``dp_action_table[5:0]``
     - out
     - The table whose match result chose the action.
   * - ``dp_action_word[511:0]``
     - out
     - The action word. Bits 63:0 are its write mask, one bit for each
       container that the action writes. The datapath interprets the rest.
   * - ``dp_done_valid``
     - in
     - The datapath has finished one action of a context.
   * - ``dp_done_context[4:0]``
     - in
     - That context.
   * - ``dp_retire_valid``
     - out
     - One-cycle pulse: the packet has finished its program and leaves.
   * - ``dp_retire_context[4:0]``
     - out
     - The context that is freed.
   * - ``dp_retire_id[15:0]``
     - out
     - The packet's tag, as it was admitted.

Memory crossbar (north)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``mx_result0_valid``, ``mx_result1_valid``
     - in
     - A match result on result port 0 or 1. Results come back in any
       order, on either result port, whichever match port issued them.
   * - ``mx_result{0,1}_context[4:0]``
     - in
     - The context of the match request.
   * - ``mx_result{0,1}_table[5:0]``
     - in
     - The table of the match request.
   * - ``mx_result{0,1}_action[2:0]``
     - in
     - The action that the lookup chose, one of the table's eight.
   * - ``mx_frame_start``
     - in
     - One-cycle pulse that marks the crossbar frame. See
       `Frame alignment`_.

AHB-Lite program port (west)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - ``HSEL``
   * - ``ahb_haddr[15:0]``
     - in
     - ``HADDR``, byte address within the engine's 64 KB window.
   * - ``ahb_htrans[1:0]``
     - in
     - ``HTRANS``. NONSEQ and SEQ start a transfer, IDLE and BUSY don't.
   * - ``ahb_hwrite``
     - in
     - ``HWRITE``
   * - ``ahb_hsize[2:0]``
     - in
     - ``HSIZE``. Only 32-bit transfers (``3'b010``) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - ``HWDATA``
   * - ``ahb_hready``
     - in
     - ``HREADY``, the bus's ready.
   * - ``ahb_hrdata[31:0]``
     - out
     - ``HRDATA``
   * - ``ahb_hreadyout``
     - out
     - ``HREADYOUT``
   * - ``ahb_hresp``
     - out
     - ``HRESP``, 0 OKAY, 1 ERROR.

Normal operation
----------------

Software loads the program over AHB-Lite while the engine is disabled: the
frame length, the table mask, the slot table, the descriptors and the action
words. It then sets ``CTRL.enable``. From then on the engine admits packets,
issues their matches in the slots that the slot table gives, turns each match
result into an action word, and retires each packet when its program is
done.

Admission
~~~~~~~~~

``pd_admit_ready`` is 1 while the engine is enabled, out of reset and drain,
and has a free context. On a handshake the engine takes a free context (which
one is its own choice), marks it valid, clears its scoreboard state and makes
it the youngest context. ``dp_admit_valid`` pulses in the next cycle with the
context and the tag, so the datapath can load the header vector into that
context. Slot entries are read only while a context is valid, so a match
request leaves in cycle ``N`` only if some context was valid in cycle
``N - 3``. A new context's first request therefore leaves at the earliest
in the cycle after ``dp_admit_valid``, and two cycles later in an engine
that was empty.

Issue
~~~~~

The crossbar frame is ``FRAME_LENGTH`` cycles long (1 to 32). For each frame
cycle ``f``, slot table entry ``f`` names at most one table for each match
port. In the pick cycle of frame cycle ``f``, table ``T`` named for port
``p`` issues for context ``c`` when all of these hold:

* the engine is enabled and aligned to the frame (see `Frame alignment`_),
* enough match credits are free (see `Credits`_),
* ``c`` is valid,
* ``T`` is set in ``TABLE_MASK``,
* ``T`` has not yet been issued for ``c``,
* every table in the predecessor mask of ``T`` is complete for ``c``,
* no container in the key-field mask of ``T`` is set in the pending-write
  vector of ``c``.

Among the contexts for which all of these hold, the oldest (the earliest
admitted) issues. Each port has its own picker, so both ports may issue for
the same context in one cycle (for different tables). When both ports name
the same table in one slot entry, port 1 issues nothing for that entry.

The request leaves on ``dp_match{p}_*`` in the cycle after the pick. The
match request for frame cycle ``f`` is valid at the port in the cycle that
the crossbar gives to frame cycle ``f``, as defined in `Frame alignment`_.

Completion and pending writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table is complete for a context when its action word leaves on
``dp_action_*``. On the clock edge that loads the action word into the
output register (so that ``dp_action_valid`` is 1 in the next cycle), the
scoreboard of that context

* sets the table's completion bit,
* ORs the action's write mask (bits 63:0 of the action word) into the
  pending-write vector,
* adds one to the outstanding-action count.

A completion on ``dp_done_*`` subtracts one from the count. When the count
reaches zero, the pending-write vector is cleared. A field is therefore
released only when every action of its context has completed, not when the
action that writes it has. Compilers must schedule with this rule: a table
whose key reads a container that some action of the same packet writes is
held until all issued actions of that packet are done.

A pick sees every claim made by an action word that left in an earlier
cycle: an action word that is valid at ``dp_action_*`` in cycle ``A`` is
seen by the picks of cycle ``A`` onwards, whose requests leave from cycle
``A + 1``. A completion at ``dp_done_*`` in cycle ``D`` is seen by the picks
of cycle ``D + 2`` onwards, whose requests leave from cycle ``D + 3``. A match request and an action word of the same context that leave in
the same cycle are ordered by the datapath: it builds the key from the header
vector as it was before that action.

A completion at ``dp_done_*`` in cycle ``D`` counts on the edge that ends
cycle ``D + 1``, which is the edge that loads an action word valid at
``dp_action_*`` in cycle ``D + 2``. When an action word and a completion of
the same context count on one edge, the count is unchanged and the write
mask is ORed into the pending-write vector, which is not cleared.

Retirement
~~~~~~~~~~

A context is done when every table in ``TABLE_MASK`` is complete and its
outstanding count is zero. The engine then pulses ``dp_retire_valid`` with
the context and the packet's tag, within four cycles, and frees the context.
When several contexts are done at once they retire one per cycle, in an
order that the engine chooses (this build takes the lowest context first).
The engine also chooses which free context to admit into. A context is
valid from the cycle in which its ``dp_admit_valid`` is 1 to the cycle before
its ``dp_retire_valid``, and can be admitted again from the cycle after its
``dp_retire_valid``. ``STATUS`` and the result check of `Checks on the
neighbours`_ take valid in this sense.

A program's length is its residence, from the
admission handshake to ``dp_retire_valid``. With 32 contexts the engine
sustains one packet every 12 cycles for programs of up to 384 cycles of
residence, and with 24 contexts up to 288 cycles, which includes about five cycles of the engine's own: one from
the handshake to the first possible pick, one to leave the pick, and three
from the last completion to ``dp_retire_valid``.

Action path
~~~~~~~~~~~

A result at ``mx_result{0,1}_*`` in cycle ``R`` reads action word
``{table, action}`` of the action store. Without contention its action word
is valid at ``dp_action_*`` in cycle ``R + 4``. The engine takes two results
and gives one action a cycle. Results wait in a 128-entry queue in arrival
order. Two results that arrive in the same cycle enter it port 0 first.
While results wait, each extra result in front adds one cycle.

Credits
~~~~~~~

The engine holds 131 match credits. A match request takes one, and the
credit comes back when the action word of its result leaves the engine. The
free-credit count drops on the edge that ends the cycle in which the request
is valid at ``dp_match{p}_*``, one cycle after the pick, so a pick happens
only in a cycle that starts with at least four free credits by that count,
which covers the picks of the cycle before. At most 131 matches are ever in
flight, the engine's own results fill at most 126 of the queue's 128
entries (125 when every result comes at least one cycle after its request),
and the crossbar is never stalled.

A program that needs one match a cycle, such as 12 independent tables at
one packet every 12 cycles, keeps that rate at every crossbar latency up to
the stated limit of 100 cycles, with results returned in any order, as long
as a packet's residence at that latency fits the contexts (384 cycles at 32
contexts). The sizing is derived in :doc:`specification`.

Frame alignment
~~~~~~~~~~~~~~~

The crossbar pulses ``mx_frame_start`` in cycle ``S`` once in every frame.
The match requests of frame cycle 0 of that frame are valid at
``dp_match{0,1}_*`` in cycle ``S + 4``, those of frame cycle ``f`` in cycle
``S + 4 + f``. After a core reset and after ``CTRL.enable`` rises, nothing
issues until the first ``mx_frame_start``. While ``CTRL.enable`` is 0,
``mx_frame_start`` is ignored: ``STATUS.aligned`` reads 0 and neither frame
bit is set. The pulse is registered, so a pulse in the cycle before the
enable takes effect already counts. That is the cycle before
``pd_admit_ready`` rises when a context is free. Once aligned, the engine
expects ``mx_frame_start`` exactly every ``FRAME_LENGTH`` cycles:

* A pulse in any other cycle sets ``ERROR.frame_misaligned`` and realigns
  the frame to the new pulse. Requests picked from slot entries read
  before the pulse was registered still leave, up to cycle ``S + 3``.
* A frame whose pulse is missing sets ``ERROR.frame_missing``. The engine
  keeps its alignment and goes on issuing.

Stated latencies of the neighbours
----------------------------------

The engine relies on these limits. Its post-reset drain of 128 cycles is
longer than either, so that no result or completion of a packet from before a
core reset reaches a context admitted after it.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Limit
   * - Memory crossbar
     - Exactly one result for each match request, within 100 cycles of the
       request at ``dp_match{p}_*``, in any order. This one bound serves
       the drain after a core reset and the rate (see `Credits`_).
   * - Datapath
     - Exactly one completion for each action word, within 100 cycles of
       ``dp_action_valid``.
   * - Datapath
     - Builds a match key from the header vector as it stands in the cycle
       in which the request is valid at ``dp_match{p}_*``, and before it
       applies an action word of the same cycle. Pulses ``dp_done_valid``
       for an action no earlier than the cycle at whose end the action's
       writes are applied to the header vector.
   * - Datapath
     - Treats ``dp_admit_valid`` as replacing whatever it held for that
       context. After a core reset alone it gets no retirement for the
       contexts it held.
   * - Packet distributor
     - Holds ``pd_admit_valid`` and ``pd_admit_id`` until the handshake.

Checks on the neighbours
------------------------

The crossbar and the datapath are trusted but checked. Each case below sets a
sticky bit in ``ERROR`` and has the outcome given.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - ERROR bit
   * - Result whose context is ``CONTEXTS`` or above, or not valid
     - Dropped at the input
     - ``result_context``
   * - Result that finds the queue full: 128 results held at the start of
       the cycle after it arrives, counting a port 0 result of the same
       cycle first. A result that leaves in that cycle frees no place for
       it. The queue reads in every cycle in which it holds a result, so
       only a port 1 result that arrives beside a port 0 result while 127
       are held is dropped.
     - Dropped at the input
     - ``result_overflow``
   * - Result whose table is not issued, or already complete, for its
       context, checked in the cycle after it arrives
     - Goes through the queue and the store, but no action word leaves, no
       scoreboard state changes and no credit returns. The error bit is set
       as the result passes the store, after its wait in the queue.
     - ``result_unexpected``
   * - Completion whose context is ``CONTEXTS`` or above, or whose count is zero
     - Dropped
     - ``done_unexpected``
   * - ``mx_frame_start`` out of step
     - Realigned
     - ``frame_misaligned``
   * - ``mx_frame_start`` missing
     - Alignment kept
     - ``frame_missing``
   * - Credit that returns in a cycle that starts with all 131 credits
       free by the count
     - The count stays at 131. With one request in the same cycle it ends
       the cycle at 131, and with two at 130.
     - ``credit_overflow``

The checks rest on the one-result and one-completion rules and do not
cover every breach of them. A second result for the same issued table that
arrives before the first one's action word has left passes the result
check, and both action words leave, so the datapath applies that action
twice. Both return a credit, and the count then stands one above the true
number of free credits. No legitimate credit returns while all 131 are free,
so ``credit_overflow`` is set by the first return that finds the count at
131. That return comes at the latest when the engine drains, because the
last real credit then comes back to a count that already reads 131. The
bit is set when the count would pass 131, not when the duplicate arrives,
and it does not stop the second action word. Until it is set the engine can
have more than 131 matches in flight, and the queue can drop a real result,
whose context then never retires until a core reset.

A spare completion for a context whose count is above zero is taken as real
and can release a field early. A stray result that waits in the queue
holds an entry without a credit, so the queue can fill and drop a real
result. The result queue is sized for the engine's own requests only. A
completion judged against a count of zero is judged against the count
before the edge, so it is dropped even if an action word of that context
leaves in the same cycle.

Results and completions that arrive during a core reset or the drain after
it are ignored without an error.

Registers
---------

The AHB-Lite port gives 32-bit access to the registers and the program
memories. Every transfer must be a 32-bit word at an aligned address. Any
other size, an unaligned address, an unmapped address or an access refused
below ends with an ERROR response and has no effect. Reads of write-only
positions and reserved bits return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``. Bit 1 ``read_copy``: the descriptor copy (0 or 1)
       that reads of the descriptor space return.
   * - ``0x0004``
     - ``STATUS``
     - RO
     - --
     - Bit 0 ``idle`` (no valid context, empty result queue, all 131 credits
       free, no action in the pipeline). Bit 1 ``aligned``. Bits 13:8 the
       number of valid contexts, as counted one cycle before the read.
       Bits 23:16 the free credits.
   * - ``0x0008``
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error bits, each cleared by writing 1: bit 0
       ``result_context``, bit 1 ``result_overflow``, bit 2
       ``result_unexpected``, bit 3 ``done_unexpected``, bit 4
       ``frame_misaligned``, bit 5 ``frame_missing``, bit 6
       ``slot_conflict``, bit 7 ``credit_overflow``. A bit that is set and
       cleared in the same cycle ends the cycle set.
   * - ``0x000C``
     - ``FRAME_LENGTH``
     - RW, program
     - 32
     - Bits 5:0, the frame length in cycles, 1 to 32. A write whose 32-bit
       value is 0 or above 32 gets an ERROR response.
   * - ``0x0010``
     - ``TABLE_MASK_LO``
     - RW, program
     - 0
     - Tables 31 to 0 of the program.
   * - ``0x0014``
     - ``TABLE_MASK_HI``
     - RW, program
     - 0
     - Tables 63 to 32 of the program.
   * - ``0x0018``
     - ``CONTEXTS``
     - RO
     - --
     - The number of contexts of this build (32).
   * - ``0x0100`` + 4 ``f``
     - ``SLOT[f]``, ``f`` = 0 to 31
     - RW, program
     - valid bits 0
     - Bits 5:0 the table of port 0, bit 6 its valid, bits 13:8 the table
       of port 1, bit 14 its valid. An entry whose two valid tables are
       equal is written and sets ``ERROR.slot_conflict``.
   * - ``0x1000`` to ``0x17FC``
     - descriptor space
     - RW, program
     - kept
     - Table ``t`` at ``0x1000 + 32 t``, eight words, word ``i`` holding
       bits ``32 i + 31`` to ``32 i``.
   * - ``0x8000`` to ``0xFFFC``
     - action space
     - RW, program
     - kept
     - Action word ``w = 8 t + a`` (table ``t``, action ``a``) at
       ``0x8000 + 64 w``, sixteen words, word ``i`` holding bits
       ``32 i + 31`` to ``32 i``.

Writes to ``STATUS`` and ``CONTEXTS`` get an OKAY response and have no
effect. Positions marked "program" can be written only while ``CTRL.enable`` is 0
and ``STATUS.idle`` is 1. The descriptor and action spaces can be read only
then too, because each of their memories has one port, which the match and
action paths use while the engine runs. Otherwise the access gets an ERROR
response and has no effect. A refused read returns ERROR whether the engine
is enabled or disabled with packets inside, never reaches the memory and
does not disturb the traffic.

Descriptor layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Predecessor mask: tables that must be complete before this one
       issues.
   * - 127:64
     - Key-field mask: containers that this table's key reads.
   * - 175:128
     - Key selectors, eight 6-bit container numbers, selector ``k`` in bits
       ``128 + 6 k + 5`` to ``128 + 6 k``.
   * - 183:176
     - Memory-cluster target.
   * - 255:184
     - Not used by the engine. Stored and read back.

Program memory writes are staged, because the memories have no bit mask.
The engine has one 256-bit staging register of eight words. A write to
word ``i`` of a descriptor or of an action word stores its data in staging
word ``i mod 8``. A write to the last word of a memory row commits the row:
word 7 of a descriptor writes all 256 bits to both descriptor copies, and
word 3, 7, 11 or 15 of an action word writes that word's 128-bit slice
(words 0 to 3, 4 to 7, 8 to 11 or 12 to 15). The other words of the row come
from the staging register as it stands, so software writes a row's words in
ascending order. Reads return the memory's content, never the staging
register.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, and for 128 cycles after the synchronized
reset ends (the drain), ``pd_admit_ready`` is 0 and results and completions
are ignored. The core reset clears every context, the result queue and the
action pipeline, the credits (to 131), ``CTRL``, ``ERROR``, ``FRAME_LENGTH``
(to 32), ``TABLE_MASK``, the slot table's valid bits and the frame
alignment. The descriptor and action memories keep their contents, and so do
the slot table's table numbers. No output pulses while in reset:
``dp_admit_valid``, ``dp_match{0,1}_valid``, ``dp_action_valid`` and
``dp_retire_valid`` are 0 from the third cycle after ``core_rst_n`` falls
until the reset ends, and stay 0 through the drain except as set up by
software afterwards.

An AHB access that reaches the core while it is in reset or draining gets an
ERROR response and has no effect. An access that the core was executing when
the reset came gets an ERROR response, and may or may not have taken effect.
An access answered OKAY has taken effect even when a core reset follows it,
so a slot write answered OKAY leaves its table numbers in place and the
reset clears only their valid bits.
The AHB side needs no reset of its own for this.

AHB reset alone
~~~~~~~~~~~~~~~

``ahb_hresetn`` clears only the AHB-facing state of the slave: the transfer
in progress, its request to the core and the response state. The core side
and the engine go on undisturbed. A transfer in flight when the reset comes
is lost to the bus master. Its request is withdrawn, and the core carries out
the command whole or not at all. The slave takes a new transfer in the first
cycle after ``ahb_hresetn`` rises (its ``HREADYOUT`` is 1 in reset). It holds
that transfer's data phase until its synchronized acknowledge has been low
for four ``fabric_clk`` cycles, which covers any command that the core was
still carrying out, then carries the new transfer out.

AHB timing
~~~~~~~~~~

A transfer is accepted in its address phase (``HREADYOUT`` is 1 then). The
data phase holds ``HREADYOUT`` at 0 while the command crosses to the core and
the response crosses back, each through a two-register synchronizer. At the
rated clocks, and counted in ``fabric_clk`` cycles up to and including the
one in which ``HREADYOUT`` is 1 again, an OKAY data phase takes 6 cycles on
an idle bus and at most 12 after another transfer or after a bus reset,
because each request waits until the synchronized acknowledge of the one
before has been low for four ``fabric_clk`` cycles. A transfer whose address
phase meets the last cycle of the one before takes 11 cycles (10 when the one
before ended in an ERROR from the core), or one more where the acknowledge
falls just after a ``fabric_clk`` edge, and the first transfer after
``ahb_hresetn`` takes 9 to 12 (:ref:`spec-bus-reset`). The slave withdraws
its request in the cycle after the synchronized acknowledge arrives, which is
the last cycle of an OKAY response and the first of an ERROR response, so
after an ERROR the wait ends a cycle sooner in the next data phase. An ERROR
response from the core ends with the usual two cycles and so takes one cycle
more than OKAY. An ERROR response of the slave itself (a size or alignment
fault) takes just the two cycles.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Match request and action word of one context in one cycle
     - The datapath builds the key before applying the action.
   * - Both match ports pick one context
     - Allowed, for different tables. Both issue.
   * - Both slot entries name one table
     - Port 1 issues nothing for that entry.
   * - Two results in one cycle
     - Both enter the queue, port 0 first.
   * - Action word (valid in cycle ``D + 2``) and completion (in cycle
       ``D``) of one context, which count on one edge
     - Count unchanged, write mask ORed in, pending-write vector kept.
   * - Program write during traffic
     - Refused with an ERROR response.
   * - Read of a descriptor or action word during traffic, or while
       disabled with packets inside
     - Refused with an ERROR response. The memory is not read.
   * - Admission and retirement of one context in one cycle
     - Cannot happen: a context is free from the cycle after its
       ``dp_retire_valid`` is driven.
   * - Access in the first cycle after ``ahb_hresetn`` rises
     - Taken, and completed after the held request clears.
   * - AHB access that reaches the core in the first cycle after the drain
     - Taken. ``pd_admit_ready`` stays 0 until software sets
       ``CTRL.enable`` again, since the core reset cleared it.
