..
   ----------------------------------------------------------------------------
   brx_mutants.rst : surviving mutants, their proofs and mutant runs
   ----------------------------------------------------------------------------

==========================================
Run record: surviving mutants and proofs
==========================================

1 Cause
=======

The mutant checks of both levels passed their bars at releases 1.0 and 1.1
with four survivors (release 1.1 record, section 6). Commit 718af49 killed
four other survivors with new bench cases and called the rest equivalent at
the ports without a proof. The rest are these four, because neither the RTL
(frozen at f3b22f6) nor the benches, their cases, the design files or the
sign-off configurations changed between 718af49 and release 1.0. The notes
of the partition's mutant run name them as below.

.. code-block:: text

   survivor 19 (all): rtl/brx_sram_128x64_1r1w.sv:15: u_equalizer.g_tap[0].u_tap.clk inverted at pin wclk of u_prebuf.u_sram.u_macro
   survivor 94 (control): rtl/brx_burst_ctrl.sv:244: u_burst_ctrl.replay_index[4] inverted (Yosys's $dff, pin Q, bit 4 of 9)
   survivor 109 (control): rtl/brx_burst_ctrl.sv:186: bit 0 of a constant inverted in 'forward_wait <= 1'b0;', in the logic of u_burst_ctrl.forward_wait

The top's run adds ``survivor 93 (control): rtl/brx_carrier.sv:260:
u_port2.u_carrier.cr_done stuck at 1``. The draw's own proofs did not settle
them. For 19 the draw cuts the SRAM out, and its cut miter differs at once
(``SATISFIABLE`` in ``proof19.log``). The proofs of 94 and 109 stopped at the
draw's time limit without a verdict.

2 Diagnosis
===========

Each survivor was worked through against the specifications, and none
changes what the ports show. The cases that each was taken to break are
listed below with the reason why they do not.

.. table:: Survivors and the cases they were taken to break

   ======  ===================================  ==========================================================
   No.     Case                                 Why the ports do not change
   ======  ===================================  ==========================================================
   19      a read and a write of one address    The replay buffer writes in one cycle and reads in the
           in one cycle                         next, 79 words behind the write (design specification,
                                                section 3.4), so the write that moves half a cycle
                                                earlier never meets a read.
   94      a replay that reads the wrong half   ``replay_index`` addresses nothing. It marks the check
           of the buffer                        window and the payload, which bits 8 to 6 decide. The
                                                inverted bit 4 returns on every other symbol as a carry
                                                of bit 0 and never reaches them.
   109     a burst whose end meets              The flag stays high after the copy, so the copy repeats
           ``forward_wait``                     while no burst replays. It copies the taps and drift that
                                                a next burst of the same ONU copies anyway, and the start
                                                of another ONU loads its record over them before the
                                                equalizer or the carrier loads a seed.
   93      a second burst of one ONU on port 2  A burst finishes when both its final taps and its final
           from a drift written back too early  drift stand. ``eq_done`` follows ``cr_done`` by three
                                                cycles in every burst, so the finish waits for
                                                ``eq_done`` alone either way, and the write-back and
                                                forwarded drift are the same.
   ======  ===================================  ==========================================================

The benches already run these cases. ``silent_onu`` sends three bursts of
ONU 40 on port 2 with 64-cycle gaps, so each burst's end meets the forward
wait of the next, and ``reset_core`` sends a second burst of one ONU on every
port. All 12 runs pass with each of the four mutants, which is why they
survive, and the grant scheduler keeps every burst to the grant rules, so no
stimulus at the block's ports reaches a state where the mutants differ. No
bench case was added. Each survivor is instead proved equal to the design at
the ports of the unit that holds it (checks document, section 10).

3 Proofs
========

``make mutant-proofs`` builds a miter of each unit and its mutant and proves
it, beside mutants of the same unit that must fail. The replay buffer and the
replay tag counter are proved with every input free. The finish and forward
logic of burst control is equal to its mutants only with the inputs that the
partition gives it. With every input free, ABC finds both mutants unequal:
the taps change after the burst has finished, or a burst takes the replay set
while the previous one still runs. Their proofs take the grant rules, the tag
delays and change times of the shifter, equalizer and carrier and the record
read's timing, which their own proofs show, and the invariants of the replay
order, which ``replay_order`` proves from the grant rules by induction.

The seeds leave burst control only for the equalizer's and the carrier's
loads at the first symbol, so the miter compares them there. Compared in every
cycle, mutant 109 differs: after a forwarded burst has finished, its final
taps are copied once more into the seed registers, where the next burst of
another ONU overwrites them before any load. Both burst control mutants of
the environment are proved by induction over invariants that pair the two
units' registers.

The run of ``make mutant-proofs`` at commit 5c3e28e, with four jobs, is
listed below. It took 408 s, and every proof gave its expected verdict
(``mutant proofs: 19 of 19 passed``). A bad case settles no survivor but
shows that its proof can fail, and a proof with free inputs shows that the
survivor needs the environment.

.. table:: Mutant proofs

   ==========================  =============  ==============  ==============  =====
   Proof                       Role           Expected        Verdict         Time
   ==========================  =============  ==============  ==============  =====
   ``wclk_inverted``           partition 19   proved          proved          334 s
   ``rdata_bit0``              bad case       counterexample  counterexample  34 s
   ``replay_index_bit4``       partition 94   proved          proved          251 s
   ``replay_index_bit7``       bad case       counterexample  counterexample  162 s
   ``forward_wait_kept``       partition 109  proved          proved          7 s
   ``forward_wait_always``     bad case       counterexample  counterexample  2 s
   ``est_count_forward``       bad case       counterexample  counterexample  3 s
   ``forward_wait_kept_free``  free inputs    counterexample  counterexample  107 s
   ``cr_done_stuck``           top 93         proved          proved          15 s
   ``eq_done_stuck``           bad case       counterexample  counterexample  1 s
   ``est_count_finish``        bad case       counterexample  counterexample  5 s
   ``cr_done_stuck_free``      free inputs    counterexample  counterexample  239 s
   ``replay_order``            environment    proved          proved          2 s
   ``replay_order_short_gap``  bad case       not closed      not closed      1 s
   ``shifter_tags``            environment    proved          proved          1 s
   ``equalizer_tags``          environment    proved          proved          12 s
   ``carrier_tags``            environment    proved          proved          3 s
   ``carrier_tags_early``      bad case       counterexample  counterexample  3 s
   ``records_read``            environment    proved          proved          3 s
   ==========================  =============  ==============  ==============  =====

The four survivors' proofs end as follows (``abc.log`` of the first two,
``sby.log`` of the others).

.. code-block:: text

   wclk_inverted:      Networks are equivalent.  Time =   186.37 sec
   replay_index_bit4:  Networks are equivalent.  Time =   247.89 sec
   forward_wait_kept:  summary: engine_0 (smtbmc yices) returned pass for induction
                       DONE (PASS, rc=0)
   cr_done_stuck:      summary: engine_0 (smtbmc yices) returned pass for induction
                       DONE (PASS, rc=0)

4 Mutant runs
=============

Each level's mutant check was run alone, each into a folder of its own:

.. code-block:: text

   signoff run signoff/brx_port.toml --only mutants -j 4 --out build/signoff/brx_port.mutants
   signoff run signoff/brx.toml --only mutants -j 4 --out build/signoff/brx.mutants

The ``before`` runs are of commit b250470. The ``after`` runs are of commits
46dc806 (partition) and 5c3e28e (top), which hold the proofs and differ only
in the make target that runs them. The
bars are 85% of 30 mutants over all modules and 70% of 20 more in control
logic. The runs are listed below.

.. table:: Mutant runs

   ==========  ======  ==========  ===========  ===============  =================  ======
   Level       Run     All         Control      Survivors        Proved equivalent  Time
                                                                 by the draw
   ==========  ======  ==========  ===========  ===============  =================  ======
   partition   before  29 of 30,   18 of 20,    19, 94, 109      1 (17 set aside)   177 s
                       96.7%       90.0%
   partition   after   29 of 30,   18 of 20,    19, 94, 109      1 (17 set aside)   259 s
                       96.7%       90.0%
   top         before  30 of 30,   19 of 20,    93               9, 16              466 s
                       100%        95.0%
   top         after   30 of 30,   19 of 20,    93               9, 16              562 s
                       100%        95.0%
   ==========  ======  ==========  ===========  ===============  =================  ======

The partition's run reports the following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 259 s
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The top's run reports the following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 562 s
   all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 93 (control): rtl/brx_carrier.sv:260: u_port2.u_carrier.cr_done stuck at 1

The scores and survivors are the same before and after, because the RTL,
the benches and the draw did not change. The sign-off command still lists
the four as survivors, since nothing in its configuration can take a proof
in their place. They are settled by the proofs of section 3. A release build
ran on the same machine during the ``after`` runs.

5 Open items
============

The grant rules that the burst control proofs take (at least 512 symbols, a
start no earlier than 64 cycles after the previous burst's end) are checked
at the block's ports by the bench's ``grants`` run and by the scheduler's own
drop counters, not by a proof. The order proof's bad case shows only that its
induction does not close with a 20-cycle gap, not a trace that breaks the
order. All proofs start from zeros, as the draw's own do, and cover every
reset sequence after that. Partition mutant 17, an address bit of the high
record SRAM inverted at every access, was set aside by the draw without a
proof and was not proved here.
