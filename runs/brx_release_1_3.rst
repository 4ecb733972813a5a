..
   ----------------------------------------------------------------------------
   brx_release_1_3.rst : release run of make signoff on a clean clone, 1.3
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.3
=====================================================

1 Run
=====

Commit a3b3076 was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j3 signoff`` ran there, from 18:47 to 21:08 on
2026-12-26 (141 minutes). An earlier run of the same scripts, on a clean
clone of 6d2bb85, was cut off during its mutant proofs when its machine was
shut down, and its own checks, proofs and release runs were not finished;
this run on a new machine of the same kind, with the same tool versions,
replaces it. It synthesized both levels, laid out both
partitions and both tops to GDS, ran the whole sign-off run of each, then the
own checks (the spare cell check among them), the equivalence proofs and
their self-test, the pin confirmation's cases, the cases of the clock tree
check, the hold classes and the spare cell check, the mutant proofs and the
hand-off views. The run exited with status 0. The final DEFs of all four
layouts have the same SHA-256 as those of the build of 28cd591 from which
``runs/signoff.csv`` was recorded (``3169b696`` and ``4a608e19`` for the
partition, ``b00ede5a`` and ``67329bd0`` for the top), so the record check
compares the same layouts.

2 Sign-off verdicts
===================

The verdict of each whole run is listed below. The clone stands beside the
locked limits, so the lock check ran and passed in all four runs.

.. table:: Whole sign-off runs of the release 1.3 run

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

   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        42 of 42 items passed, 286 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  drc          3 of 3 items passed, 2479 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  electrical   13 of 13 items passed, 301 s
   PASS  slack        42 of 42 items passed, 305 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of the four levels are listed below (``report.json`` of each run).

.. table:: Figures of the release 1.3 run

   ==========================  ==========  ==========  ==========  ==========
   Figure                      brx_port    port B      brx         brx_revb
   ==========================  ==========  ==========  ==========  ==========
   setup, SS                   +37.4 ps    +28.4 ps    +36.6 ps    +36.3 ps
   hold, FF                    +10.1 ps    +10.5 ps    +11.7 ps    +8.6 ps
   IR drop                     0.77%       0.57%       0.72%       0.71%
   worst slew, SS              201.3 ps    200.5 ps    213.7 ps    224.6 ps
   clock pin slew              34.1 ps     31.5 ps     51.6 ps     53.6 ps
   placed cells                30,217      30,152      39,222      36,703
   cell area                   4,614.7     4,598.8     7,232.8     7,096.2
                               um2         um2         um2         um2
   power, workload, TT         33.9 mW     33.7 mW     287.8 mW    285.9 mW
   ==========================  ==========  ==========  ==========  ==========

3 Own checks and other steps
============================

Every own check passed in both revisions. The figures are listed below.

.. table:: Own checks of the release 1.3 run

   ==========================================  ======================  ======================
   Check                                       Revision A              Revision B
   ==========================================  ======================  ======================
   scan shift                                  43 of 43 chains         43 of 43 chains
   four-state reset                            0 unknown               0 unknown
   SLVT share, partition / top                 7.1% / 5.3%             4.6% / 3.5%
   partition clock insertion / skew            184.5 / 39.2 ps         187.3 / 45.5 ps
   block clock insertion / skew                441.1 / 93.0 ps         452.4 / 98.2 ps
   partition branch spread                     3.3 ps                  6.5 ps
   flat timing, func, SS setup / FF hold       +36.6 / +10.1 ps        +28.4 / +8.6 ps
   flat timing, shift, SS setup / FF hold      +642.5 / +10.1 ps       +490.0 / +9.6 ps
   spare cells, partition / top                568 / 765, PASS         534 / 833, PASS
   spare reach, partition / top                19.9 / 48.3 um          21.0 / 48.7 um
   floorplan, partition and top                PASS                    PASS
   pin confirmation of revision B              ..                      PASS, 0 faults
   ==========================================  ======================  ======================

The six final netlists were proved equal to the RTL and revision B's to
revision A's, and the equivalence self-test passed. The cases of the pin
confirmation, the clock tree check, the hold classes and the spare cell check
passed, the mutant proofs gave 19 of 19 verdicts as expected, and the hand-off views of both
revisions were built and their check passed.

4 Release bars
==============

``signoff run --release`` ran on each level of the same build, each with its
own output folder, and all four passed with every check run:

.. code-block:: text

   SIGNOFF PASS brx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx_port_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS brx_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Second drc draw
=================

``signoff run --only drc --seed 7`` ran on both tops of the same build, each
with its own output folder, so that the deck judged a second sample of
windows. Both passed:

.. code-block:: text

   brx       PASS  drc  3 of 3 items passed, 2168 s
             note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   brx_revb  PASS  drc  3 of 3 items passed, 1910 s
             note: the deck ran on 249 of the die's 1241 windows; --seed draws others

These runs are no sign-off by themselves (``--only``); the whole runs above
and the release runs hold the verdicts.

6 Open and unchecked
====================

Global routing still ends with overflow before detailed routing, 70 tracks in
revision A and 491 in revision B, which ``signoff/pending`` lists
(``route_overflow``). Revision B's figure is above release 1.2's 288 tracks
(run record *Spare cells and balanced scan chains*, section 6). Revision B's
block skew keeps 1.8 ps of margin against its limit of 100 ps. No fix has
been made with the spare cells yet, so a metal-only change on this base is
untried.
