..
   ----------------------------------------------------------------------------
   brx_release_1_1.rst : release run of make signoff on a clean clone, 1.1
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.1
=====================================================

1 Run
=====

Commit fe24911 was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j3 signoff`` ran there, from 00:05 to 02:07 on
2026-12-26 (122 minutes). It synthesized both levels, laid out both
partitions and both tops to GDS, ran the whole sign-off run of each (the partitions first, the tops in
turn), then the own checks, the equivalence proofs and their self-test, the
pin confirmation's cases and the hand-off views. Every layout repeated the
working tree's layouts of the same scripts: the route stages' DEFs of both
tops had the same SHA-256 as the working tree's, and the 91 figures of
``brx``'s run equalled those of its recording run in the working tree.
The run exited with an error, as it must while a check fails: the own block
clock check failed in both revisions (section 5). Every sign-off run wrote
status 0.

2 Sign-off verdicts
===================

The verdict of each whole run is listed below. The lock check was not
applicable in the clone, which has no locked copy beside it; it passed in the
working tree's runs of the same layouts.

.. table:: Whole sign-off runs of the release 1.1 run

   ==================  ==============  =======  ===============================================
   Level               Verdict         Passed   Open or failed
   ==================  ==============  =======  ===============================================
   ``brx_port``        SIGNOFF PASS    28       none
   ``brx_port_revb``   SIGNOFF PASS    28       none
   ``brx``             SIGNOFF OPEN    28       electrical (pending row): 2 clock pins over
                                                the slew limit
   ``brx_revb``        SIGNOFF PASS    29       none
   ==================  ==============  =======  ===============================================

Lines of the tops' runs:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 347 s
           fail slew/func/SS: 2 pins over; worst
           clkbuf_leaf_3_u_packer_gen_lane_2__u_lane__0967_/A 0.3531 ns (at most 0.32),
           clkbuf_leaf_3_u_packer_gen_lane_2__u_lane__0971_/A 0.3297 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 354 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN brx (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  slack        42 of 42 items passed, 299 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  drc          3 of 3 items passed, 2145 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_revb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run --release`` on ``brx_revb`` in the working tree, on the same
layouts, gave SIGNOFF PASS with every check run (30 passed, the lock
included; 2,164 s). It was not run on ``brx``, whose open item fails the
release bars. The partitions' layouts are those of release 1.0, whose
``--release`` runs passed.

.. table:: Figures of the tops

   ================================  ==================  ==================
   Figure                            ``brx``             ``brx_revb``
   ================================  ==================  ==================
   setup, func, SS                   +14.6 ps            +13.9 ps
   hold, worst mode and corner       +6.6 ps             +9.0 ps
   slew at SS, worst pin             353.1 ps (open)     259.5 ps
   supply drop, VDD / VSS            0.731% / 0.707%     0.834% / 0.844%
   router violations                 0                   0
   DRC markers, judged windows       0                   0
   placed cells, cell area           41,053, 7,517 um2   43,673, 7,760 um2
   power, whole block                288.7 mW            287.0 mW
   ================================  ==================  ==================

3 Second draw of the DRC windows
================================

The grid of channel straps changed the power grid of both tops, so the drc
check ran once more on each top with ``--seed 7`` in the working tree, on the
same layouts. Both passed: ``brx`` (3 of 3 items, 2,867 s) and ``brx_revb``
(3 of 3 items, 2,718 s).

4 Hold buffers by stage
=======================

The repairs' hold buffers, counted from the stage logs of the same layouts,
are listed below. Most come at the route stage, on the global routes.

.. table:: Hold buffers inserted, by stage

   =========  =========  ============
   Stage      ``brx``    ``brx_revb``
   =========  =========  ============
   clock      694        631
   route      4,317      7,361
   eco        18         5
   patch      17         25
   =========  =========  ============

5 Other steps
=============

.. table:: Steps of the release 1.1 run after the sign-off runs

   ===================================  =========================================
   Step                                 Result
   ===================================  =========================================
   equivalence, six final netlists      all equal
   equivalence self-test                PASS, both proofs found the inverted gate
   pin confirmation cases               6 of 6 as expected
   hand-off views, both revisions       built, views check PASS; the check
                                        failed on the renamed pin, as it must
   scan shift, both revisions           36 chains of 36 pass
   four-state reset, both revisions     0 unknown
   SLVT share, partition and top        A 7.3% and 3.4%, B 4.7% and 3.7%
   floorplan check, four layouts        PASS, 0 failed
   partition clock, A and B             insertion 179.0 and 182.3 ps, skew
                                        41.9 and 43.3 ps: PASS
   block clock, A                       insertion 586.7 ps, skew 242.3 ps: FAIL
   block clock, B                       insertion 479.6 ps, skew 124.0 ps: FAIL
   flat timing, A                       PASS: setup +14.6 ps, hold +6.6 ps at
                                        worst, both modes, both corners
   flat timing, B                       PASS: setup +13.9 ps, hold +4.3 ps at
                                        worst (shift, slow)
   ===================================  =========================================

The partition clock figures are set by an SRAM's clock pin, which the check
counts (checks page, section 6). In revision A the latest register of the
block is ``u_packer.gen_lane[2].u_lane.east_data[14]``, behind the two slow
clock nets, and the earliest ``u_packer.gen_lane[3].u_lane.gen_entry[2].stored[44]``;
in revision B they are ``u_grant.gen_queue[6].gen_entry[1].stored_length[14]``
and ``u_grant.gen_queue[7].gen_entry[2].stored_fire[14]``.

6 Surviving mutants
===================

The mutant checks pass their bars at every level, but each run lists
survivors, the same in release 1.0 and 1.1, which no bench has yet been
made to catch. They are listed here as misses of the benches; none was
analysed further in this record.

.. table:: Surviving mutants

   =============  ======  =====================================================================
   Level          No.     Mutant
   =============  ======  =====================================================================
   partitions     19      ``rtl/brx_sram_128x64_1r1w.sv:15``: the write clock of the
                          equalizer's pre-buffer SRAM inverted
   partitions     94      ``rtl/brx_burst_ctrl.sv:244``: bit 4 of ``replay_index``
                          inverted
   partitions     109     ``rtl/brx_burst_ctrl.sv:186``: the constant of
                          ``forward_wait <= 1'b0`` inverted
   tops           93      ``rtl/brx_carrier.sv:260``: port 2's ``cr_done`` stuck at 1, so
                          a burst may finish before the carrier's last drift stands
   =============  ======  =====================================================================

7 Open items
============

The open items stand in ``signoff/pending``: revision A's two clock pins over
the slew limit (353.1 ps), and the block clock skew of both revisions (242.3
and 124.0 ps against 100 ps). Global-route overflow before detailed routing
is 976 tracks in revision A and 708 in revision B, against the aim of zero;
both routes close with no violation. The attempts on revision A's slew are
in the run record *Power grid vias, outlines and routes of both tops*,
section 8.
