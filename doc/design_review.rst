Design review
=============

The plan was first reviewed before design work, against the requirements
alone. DR-12 to DR-14 came from a second reading of the plan, against the
design as it stands. Each finding below gives the case that failed or could
fail, its severity, the fix or the rule that the specification now carries,
and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and runs of the flow
by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With an address register in front of the action store, result A's
       word is on the macro output in R+2 while the bank mux was planned
       in R+3, so A's action carries result B's word and B's write mask
       goes to A's context.
     - serious
     - The macro is the register stage on both paths. The queue head drives
       the macro's address in R+1, the bank mux and channel register work
       in R+2, the output register loads in R+3. Latency is four cycles.
     - ``test=latency`` (``FIGURE action_latency``), ``test=same_bank``
   * - DR-2
     - Nothing aligns the frame counter with the crossbar frame. After a
       core reset alone, slot 0's table goes out in another slot's
       crossbar cycle.
     - serious
     - Input ``mx_frame_start`` with a lead of four cycles reloads the
       counter. Nothing issues until the first frame start after a reset
       or an enable. A pulse out of step or a missing pulse sets a sticky
       error.
     - ``test=frame``, ``test=core_reset``
   * - DR-3
     - The kit's 256x128 simulation model ORs each write into memory and
       the 64x256 has an empty stub, so a loaded program reads back X.
     - serious
     - The project's own models overwrite on a write and drive X on the
       output after an edge without a read. Sign-off names them as the
       macros' models.
     - ``test=program``, the gate-level runs of sign-off
   * - DR-4
     - Coarse gate enables come from flops that reset to 0, so the gated
       flops see no edge in reset and start random.
     - serious
     - Every coarse gate is forced open while the synchronized reset is
       asserted, and the reset is held at least four cycles.
     - ``scripts/xcheck.sh`` (no control output unknown after reset), the
       random-start gate-level runs of sign-off
   * - DR-5
     - With the fabric reset synchronized inside, the slave leaves reset
       two edges after the bus master, and a transfer in the first cycle
       is lost.
     - serious
     - ``ahb_hresetn`` is the bus's ``HRESETn``, released synchronously to
       ``fabric_clk`` and used directly.
     - ``test=ahb_reset``
   * - DR-6
     - A fabric reset cleared the held command and the acknowledge
       synchronizer, so the core could run half a command and a later read
       could return an earlier read's data. A core reset could leave the
       bus stalled, and accesses during it returned OKAY.
     - serious
     - The synchronizers and the held command and response registers take
       no reset. The fabric reset clears only the bus-facing state, and a
       new request waits until the acknowledge has been low for four
       fabric cycles. The core-side responder stays outside the core reset
       and answers ERROR while the core is in reset or draining.
     - ``test=ahb_reset``, ``test=core_reset``
   * - DR-7
     - A completion for a context whose count is zero wraps the count, a
       result for a table that is not outstanding completes it early, and
       stray results into a full queue overwrite its head.
     - serious
     - Results with a bad or invalid context, or that find the queue full,
       are dropped. Results for a table that is not outstanding are marked
       and their action is suppressed. Completions against a count of zero
       are dropped. Each case sets a sticky error bit.
     - ``test=stray``
   * - DR-8
     - The action array's channels and east strip are too narrow for the
       tap step, so cells there lie 60 to 90 um from a tap.
     - serious
     - The floorplan script places tap cells in every channel and strip
       row at most 25 um apart.
     - ``signoff run --early`` on the placed design, the floorplan check in
       CI
   * - DR-9
     - The replicated masks and one-hot table ids were undercounted, and
       an unreplicated one-hot id drives about 48 loads inside the pick.
     - minor
     - The one-hot id is replicated with the masks, each copy driving at
       most six contexts, and the flop estimate is restated.
     - The trial placement's worst paths in ``runs/``
   * - DR-10
     - Clearing a context's pending-write vector only when its count
       reaches zero holds a match longer than the exact rule.
     - minor
     - The interface states the rule as the compiler's contract, and the
       workload has overlapping actions of one context.
     - ``test=workload`` (``FIGURE packet_interval``)
   * - DR-11
     - Twenty-four contexts at 12 cycles give 288 cycles of residence,
       which includes the engine's own admission, pick and retirement
       cycles.
     - minor
     - Program length is residence from admission to retirement, and the
       workload is sized to it.
     - ``test=workload``
   * - DR-12
     - Stale acknowledge. A bus reset of one fabric cycle cuts a read or
       write that the core has already taken, and the master starts a new
       transfer on the next edge. If the slave took the old command's
       acknowledge for the new one, a read would return the old data and a
       write would get OKAY before it was done.
     - serious
     - No change. The wait of DR-6 (four fabric cycles of low acknowledge)
       covers the latest old acknowledge with one cycle to spare. The
       margin is derived in :doc:`specification`.
     - ``test=ahb_reset``, reads and writes cut on every edge from the
       request to past the transfer's end, at four clock phases: passes,
       every next read returns its own word and every next write reads back
   * - DR-13
     - Credits at one match a cycle. A program of 12 tables at one packet
       every 12 cycles holds a credit from the pick to the action word, and
       32 credits with a reserve of four were estimated to keep the full
       rate up to a crossbar latency of 25 cycles. The interface gave only
       the 100-cycle limit.
     - serious
     - Open. The interface now states the full rate up to a crossbar
       latency of 23 cycles, as measured, and the specification gives the
       measured rate up to 95 cycles. Beyond 23 cycles a 12-table program
       falls short of one packet every 12 cycles (16.5 cycles at 40). Full
       rate up to the crossbar's 100-cycle limit needs about 112 credits
       and a queue of the same depth, which is not in the RTL proposed for
       freeze and is listed as open in the README.
     - ``test=latency`` (``FIGURE full_rate_interval``, 12.000 cycles at 23)
       and its two-port bursts, with no result dropped: passes.
       ``make credit_sweep`` for the curve
   * - DR-14
     - Program readback during traffic. The descriptor and action memories
       have one port each, so a readback that took the port would give the
       datapath a wrong action word or the bus wrong data.
     - serious
     - No change to the design. The interface now says plainly that these
       reads get ERROR unless the engine is disabled and idle.
     - ``test=workload``, readbacks every few cycles at full load, then
       disabled with packets inside, then idle: passes, every readback
       refused until idle, every action word right, and OKAY with the
       loaded data once idle

Every bench run named above passes on the RTL and on the synthesized and
routed netlists of layouts F, H6 and H7 (sign-off's ``bench`` and ``gatesim``), and
``scripts/xcheck.sh`` passes on the RTL and on that routed netlist. The
tap rule of DR-8 passes in sign-off's ``placement`` check and in the early
run in CI. The worst paths that DR-9 asks for are in ``runs/synth.rst``,
``runs/place.rst`` and ``runs/layout2.rst``. The protocol models added six
scenarios of their own, which run in ``test=latency``, ``test=core_reset``
and ``test=stray`` (``runs/model.rst``). The checks of DR-12 to DR-14 ran
on the RTL and on the synthesized and routed netlists of layouts H6 and H7
in their whole sign-off runs (``runs/signoff_h.rst``, ``runs/signoff_h7.rst``).
