..
   ----------------------------------------------------------------------------
   brx_release_1_2.rst : release run of make signoff on a clean clone, 1.2
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.2
=====================================================

1 Run
=====

Commit c4ea69f was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j3 signoff`` ran there, from 10:00 to 12:33 on
2026-12-26 (153 minutes). It synthesized both levels, laid out both
partitions and both tops to GDS, ran the whole sign-off run of each (the
partitions first, the tops in turn), then the own checks, the equivalence
proofs and their self-test, the pin confirmation's cases, the cases of the
clock tree check and of the hold classes, the mutant proofs and the hand-off
views. The run exited with status 0. The patch stages of both tops have the
same SHA-256 as the layouts from which ``runs/signoff.csv`` was recorded
(``b13be501`` in revision A, ``1c245bc7`` in revision B), so the record check
compares the same layouts.

2 Sign-off verdicts
===================

The verdict of each whole run is listed below. The clone stands beside the
locked limits, so the lock check ran and passed in all four runs.

.. table:: Whole sign-off runs of the release 1.2 run

   ==================  ==============  =======  ===============================================
   Level               Verdict         Passed   Open or failed
   ==================  ==============  =======  ===============================================
   ``brx_port``        SIGNOFF PASS    29       none
   ``brx_port_revb``   SIGNOFF PASS    29       none
   ``brx``             SIGNOFF PASS    30       none
   ``brx_revb``        SIGNOFF PASS    30       none
   ==================  ==============  =======  ===============================================

Lines of the tops' runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 333 s
   PASS  slack        42 of 42 items passed, 336 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 2634 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  electrical   13 of 13 items passed, 334 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  ir           2 of 2 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 3196 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the tops are listed below.

.. table:: Figures of the tops

   ================================  ==================  ==================
   Figure                            ``brx``             ``brx_revb``
   ================================  ==================  ==================
   setup, func, SS                   +43.1 ps            +39.8 ps
   hold, worst mode and corner       +11.9 ps            +5.1 ps
   slew at SS, worst pin             230.5 ps            226.2 ps
   clock pin slew at TT              55.7 ps             48.7 ps
   supply drop                       0.93%               0.72%
   router violations                 0                   0
   DRC markers, judged windows       0                   0
   placed cells, cell area           37,472, 7,103 um2   35,713, 6,978 um2
   wire length                       600,516 um          566,321 um
   power, whole block                287.2 mW            285.2 mW
   ================================  ==================  ==================

3 Release runs and second draw
==============================

``signoff run --release`` ran on each level in the clone, on the same build,
each into a folder of its own. A second draw of the drc check's windows ran
on both tops with ``--seed 7``. The results are listed below.

.. table:: Release runs and the second draw

   ==================  ====================================  ===============================
   Level               Run                                   Verdict
   ==================  ====================================  ===============================
   ``brx_port``        ``--release``                         SIGNOFF PASS, 29 passed
   ``brx_port_revb``   ``--release``                         SIGNOFF PASS, 29 passed
   ``brx``             ``--release``                         SIGNOFF PASS, 30 passed
   ``brx_revb``        ``--release``                         SIGNOFF PASS, 30 passed
   ``brx``             ``--only drc --seed 7``               PASS, 3 of 3 items, 3,470 s
   ``brx_revb``        ``--only drc --seed 7``               PASS, 3 of 3 items, 3,238 s
   ==================  ====================================  ===============================

The second draw judged 266 of the 1,326 windows of revision A's die and 249
of the 1,241 of revision B's, drawn apart from the release run's.

4 Own checks and other steps
============================

.. table:: Steps of the release 1.2 run after the sign-off runs

   ===================================  =========================================
   Step                                 Result
   ===================================  =========================================
   equivalence, six final netlists      all equal
   equivalence self-test                PASS, both proofs found the inverted gate
   pin confirmation cases               6 of 6 as expected; revision B's pins
                                        PASS, 0 faults
   clock tree check cases               3 of 3 as expected
   hold classes case                    PASS, stopped on the undriven buffer
   mutant proofs                        19 of 19 verdicts as expected
   hand-off views, both revisions       built, views check PASS; the check
                                        failed on the renamed pin, as it must
   scan shift, both revisions           36 chains of 36 pass
   four-state reset, both revisions     0 unknown
   SLVT share, partition and top        A 7.3% and 5.3%, B 4.7% and 4.5%
   floorplan check, four layouts        PASS, 0 failed
   partition clock, A and B             insertion 177.9 and 178.0 ps, skew
                                        40.7 and 39.0 ps: PASS
   block clock, A                       insertion 435.6 ps, skew 92.2 ps: PASS;
                                        branches 10.0 ps (note)
   block clock, B                       insertion 414.1 ps, skew 93.0 ps: PASS;
                                        branches 11.3 ps (note)
   flat timing, A                       PASS: setup +37.0 ps, hold +10.1 ps at
                                        worst, both modes, both corners
   flat timing, B                       PASS: setup +30.2 ps, hold +7.9 ps at
                                        worst, both modes, both corners
   ===================================  =========================================

The partition clock figures leave the SRAM clock pins out (checks document,
section 6), which is why they differ from release 1.1's with the same
partition layouts. In revision A the latest register of the block is
``u_packer.gen_lane[6].u_lane.gen_entry[4].stored[16]`` and the earliest
``u_packer.u_queue.fec_tdata[91]``; in revision B they are
``u_port2/u_reg_stop.g_data[3].data_word[14]`` and
``u_packer.gen_lane[6].u_lane.gen_entry[4].stored[17]``.

The flat timing check printed 184 (A) and 144 (B) warnings that an object
``NULL`` was not found. It looked up the net of each unannotated driver, and
an output pin left open is on no net, for which the query returns the string
``NULL``. Commit eedf9e8 passes such pins over, as the clock check does, and
stops on any other name that is neither a pin nor a net. Run again on the
release build's netlists and parasitics, it gave the same eight slacks in
each revision and no warning.

5 Hold buffers
==============

The hold buffers of both tops by stage and class are given in the run record
*Top placement by data flow, clock structure and hold*, section 5: 1,440 in
revision A and 268 in revision B, against 5,046 and 8,022 at release 1.1.

6 Open items
============

Two items stand in ``signoff/pending``. Global routing ends with overflow
before detailed routing, 195 tracks in revision A and 288 in revision B, and
detailed routing clears it with no violation. The partition clock branches
spread 10.0 and 11.3 ps on sign-off's parasitics against the plan's 10 ps
budget, while the block skew meets its limit. The mutant checks of both
levels list the four survivors that ``make mutant-proofs`` proves equal to
the design at their units' ports.
