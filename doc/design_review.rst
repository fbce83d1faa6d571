Design review
=============

The plan was first reviewed before design work, against the requirements
alone. DR-12 to DR-14 came from a second reading of the plan, against the
design as it stands. DR-15 to DR-22 came from a review of the changed
credit and queue rules of DR-13, made against the requirements and the
changed sections of the specification only, before the RTL was changed.
DR-24 to DR-32 came from reading release 1.2's layout and the trial
layouts and release build of release 2.0, DR-33 to DR-35 from reading
the paths of that release build (layout M) and of the trial layouts after
it, DR-36 and DR-37 from running every bench run at core periods around
1.000 and 1.111 ns (``make bench-phase``), and DR-38 from mutants of the
queue, credit and ``STATUS`` lines (``make queue-mutants``). Each finding below gives the case that failed or could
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
       every 12 cycles holds a credit from the pick to the action word.
       With 32 credits and a reserve of four the full rate held only up to
       a crossbar latency of 23 cycles, and at 95 cycles the program fell
       to one packet every 39 cycles, while the interface allows results
       up to 100 cycles after the request.
     - serious
     - 131 credits and a 128-entry result queue, derived in
       :doc:`specification` from the 100-cycle bound, which the interface
       now states once for the drain and the rate.
     - ``test=latency`` (``FIGURE full_rate_interval`` at 100 cycles, and
       latencies drawn from 1 to 100 out of order), ``make credit_sweep``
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
   * - DR-15
     - The first sizing table added a reserve of four to a round trip that
       already counted the picks of the current and previous cycle, and
       counted a packet's 12 matches as picked ahead of its words where only
       six can be. The need is 107 credits for one pick a cycle and 111 for
       the worst 12-cycle pick pattern at 100 cycles, not 121.
     - minor
     - The specification derives the need from the picks in a window of
       ``L + 3`` cycles plus four, and bounds out-of-order returns by the
       last cycle in which the queue read nothing. 131 credits stay, 20
       above the need.
     - ``test=latency`` at 100 cycles and at latencies from 1 to 100
   * - DR-16
     - The 32-credit measurement (full rate up to 23 cycles) fits neither
       one pick a cycle (25) nor the burst pattern (21) by the stated rules.
     - minor
     - The measured program's picks lie between the two patterns. The
       specification now names the program of the measurement and gives
       credits held with each interval.
     - ``make credit_sweep``
   * - DR-17
     - The boundary cases of the first text (a full queue with every credit
       out, and two results into a queue one short of full) cannot occur.
       At least three credits are free or at the crossbar whenever the
       queue reads and results come a cycle or more after the request, so
       the engine's own results fill at most 125 entries.
     - minor
     - The specification gives the bound with the argument: 125 entries,
       and 126 when the crossbar answers in the cycle of the request, which
       the interface does not rule out. The accept rule lets the queue end
       a cycle with at most 127, so a port 0 result always finds room. The
       boundary cases are restated at 126 and 127.
     - ``test=latency`` boundary cases (``FIGURE queue_peak``),
       ``make formal`` for the 127 bound
   * - DR-18
     - The interface promised one match a cycle at 100 cycles for any
       12-table program, but a chain of three dependent tables stays more
       than 320 cycles, more than 24 contexts carry at one packet every 12
       cycles.
     - minor
     - The interface adds the condition that a packet's residence at the
       actual latency fits the contexts (384 cycles at 32), and names 12
       independent tables as the sizing program.
     - Specification text only
   * - DR-19
     - The two documents placed the drop of the free-credit count on
       different edges. Only the edge that ends ``F1`` gives the stated lag.
     - minor
     - Both documents now name the edge that ends the request cycle.
     - Specification text only
   * - DR-20
     - After a core reset, up to about 65 marked results of old requests can
       still be queued when the drain ends, so new results wait behind them
       and an idle flag taken from the credit count alone would read idle.
     - minor
     - No change to the design. The case cannot occur: every result and
       completion that arrives during the reset or the drain is dropped at
       the input, so the queue is empty when the drain ends and
       ``STATUS.idle`` reads 1 then. The specification states this.
     - Specification text
   * - DR-21
     - With the queue full of marked entries a requested result can be
       dropped, so its table never completes and its credit is lost, and a
       duplicate of an outstanding result is not marked and returns a
       second credit. Both break the crossbar's contract.
     - minor
     - The specification states each outcome, the ``ERROR`` bit it sets and
       recovery by a core reset.
     - ``test=stray``
   * - DR-22
     - The measured-rate table had no figures.
     - minor
     - The table gives the measured intervals and credits held.
     - ``make credit_sweep``
   * - DR-23
     - A second result for an issued table that arrives before the first
       one's action word has left passes every check. Both action words
       leave, the free-credit count stops at 131 one above the true count,
       more than 131 matches can be in flight, and a real result can be
       dropped with no sticky bit that explains the hang. The interface's
       list of uncaught breaches names this case, and ``test=stray`` fails
       on release 1.1's RTL once it reads the bit.
     - serious
     - An RTL change after RTL freeze, for that reason: ``ERROR`` bit 7
       ``credit_overflow`` sets when a credit returns to a count of 131.
       Release 1.2 makes it in metal alone on release 1.1's spare cells
       (specification, "Credit overflow check" and "ECO plan for release
       1.2").
     - ``test=stray``, ``test=latency``, ``test=core_reset``,
       ``test=ahb_reset``, ``make line-mutants``, ``make model``
   * - DR-24
     - Release 1.2's final netlist holds 73,274 cells against 57,879
       synthesized, 5,291 of them hold buffers. The routed design without
       them misses hold at FF on 589 endpoints. The tree stage repaired
       hold from -251.9 ps on clock buffers that legalization then moved
       up to 100 um, and 273 hold buffers sit on wires shared with the
       reset.
     - serious
     - The tree stage legalizes its cells before any repair and repairs
       no hold. Hold is repaired at the routed ECO on extracted
       parasitics, to 8 ps in both modes, with 30 ps of setup kept and the
       kit's delay cells free (specification, "Timing repair"). Target: at
       most 2,600 hold buffers and 70,000 cells.
     - ``runs/repair_causes.rst``, ``runs/release_2_0.rst`` (hold
       buffers by class against the need, cells by cause), sign-off
       ``slack``
   * - DR-25
     - 24 of the 35 coarse gates stand six cells below ``core_clk``, and
       the free-running trunk above them grew from 62 buffers to 113, so
       idle gating leaves most of the tree toggling.
     - serious
     - Fine gates are leaves of the tree, every coarse gate hangs on a
       tile buffer two cells below the port with a chain after it, and
       small free leaves are merged (specification, "Clock tree").
       Targets: at most three cells, at most 62 trunk buffers. Layout
       P: every coarse gate two or three cells deep; the trunk at 79
       buffers stays open.
     - ``4_clock_tree`` log, ``scripts/cell_growth.py``, ``make
       gate-enables``, ``runs/release_2_0.rst`` (trunk open)
   * - DR-26
     - A coarse gate lifted towards the root takes its enable from a flop
       clocked at the full latency, so the enable path loses about 250 ps.
     - minor
     - Each coarse gate's enable comes straight from a flop, and ``make
       gate-enables`` reports its setup at the gate's own arrival, and the
       pick's latest path with no hold cell on it.
     - ``make gate-enables``, ``make test-gate-enables``
   * - DR-27
     - One register alone on a leaf 130 um from its buffer put clock slew
       at TT at 55.1 ps of the 60 ps limit; in layout M a fine gate whose
       six registers span 52 um gave 53.4 ps (layout P: 44.4 ps).
     - minor
     - Fine gates drive their registers as sized leaves, and the wide ones
       keep a tree and take ``ICGx4``. The routed ECO gives a clock gate
       whose registers see more than 57 ps at SS a stronger cell.
       Target: 45 ps at TT.
     - sign-off ``clocks`` (``clock_slew_ps``), ``runs/release_2_0.rst``
   * - DR-28
     - ``ERROR`` bit 7 is a spare flop in no scan chain, so its stuck-at
       faults are untested.
     - minor
     - A base-layer release synthesizes the bit as an ordinary flop,
       swapped to a scan flop and stitched like the others.
     - ``scripts/scan_shift.py``, sign-off ``gatesim``
   * - DR-29
     - A base-layer release placed the pins by connectivity again: a trial
       layout moved 858 pins, which the 48 places of the chip cannot take.
     - serious
     - ``flow/pin_place.tcl`` places every pin from ``flow/pins.txt``,
       written from release 1.2's final DEF.
     - sign-off ``frozen`` against release 1.2 (``make release-1.2``)
   * - DR-30
     - A port whose only load after placement was a repair buffer got no
       port buffer, and a later repair took the buffer out, which left
       ``pd_admit_valid`` on logic.
     - minor
     - Every signal port gets its own port buffer, held through the
       repairs, and the routed ECO holds the freed port buffers again
       before its timing repair.
     - sign-off ``electrical`` (``port_buffers``)
   * - DR-31
     - The kit's delay cells and scan flops that may not be resized left
       nets at up to 455 ps of slew at SS, against 320 ps, where the routed
       ECO's estimate read less.
     - serious
     - A buffer beside each scan flop drives its loads beyond 50 um and
       each chain link beyond 40 um, and stays out of the fences; the ECO
       repairs slew again after hold with 30% in hand.
     - sign-off ``electrical``
   * - DR-32
     - The latency run's two queue-depth passes peak at 125 and 126 entries
       on layout M's final netlist from one start state, which moves the
       fabric clock crossing by 57 cycles, and the bench wants them equal.
       On the RTL the same comparison fails at 8 of 21 core periods from
       1.100 to 1.120 ns, 1.113 ns among them, each time with the first
       results of the pass with the ``STATUS`` read held one cycle longer:
       the bench released them when the read ended, which the crossing
       moves by a core cycle, so the release met another frame cycle.
     - minor
     - The pass with the read releases the held results eight whole frames
       after the last credit goes out, whatever the read's end, and fails
       if the read has not ended by then. The plain pass must reach 126
       entries, both passes must drop nothing, and the second must go
       through the plain pass's depths cycle for cycle
       (:ref:`spec-queue-runs`).
     - ``make bench-phase`` (``runs/bench_phase.txt``: every run at 42
       core periods), ``make test-queue-checks`` (each check fails on a
       moved release), the mutant draws of ``runs/bench_mutants.rst``,
       sign-off ``bench`` and ``gatesim`` on layout P with this bench
       (``runs/release_2_0.rst``, sign-off with the bench of ``e51f87a``)
   * - DR-33
     - The port budgets count from the register nearest the mean clock
       arrival when the constraints are read, and the stages after the
       tree read them before any wire parasitics: in layout M the routed
       ECO counted from a register 22 ps early at FF against the routed
       mean, so every input path asked 22 ps more hold delay than
       sign-off's budget.
     - serious
     - Each stage that times the built tree reads the constraints once its
       wires are estimated or extracted, and logs the register it counts
       from (``flow/lib.tcl``).
     - ``5_global_route``, ``6_eco`` and ``8_final_report`` logs
       (``port budgets:`` lines), sign-off ``slack``
   * - DR-34
     - The routed ECO's hold repair padded ends that met the 8 ps margin
       and reached it in steps of 13 to 57 ps at FF: in layout M,
       ``mx_result0_action[1]`` took three delay cells, 126 ps at FF
       where 46 ps met both margins on sign-off's timing, and 300 ps at
       SS, which set the worst
       setup slack of the block at +15.8 ps. Layout M kept 2,142 hold
       buffers.
     - serious
     - Each hold pass repairs only the ends that miss the margin, and after
       the functional pass a hold buffer goes where the hold slack through
       it, less its own delay, keeps 12 ps (``flow/eco.tcl``).
     - ``scripts/cell_growth.py`` (hold buffers by class), sign-off
       ``slack``, ``runs/release_2_0.rst``
   * - DR-35
     - The ECO's hold passes in scan shift also repair the functional
       ports' paths, whose functional setup they do not see: in a trial
       (N5) the last shift pass put two delay cells on the shared input
       segment of ``mx_result1_table[3]`` and left its functional setup
       at -2.7 ps on the flow's timing.
     - serious
     - With only the ends that miss repaired, the functional pass meets
       the margin on those paths first, and the shift passes add 3 buffers
       and none in layout P (DR-34).
     - ``6_eco`` log, sign-off ``slack`` in both modes
   * - DR-36
     - The workload run's readbacks in traffic go at the bus clock, and
       the run wanted at least 40 of them within a fixed 122 packets. At
       core periods from 0.990 to 0.996 ns and at 1.004 and 1.005 ns only
       38 or 39 fit, and the run failed with ``too few readbacks``.
     - minor
     - The run tops up its traffic, a context's worth of packets at a
       time, until 40 readbacks have gone, then lets it drain; the rest
       of its checks are unchanged.
     - ``test=workload`` in ``make bench-phase``
   * - DR-37
     - The bench set a fabric clock phase against the asked core period,
       while the simulator rounds each half period of the core clock to a
       picosecond (1.111 ns runs at 1.112 ns). The same request then gave
       phases a picosecond or two apart, and at 1.103 ns the core reset
       run's read at the offset found by its own probe met the drain on
       the second try and failed.
     - minor
     - The phase is set in whole picoseconds of the core period as it
       runs, counted from the rise after next, so the same request gives
       the same phase every time.
     - ``test=core_reset`` and ``test=stray``, which set phases, in
       ``make bench-phase``
   * - DR-38
     - No bench run met a single pick and a credit return together on a
       free-credit count of four, nor picked on four credits by a count at
       rest: the mutant that asks five credits in the first case
       (``credit_pick_at_5`` of ``make queue-mutants``) passed every run,
       and the one that picks on three there was caught only by
       ``test=same_bank``.
     - minor
     - The latency run picks on four credits after four held results
       return to a disabled engine, and picks with one match port at the
       credit edge while held results return one at a time at drawn gaps
       (:ref:`spec-queue-runs`).
     - ``test=latency``, ``make queue-mutants``
       (``runs/bench_mutants.rst``)

Every bench run named above passes on the RTL and on the synthesized and
routed netlists of release 1.0 (layout J, sign-off's ``bench`` and
``gatesim``, ``runs/release.rst``), as it did on those of layouts F, H6 and
H7, and ``scripts/xcheck.sh`` passes on the RTL and on that routed netlist.
The tap rule of DR-8 passes in sign-off's ``placement`` check and in the
early run in CI. The worst paths that DR-9 asks for are in
``runs/synth.rst``, ``runs/place.rst`` and ``runs/layout2.rst``. The
protocol models added six scenarios of their own, which run in
``test=latency``, ``test=core_reset`` and ``test=stray``
(``runs/model.rst``). ``make formal`` proves the queue bound of DR-17 in CI.
