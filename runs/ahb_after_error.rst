AHB data phase after an ERROR from the core
===========================================

:doc:`../doc/interface` (AHB timing) said that a transfer whose address
phase meets the last cycle of the one before takes 11 ``fabric_clk``
cycles, or 12 where the acknowledge falls just after a fabric edge
(``ahb_data_phase.rst``). That holds after an OKAY response. After an ERROR
response from the core such a transfer takes one cycle less: 10, or 11 in
the same 3 ps window, and one more again when the core answers it with
ERROR too. The RTL is unchanged; the interface now gives both cases.

Case
----

Rated clocks, idle bus, lengths counted as in ``ahb_data_phase.rst`` (up to
and including the cycle in which ``HREADYOUT`` is 1 again):

* A read of an unmapped address (0x0200) is accepted in fabric cycle 0.
  The core answers ERROR. ``HREADYOUT`` is 0 in cycles 1 to 6, ``HRESP`` is
  1 in cycles 6 and 7, and ``HREADYOUT`` is 1 in cycle 7: 7 cycles, the
  idle 6 and one for the ERROR.
* A read of ``STATUS`` has its address phase in cycle 7. Its data phase ends
  in cycle 17: 10 cycles, where the sentence gave 11 or 12.

Cause
-----

In ``rtl/ahb_slave.sv`` the request register falls on the edge that samples
the synchronized acknowledge high, whatever the response. On that same edge
the data phase state goes to ``IDLE`` with ``HREADYOUT`` 1 for an OKAY
response, or to ``ERROR_FIRST`` with ``HREADYOUT`` 0 for an ERROR response,
which ends a cycle later. So the request falls in the last cycle of an OKAY
response and in the first of an ERROR response. The acknowledge falls, and
the four-cycle count of low acknowledge ends, at the same distance from that
edge in both cases, which after an ERROR is one cycle nearer the next
address phase.

The bound is unchanged: an OKAY data phase takes at most 12 cycles after
another transfer or a bus reset, and an ERROR from the core at most 13.
AHB-Lite allows any number of wait states.

What changed
------------

Only the sentence in :doc:`../doc/interface` (AHB timing), which now gives
11 cycles (10 after an ERROR from the core), one more in the window, and
why. No other document repeated it. The specification's bus-reset section,
the bench's comment and its failure message give only the bound of 12,
which stands.

Not checked
-----------

The lengths above are derived from the RTL. No run in this repository
times a transfer that follows an ERROR apart from the others; the bench's
``OKAY data phases took 6 to 11 fabric cycles`` line counts such transfers
among all the rest, and the bench does not time ERROR data phases
(README, open items).
