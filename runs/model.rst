Protocol model runs
===================

The scoreboard's ordering rules are checked with two Murphi models before
the scoreboard RTL is written. Both have two contexts, three tables and two
containers, the smallest size at which requests of two contexts and two
tables meet on one container. ``model/messages.m`` treats the engine, the
memory crossbar and the datapath as agents that exchange messages in any
interleaving. ``model/pipeline.m`` follows the match and action pipelines
cycle by cycle with the stages F-2, F-1, F0 and F1 and R to R+3. You run both
with ``model/run.sh`` (``make model``), and ``model/run.sh --broken`` also
runs the broken settings listed below, each of which must fail.

Both models use one program:

.. list-table::
   :header-rows: 1

   * - Table
     - Predecessors
     - Key reads
     - Action 0 writes
     - Action 1 writes
   * - 0
     - none
     - container 0
     - container 1
     - nothing
   * - 1
     - table 0
     - container 1
     - container 0
     - containers 0 and 1
   * - 2
     - none
     - container 0
     - container 1
     - nothing

Table 1 reads what table 0 writes, so it relies on the pending-write vector
as well as on its predecessor bit. Table 2 reads what table 1 writes without
being its successor, so their order is free, and tables 0 and 2 write one
container (write after write). The pipeline's frame is three cycles long
with the slot entries (0, 1), (2, 0) and (1, 1), so the last entry also
checks that port 1 issues nothing when both ports name one table.

Properties
----------

Every run checks the following. A message that the receiving state does not
expect fails an assertion.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The datapath holds the context named by every match and action, each
       table is matched and acts at most once per packet, and a packet
       retires only after every action is done.
   * - Data
     - When the datapath builds a key, no action word that it has received
       for that context still owes a write to a container the key reads.
   * - Order
     - When the datapath builds a key, every predecessor's action word has
       reached it.
   * - Deadlock and liveness
     - From every state each valid context can still retire. The message
       model also checks for states without a way forward.
   * - Bookkeeping
     - Credits equal 2 (3 in the pipeline) less the requests in flight,
       the outstanding count does not overflow, the pending-write vector is
       clear whenever the count is zero, and the sticky error bit is set
       only after a fault.

Results
-------

Rumur v2025.02.02-1, verifiers built with ``cc -O2 -mcx16`` and run with four
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - States
     - Time
     - Result
   * - ``messages``
     - two actions per table
     - 684,097
     - 29 s
     - pass
   * - ``messages_reset``
     - core reset at any time, with drain
     - 5,746,153
     - 83 s
     - pass
   * - ``messages_faults``
     - one stray result and one stray completion of the kinds the engine
       checks, one action per table
     - 244,884
     - 7 s
     - pass
   * - ``pipeline``
     - completion in the cycle that applies the writes
     - 147,896
     - 9 s
     - pass
   * - ``pipeline_lead``
     - completion two cycles before the writes are seen
     - 330,906
     - 22 s
     - pass

The first full message model (link depth 3, packet generations always
tracked) ran for 469 s with 18.6 million states, so it was cut down to a link
depth of 2, context symmetry and generations only where a core reset is
possible. The first pipeline model read the crossbar's choice and the clock
in one rule of 2,366 instances and did not finish in 300 s. The crossbar now
drives the result ports in a rule of its own before each clock edge.

Broken settings
---------------

Each check was seen to fail on a setting that breaks it. These runs are part
of ``run.sh --broken``.

.. list-table::
   :header-rows: 1

   * - Model
     - Setting
     - First failure
   * - messages
     - pick ignores the pending-write vector
     - key reads a field that is still owed
   * - messages
     - datapath completes before applying the writes
     - key reads a field that is still owed
   * - messages
     - spare completion for a context whose count is not zero
     - key reads a field that is still owed
   * - messages
     - core reset without drain
     - sticky error only after a fault
   * - messages
     - duplicate result while the first is queued
     - table acted twice (or credit overflow)
   * - messages
     - liveness not excused after a lost result
     - every packet retires
   * - pipeline
     - pick ignores the pending-write vector
     - key reads a field that is still owed
   * - pipeline
     - scoreboard claim one edge after the output register
     - key reads a field that is still owed
   * - pipeline
     - pending vector cleared on the last completion before the new mask
       is ORed in
     - key reads a field that is still owed
   * - pipeline
     - datapath builds the key after the action of the same cycle
     - key reads a field that is still owed
   * - pipeline
     - completion three cycles before the writes are seen
     - key reads a field that is still owed

With the output check repeated on the whole condition (context valid, table
issued and not complete), the duplicate result run passes (390,538 states).

Counterexamples
---------------

Each scenario below is a bench test. The first five pass on the specified
design and guard the rule that the broken setting removed.

Same-edge completion and claim. Context 0 issues tables 0 and 2 together.
Table 0's action word leaves (pending container 1, count 1), and the
datapath completes it. On the edge at which that completion is counted,
table 2's action word leaves and writes container 1. The count stays 1 and
the pending-write vector must keep container 1, so table 1 (key on container
1) must not issue until table 2's completion. A test drives exactly this
timing and checks that ``dp_match*`` for table 1 comes at least three cycles
after table 2's ``dp_done_valid``.

Claim in the same cycle. Table 1's action word of context 0 is valid at
``dp_action_*`` in cycle A. Table 2's match of context 0 (key on container 0,
which table 1 writes) was picked in A-1 and leaves in A. The datapath must
build that key from the header before table 1's writes. If the pick of cycle
A had issued table 2, its request in A+1 would read container 0 while it is
still owed. The test checks that no request whose key reads a claimed
container leaves in A+1 or later before the completion.

Early completion. The datapath asserts ``dp_done_valid`` for table 0 of
context 0 in cycle D and applies the write to container 1 at the end of D+2
or later. The count reaches zero at the end of D+1, the pick of D+2 issues
table 1, and its request leaves in D+3. With the writes seen from D+3 the
key is correct; seen from D+4 it is stale. The testbench's datapath model
must send each completion no earlier than the cycle in which the writes are
applied.

Spare completion. A completion for a context whose count is 1 but whose
action is still being applied clears the pending-write vector, and a table
reading that container issues on stale data. The engine cannot tell this
from a real completion. The test sends one and checks only that the count
and the retirement stay consistent, and the specification states that data
order rests on one completion per action word.

Old request across a core reset. Context 1 issues table 0, and the core is
reset while the request is still in the datapath. The request reaches the
crossbar after the reset, and its result arrives after the drain would have
ended if it ended early. The result is then judged against a free context
and sets ``ERROR.result_context``, or against a newly admitted packet in the
same context. A test asserts a core reset with a match in flight and checks
that the result, arriving within the crossbar's stated latency, is ignored
without an error.

Duplicate result in the queue. A stray result for context 0, table 0 arrives
while the genuine result of that table is still in the queue. Both pass the
check in R+1, two action words leave for one table, the count rises twice
and the credit counter exceeds its maximum. Checking again at the output
register (context valid, table issued and not complete) suppresses the
second one.

Stray result that fills the queue. A stray result for context 0, table 0
arrives before table 0 has issued. It is marked, but it holds a queue entry
without a credit. Table 0 then issues with the last credit, and its genuine
result finds the queue full and is dropped with ``ERROR.result_overflow``.
Context 0 never retires. A test fills the queue this way and checks the
error bit, and that a core reset recovers.

Decisions
---------

Writing the models needed these rules, which the specification must state:

#. The datapath handles admission, match requests, action words and
   retirement of one context in the order in which they leave the engine.
   In one cycle the key is built before that cycle's action is applied.
#. A match request builds its key from the header vector in the cycle in
   which the request is valid at ``dp_match*``.
#. The datapath sends ``dp_done_valid`` for an action no earlier than the
   cycle at whose end its writes are applied. The engine tolerates two
   cycles more, because a completion in cycle D reaches the picks of D+2,
   and a retirement then comes no earlier than the writes.
#. The datapath sends exactly one completion for each action word, and the
   crossbar exactly one result for each request. The engine catches only a
   completion at count zero and a result whose table is not outstanding.
#. The pending-write vector is computed from the count after the edge. A
   write mask ORed on the same edge as the last completion is kept.
#. A credit is taken at the pick and returned when the action word leaves.
   A suppressed result returns none.
#. A marked result holds a queue entry but no credit, so after a stray
   result a genuine one can be lost to overflow and its context will never
   retire until a core reset.
#. After a core reset alone the datapath gets no retirement for the
   contexts it holds, so ``dp_admit_valid`` replaces whatever the datapath
   held in that context.
#. The drain must outlast a match request still in the datapath plus the
   crossbar's latency, and every action word plus the datapath's completion
   latency.
#. Results and completions during the reset and drain are ignored without
   an error bit.

Not modelled
------------

Both models leave out the frame alignment (``mx_frame_start``), the
program load, the AHB port and the fabric reset, the key's values (only the
containers it reads), the 24-way age matrix beyond two contexts, and the
latency bounds of the crossbar and the datapath, whose ordering is free in
the models. The message model picks contexts in any order and has no cycle
timing. The pipeline model has no core reset and no faults, uses one action
per table (a second multiplies its states by about forty), scales the credits
and the queue to 3 entries and lets the datapath finish any owed action in
any cycle, with its completion in that cycle. The fault runs use one action
per table and one fault of each kind.

Run after the credit change
---------------------------

The RTL of commit ``6e15fed`` raised the credits to 131 and the queue to 128
entries, with the queue three entries smaller than the credits. Both models
were run again on 2026-12-20 (``make model``), unchanged, and every run
ended as expected: the message model passed its three settings (684,097,
5,746,153 and 244,884 states) and the pipeline model its two (147,896 and
330,906 states), in 29, 79, 7, 9 and 28 s.

The pipeline model's credit rule is simpler than the RTL's. It picks with
two free credits and no lagging count, and its queue is as deep as its
credits, so it does not check the RTL's bound of 127 queued results. That
bound is proved on the RTL itself (``make formal``), and the bench drives
the queue to the most that the engine's own results can fill
(``test=latency``, ``FIGURE queue_peak``).
