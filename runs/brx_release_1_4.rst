..
   ----------------------------------------------------------------------------
   brx_release_1_4.rst : release run of make signoff on a clean clone, 1.4
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.4
=====================================================

1 Run
=====

Commit 28ff912 was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j4 signoff SIGNOFF_FLAGS=--release`` ran there,
from 00:36 to 03:09 on 2026-12-27 (153 minutes), so every level's whole run
was a release run (``signoff run --release``). It synthesized both levels and
the patched RTL of ECO 1, laid out both partitions and both tops to GDS, made
both ECO 1 tops on those layouts, ran the whole sign-off run of all six
levels and the second DRC draw (``--seed 7``) of both ECO tops, then the own
checks of the base and the ECO layouts, the equivalence proofs and their
self-test, the cases of every own check, the mutant proofs and the hand-off
views of the four tops. The run exited with status 0.

The final DEFs of the four base layouts have the same SHA-256 as release
1.3's (``3169b696`` and ``4a608e19`` for the partition, ``b00ede5a`` and
``67329bd0`` for the top), and those of the ECO tops the same as the layouts
that ``runs/signoff.csv`` was recorded from (``80a3e337`` for revision A,
``b4d99125`` for revision B).

2 Sign-off verdicts
===================

The verdict of each release run is listed below. The clone stands beside the
locked limits, so the lock check ran and passed in all six runs, and the
record check compared every recorded figure.

.. table:: Release runs of the release 1.4 run

   ===================  ==============  =======  ===============================================
   Level                Verdict         Passed   Open or failed
   ===================  ==============  =======  ===============================================
   ``brx_port``         SIGNOFF PASS    29       none
   ``brx_port_revb``    SIGNOFF PASS    29       none
   ``brx``              SIGNOFF PASS    30       none
   ``brx_revb``         SIGNOFF PASS    30       none
   ``brx_eco1``         SIGNOFF PASS    31       none
   ``brx_revb_eco1``    SIGNOFF PASS    31       none
   ===================  ==============  =======  ===============================================

Lines of the ECO tops' runs:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 104 s
   PASS  frozen       12 of 12 items passed, 122 s
   PASS  drc          3 of 3 items passed, 2401 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_revb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 2480 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The second DRC draw (``--only drc --seed 7``) passed on both ECO tops, on 266
of 1,326 windows in revision A and 249 of 1,241 in revision B, with no
marker.

The figures of the six levels are listed below (``report.json`` of each run).

.. table:: Figures of the release 1.4 run

   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                  brx_port    port B      brx         brx_revb    brx_eco1    ECO B
   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   setup, SS               +37.4 ps    +28.4 ps    +36.6 ps    +36.3 ps    +37.2 ps    +36.3 ps
   hold, FF                +10.1 ps    +10.5 ps    +11.7 ps    +8.6 ps     +11.7 ps    +8.6 ps
   IR drop                 0.77%       0.57%       0.72%       0.71%       0.72%       0.71%
   worst slew, SS          201.3 ps    200.5 ps    213.7 ps    224.6 ps    274.1 ps    236.1 ps
   placed cells            30,217      30,152      39,222      36,703      39,222      36,703
   cells changed           ..          ..          ..          ..          0           0
   nets rerouted           ..          ..          ..          ..          107         106
   mutants, all / control  96.7 / 90%  96.7 / 90%  100 / 95%   100 / 95%   96.7 / 95%  96.7 / 95%
   ======================  ==========  ==========  ==========  ==========  ==========  ==========

3 Own checks and other steps
============================

Every own check passed on the base layouts of both revisions, with the same
figures as release 1.3, and on both ECO layouts. The ECO layouts' figures are
listed below.

.. table:: Own checks of the ECO layouts, release 1.4 run

   ==========================================  ======================  ======================
   Check                                       Revision A              Revision B
   ==========================================  ======================  ======================
   scan shift                                  43 of 43 chains         43 of 43 chains
   four-state reset                            0 unknown               0 unknown
   SLVT share, partition / top                 7.1% / 5.3%             4.6% / 3.5%
   block clock insertion / skew                441.4 / 93.0 ps         452.5 / 98.1 ps
   partition branch spread                     3.4 ps                  6.6 ps
   flat timing, func, SS setup / FF hold       +37.2 / +10.1 ps        +28.4 / +8.6 ps
   flat timing, shift, SS setup / FF hold      +642.5 / +10.1 ps       +490.0 / +9.6 ps
   spare cells with the used list              46 used, PASS           45 used, PASS
   netlist against the base                    PASS, 0 faults          PASS, 0 faults
   floorplan and chains                        PASS                    PASS
   pin confirmation of revision B              ..                      PASS, 0 faults
   ==========================================  ======================  ======================

The final netlists of both levels and revisions were proved equal to the RTL
and the two ECO netlists to the patched RTL, revision B's to revision A's at
both levels and for both ECO tops, and the equivalence self-test passed. The cases
of the pin confirmation, the scan shift bench, the scan shift check's faulty
netlists, the clock tree check, the hold classes, the spare cell check (the
seven ECO cases among them), the ECO netlist comparison (14 cases), the cone
comparison and the ECO stage passed, the mutant proofs gave 19 of 19 verdicts
as expected, and the hand-off views of both revisions and of both ECO tops
were built and their checks passed.

4 Misses and what followed
==========================

The ECO levels' mutant draw kept one survivor beside the cleared mutant 93 of
the base: mutant 30, bit 52 of the write data of port 6's ONU state memory
stuck at 0. At release 1.3 ``silent_onu`` caught it through the payload of
port 6's silent burst, which ECO 1 no longer sends. Commit 7a83cb9 gives
``lock_fail`` a locked burst of the same ONU right after the silent one, and
a run of the function checks of ``brx_eco1`` on it (``--only function``)
caught mutant 30 by the record check and mutant 103 by ``lock_fail``, at 100%
of all mutants and 95% of control mutants, with mutant 93 the only survivor.
That commit follows the release, so the release's bench is the one of
28ff912; the layouts and every other check are unchanged by it.

The open items are those of the ECO record: revision A's spare groups of
lanes 3 to 6 beyond the plan's reach, review finding R5, revision B's block
skew margin of 1.9 ps, and the base layouts' global-route overflow in
``signoff/pending``.
