AHB data phase lengths
======================

The interface gave the AHB data phase as "about 8 to 10" ``fabric_clk``
cycles. The bench's own report lines disagree: every run at 1.111 ns reports
``OKAY data phases took 6 to 11 fabric cycles``, and ``test=ahb_reset``
reports ``after a cut the next data phase took 9 to 11 fabric cycles, on an
idle bus 6 to 6``. The sentence in :doc:`../doc/interface` (AHB timing) now
gives the lengths that the handshake yields, and the specification's
queue-depth section refers to it.

Derivation
----------

Lengths count fabric cycles from the accepting edge up to and including the
cycle in which ``HREADYOUT`` is 1 again, as the bench counts them. At the
rated clocks three core cycles (3.333 ns) are 3 ps longer than one fabric
cycle (3.33 ns).

* Idle bus. The request rises on the first edge of the data phase. The
  core's first synchronizer flop takes it within a core cycle, and the
  acknowledge rises three core cycles after that (four for a memory read),
  more than 3.333 ns and at most 5.555 ns after the request. The first
  fabric flop takes it on the third edge and the second on the fourth, and
  the fifth returns ``HREADYOUT`` to 1: 6 cycles.
* After another transfer. The next request waits until the synchronized
  acknowledge has been low for four edges. The acknowledge falls at most
  three core cycles after the request falls, so the synchronizer shows it
  low one or two edges later. A transfer whose address phase meets the last
  cycle of the one before takes 11 cycles, and 12 when the acknowledge falls
  within those 3 ps after a fabric edge. A later transfer takes less.
* After a bus reset. The reset clears the count. With no acknowledge in
  flight the request rises on the fifth edge after the reset, 9 cycles for
  a transfer accepted on the first edge after it. An acknowledge that the
  synchronizer still shows after the reset holds the count at zero for up
  to two more edges, or three when it falls within the same 3 ps window
  after a fabric edge: 9 to 12 cycles.
* An ERROR response from the core ends with two cycles where OKAY has one,
  so it takes one cycle more. A size or alignment fault is answered by the
  slave alone in two cycles.

Bench figures
-------------

From ``make tb`` and ``make bench-phase`` (every run at 21 core periods
around 1.111 ns and 21 around 1.000 ns, fabric at 3.33 ns), on the bench of
this change:

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 32

   * - Case
     - Derived at 1.111 ns
     - Bench at 1.111 ns
     - Sweep, 0.990 to 1.121 ns
   * - Idle bus
     - 6
     - 6 (``test=ahb_reset``)
     - 5 or 6. Below 1.110 ns three core cycles are shorter than a fabric
       cycle, so the acknowledge can reach the first flop an edge early.
   * - Any OKAY transfer that no bus reset met
     - 6 to 12
     - 6 to 11 in every run
     - 5 to 11
   * - First transfer after a bus reset
     - 9 to 12
     - 9 to 11
     - 8 to 12 (8 at 0.990 to 1.010 ns, 12 at 1.117 to 1.121 ns)

Not checked
-----------

No run reaches 12 cycles at the rated clocks, since the 3 ps window is not
met, and no run reports the length of an ERROR data phase. The bench fails
an OKAY data phase only above 15 cycles, not above the 12 that the
interface now gives, and it leaves the first transfer after a bus reset out
of that check.
