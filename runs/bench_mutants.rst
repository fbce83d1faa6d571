Bench mutants: the old and the new bench
========================================

The bench gained an exact form of the latency run's queue-depth checks and
lost its phase-dependent verdicts in commit ``45c5cd8``, and two credit
edge cases in commit ``e51f87a`` (``design_review.rst``, DR-32 and DR-36 to
DR-38). This record shows that nothing the old bench (commit ``3c95f13``,
release 2.0's sign-off bench) killed is lost. The RTL is release 2.0's in
all runs.

Sign-off's mutant draws
-----------------------

Sign-off's ``mutants`` check draws 50 mutants of the RTL, 30 over all
modules and 20 in control logic, and ``--seed N`` gives another draw of the
same kind. Five draws were run with each bench, each in a checkout of its
commit::

   signoff run signoff/issue_engine.toml --only mutants -j 3 [--seed N] --out DIR

and their ``mutants/mutants.csv`` compared by ``scripts/mutant_kills.py``.
A mutant is killed when sign-off's verdict is ``caught`` or ``hung``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants
     - Killed, bench of 3c95f13
     - Killed, bench of 45c5cd8
     - Killed, bench of e51f87a
     - Lost
   * - default (sign-off's)
     - 50
     - 48
     - 48
     - 48
     - 0
   * - ``--seed 2``
     - 50
     - 46
     - 46
     - 46
     - 0
   * - ``--seed 3``
     - 50 (and 1 set aside)
     - 46
     - 46
     - 46
     - 0
   * - ``--seed 4``
     - 50 (and 1 equivalent)
     - 46
     - 46
     - 46
     - 0
   * - ``--seed 5``
     - 50
     - 43
     - 43
     - 43
     - 0
   * - all
     - 250
     - 229
     - 229
     - 229
     - 0

The three kill lists are the same mutant for mutant, and each check passed
(sign-off's bars are for the default draw). The run named as the catcher
differs for 4 mutants between the old bench and ``e51f87a``'s (16 with
``45c5cd8``'s), because sign-off stops at the first run that fails;
every mutant that the old latency run caught is caught by the new latency
run too. In all five draws the old latency run caught 8
mutants, each with a reference model message (a missed or out-of-order
pick, a context retired with actions outstanding); the old queue-peak
comparison caught none of the 250. ``bench_mutants_kills.txt`` lists every
mutant with both verdicts (generated, old bench against ``e51f87a``).

``scripts/mutant_kills.py`` was seen to fail: with the sign-off draw of
layout P against a copy in which mutant 2 was turned to ``survived`` it
printed ``mutant 2: killed by the old bench (test=xcheck), not by the new
one`` and exited 1.

The draws' survivors
--------------------

The default draw leaves the two survivors that releases 1.1 to 2.0 carry
(``release.rst``). The four review draws leave 19 more of their 200, the
same 19 under all three benches. Some read as changes that nothing at the
ports shows, such as the clock gate enables stuck at 1 and the reset terms
beside ``core_ready``, and others as bits of the per-context matrices that
the bench's programs reach only for some context and table pairs; neither
reading was proved. They are open: none was answered with a test in this
work.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Draw
     - Mutant
     - Change
   * - ``--seed 2``
     - 5 (all)
     - ``rtl/desc_store.sv:77: u_desc_store.table_enabled[0] stuck at 1``
   * - ``--seed 2``
     - 10 (all)
     - ``rtl/clock_gate.sv:10: u_ctx_manager.match_gate_en stuck at 1 at pin ENA of u_match_gate.u_icg``
   * - ``--seed 2``
     - 16 (all)
     - ``rtl/ctx_manager.sv:151: u_ctx_manager.dp_admit_valid stuck at 1 in 'dp_admit_valid & (dp_admit_context == 5'(c))'``
   * - ``--seed 2``
     - 25 (all)
     - ``rtl/slot_table.sv:120: 'valid1_q[0] & ~same_first' stuck at 1``
   * - ``--seed 3``
     - 14 (all)
     - ``rtl/scoreboard.sv:125: u_desc_store.desc_key_mask[535] inverted in 'desc_key_mask[p][COPY] & pending_q'``
   * - ``--seed 3``
     - 28 (all)
     - ``rtl/scoreboard.sv:124: bit 12 of '~complete_q' stuck at 0 in 'desc_pred_mask[p][COPY] & ~complete_q'``
   * - ``--seed 3``
     - 107 (control)
     - ``rtl/action_queue.sv:154: '!accept0' stuck at 0 in '(count_q == 8'(DEPTH - 1)) & !accept0'``
   * - ``--seed 3``
     - 109 (control)
     - ``rtl/prog_loader.sv:196: u_prog_loader.execute stuck at 1 in 'execute & allowed'``
   * - ``--seed 4``
     - 25 (all)
     - ``rtl/ctx_manager.sv:215: u_ctx_manager.dp_retire_id[0] inverted in 'if (|retire) begin'``
   * - ``--seed 4``
     - 29 (all)
     - ``rtl/scoreboard.sv:125: bit 44 of 'desc_key_mask[p][COPY] & pending_q' stuck at 0 in '|(desc_key_mask[p][COPY] & pending_q)'``
   * - ``--seed 4``
     - 90 (control)
     - ``rtl/ctx_manager.sv:60: u_reset_sync.stage2_q stuck at 1 in 'enable & core_ready & ~rst'``
   * - ``--seed 4``
     - 106 (control)
     - ``rtl/scoreboard.sv:130: u_action_queue.rst stuck at 0 in 'rst | ~ctx_valid[c]'``
   * - ``--seed 5``
     - 4 (all)
     - ``rtl/action_store.sv:87: u_ahb_slave.cmd_addr_q[4] stuck at 1 in 'act_slice == s[1:0]'``
   * - ``--seed 5``
     - 9 (all)
     - ``rtl/clock_gate.sv:10: u_ctx_manager.ctx_gate_en[30] stuck at 1 at pin ENA of g_ctx[30].u_gate.u_icg``
   * - ``--seed 5``
     - 29 (all)
     - ``rtl/ctx_manager.sv:179: u_ctx_manager.ctx_older[901] stuck at 0``
   * - ``--seed 5``
     - 90 (control)
     - ``rtl/slot_table.sv:115: u_ctx_manager.enable stuck at 1 in 'enable & (aligned | start_q)'``
   * - ``--seed 5``
     - 91 (control)
     - ``rtl/action_store.sv:87: '!act_we' inverted``
   * - ``--seed 5``
     - 92 (control)
     - ``rtl/desc_store.sv:67: '~desc_req' stuck at 1``
   * - ``--seed 5``
     - 109 (control)
     - ``rtl/desc_store.sv:64: u_reset_sync.stage2_q stuck at 1 in 'read_q[k] <= 1'b0;'``

Queue, credit and STATUS mutants
--------------------------------

``make queue-mutants`` builds the bench on copies of the RTL with one of
eleven hand-written mutants of the result queue's accept rule, the credit
count and the ``STATUS`` read, and runs the latency run, then the stray and
same-bank runs, until one fails. ``QUEUE_MUTANTS_BENCH=3c95f13`` takes the
bench of that commit. Each row gives the first run that failed, at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of 3c95f13
     - Bench of e51f87a
   * - ``q_depth_127``: port 0 taken below 127 entries
     - ``test=stray``
     - ``test=stray``
   * - ``q_port1_full_early``: port 1 refused from 126 entries
     - ``test=latency`` (action word out of order)
     - ``test=latency`` (the same)
   * - ``q_port1_full_late``: port 1 taken at 127 beside port 0
     - ``test=stray``
     - ``test=stray``
   * - ``credit_pick_at_3``: a pick on three credits when one returns and
       one is taken
     - ``test=same_bank``
     - ``test=latency`` (picked on 3 free credits)
   * - ``credit_pick_at_5``: five credits asked in that case
     - survived all twelve runs
     - ``test=latency`` (nothing issued while a context was eligible)
   * - ``credit_return_pick_at_3``, ``credit_one_pick_at_4``,
       ``credit_two_picks_at_5``: the other cases of the count one lower
     - ``test=latency`` (picked on 3 free credits)
     - ``test=latency`` (the same)
   * - ``credit_count_130``: the count saturating at 130
     - ``test=latency`` (bus write refused)
     - ``test=latency`` (the same)
   * - ``status_credits_plus_one``: ``STATUS`` free credits one high
     - ``test=latency`` (``STATUS`` reads 1 free credit with every credit
       out)
     - ``test=latency`` (the same)
   * - ``status_credits_seven_bits``: bit 23 of ``STATUS`` lost
     - ``test=latency`` (bus read of ``STATUS``)
     - ``test=latency`` (the same)

The old bench killed 10 of 11 and the new one 11 of 11; the unchanged copy
passed all twelve runs with each bench. The mutant that asks five credits
was checked on every run of the old bench by hand and passed all twelve.

Checks seen to fail on bad inputs
---------------------------------

* ``make test-queue-checks`` moves the queue-depth releases with the
  bench's knobs: the pass with the ``STATUS`` read 3 cycles late fails with
  ``queue peak 125 with the STATUS read, 126 predicted by the pass without
  it``, the plain pass 9 cycles late with ``queue peak 126 with the STATUS
  read, 125 predicted``, both 9 cycles late with ``queue peak 125 with every
  credit out, the bound is 126``, and the read's pass 1 cycle late with
  ``queue depth 124 in cycle 129 after the release with the STATUS read, 122
  without it``; a move of 12 cycles, one frame, passes. Run on the bench
  of ``3c95f13``, which has no such knobs, the script reported the four
  failing cases as ``WRONG`` and exited 1.
* ``make bench-phase`` on the bench of ``3c95f13``: 480 of 504 runs passed,
  the latency run failing at 8 periods near 1.111 ns and 6 near 1.000 ns,
  the workload run at 9 and the core reset run at 1.103 ns; it listed 38
  problems and exited 1. The bench of ``e51f87a`` passes 504 of 504
  (``bench_phase.txt``) and 2,436 of 2,436 at 101 periods around each grade,
  0.0002 ns apart (``bench_phase_fine.txt``).
