..
   ----------------------------------------------------------------------------
   brx_release_1_5.rst : release run of make signoff on a clean clone, 1.5
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.5
=====================================================

1 Run
=====

Commit ea0d967 was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j4 signoff SIGNOFF_FLAGS=--release`` ran there,
from 06:13 to 09:39 on 2026-12-27 (206 minutes), so every level's whole run was a release run
(``signoff run --release``). It synthesized both levels and the patched RTL
of ECO 1 and of ECO 2, laid out both partitions and both tops to GDS, made
both ECO 1 tops and both ECO 2 partitions on those layouts, ran the whole
sign-off run of all ten levels and the second DRC draw (``--seed 7``) of both
ECO 1 tops, then the own checks, the equivalence proofs, the cases of every
own check, the mutant proofs and the hand-off views. The run exited with
status 2, because the two ECO 2 tops failed (section 2).

The final DEFs of the four base layouts and of the two ECO 1 tops have the
same SHA-256 as release 1.4's (``3169b696`` and ``4a608e19`` for the
partition, ``b00ede5a`` and ``67329bd0`` for the top, ``80a3e337`` and
``b4d99125`` for the ECO 1 tops), and those of the ECO 2 partitions the same
as the layouts that ``runs/signoff.csv`` was recorded from (``38ef90a0`` for
revision A, ``46421633`` for revision B). The ECO 2 tops' DEFs are ECO 1's.

2 Sign-off verdicts
===================

The verdict of each release run is listed below. The clone stands beside the
locked limits, so the lock check ran and passed in all ten runs, and the
record check compared every recorded figure.

.. table:: Release runs of the release 1.5 run

   ========================  ==============  =======  ===============================================
   Level                     Verdict         Passed   Open or failed
   ========================  ==============  =======  ===============================================
   ``brx_port``              SIGNOFF PASS    29       none
   ``brx_port_revb``         SIGNOFF PASS    29       none
   ``brx``                   SIGNOFF PASS    30       none
   ``brx_revb``              SIGNOFF PASS    30       none
   ``brx_eco1``              SIGNOFF PASS    31       none
   ``brx_revb_eco1``         SIGNOFF PASS    31       none
   ``brx_port_eco2``         SIGNOFF PASS    30       none
   ``brx_port_revb_eco2``    SIGNOFF PASS    30       none
   ``brx_eco2``              SIGNOFF FAIL    6        no ECO 2 abstract, see below
   ``brx_revb_eco2``         SIGNOFF FAIL    6        no ECO 2 abstract, see below
   ========================  ==============  =======  ===============================================

The ECO 2 tops failed because nothing in the clean build had made the ECO 2
partitions' abstracts by the time their runs began. No rule of the tops' GDS
merge or sign-off named the abstract as an input, and in the working build
it had been made earlier. The merge therefore gave the partition a dummy
macro (``Warning: Macro not found in LEF file: brx_port - creating dummy
macro``), and every check that reads the macro stopped (``error run: macro
brx_port: there is no file build/brx_port_eco2/brx_port.lef``). Commit
489f2b7 makes the GDS merge of a top depend on its partition's abstract and
each ECO 2 top's run on it. It changes no design, layout or check.

3 Repeat of the ECO 2 tops
==========================

Commit 489f2b7 was cloned into a second folder whose ``build`` link pointed to
the release run's build folder, after the two ECO 2 top runs had ended. Its
make built the two ECO 2 abstracts, which equal the base's byte for byte, and
merged both ECO 2 tops' GDS again, now with the partition's abstract, and
nothing else. Both ECO 2 top runs were then repeated with the release bars
(``signoff run --release``), from 08:47 to 09:31, beside the release run's
own checks. Both gave SIGNOFF PASS with 31 checks passed, the record check
among them, and their folders took the place of the failed runs'. The ECO 2
own checks and hand-off views were then made again in the second folder.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 242 s
   PASS  drc          3 of 3 items passed, 2603 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       10 of 10 items passed, 458 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brx_revb_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The figures of the ten levels are listed below (``report.json`` of each run,
the repeated runs for the ECO 2 tops).

.. table:: Figures of the release 1.5 run

   ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                  brx_port    port B      brx         brx_revb    brx_eco1    ECO 1 B     port ECO 2  port B E2   brx_eco2    ECO 2 B
   ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   setup, SS               +37.4 ps    +28.4 ps    +36.6 ps    +36.3 ps    +37.2 ps    +36.3 ps    +37.4 ps    +28.4 ps    +37.2 ps    +36.3 ps
   hold, FF                +10.1 ps    +10.5 ps    +11.7 ps    +8.6 ps     +11.7 ps    +8.6 ps     +10.1 ps    +10.5 ps    +11.7 ps    +8.6 ps
   IR drop                 0.77%       0.57%       0.72%       0.71%       0.72%       0.71%       0.77%       0.57%       0.72%       0.71%
   worst slew, SS          201.3 ps    200.5 ps    213.7 ps    224.6 ps    274.1 ps    236.1 ps    201.3 ps    200.5 ps    274.1 ps    236.1 ps
   placed cells            30,217      30,152      39,222      36,703      39,222      36,703      30,217      30,152      39,222      36,703
   nets rerouted           ..          ..          ..          ..          107         106         16          16          107         106
   mutants, all / control  96.7 / 90%  96.7 / 90%  100 / 95%   100 / 95%   100 / 95%   100 / 95%   96.7 / 90%  96.7 / 90%  100 / 95%   100 / 95%
   ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The ECO 2 partitions' draw kept mutants 19, 94 and 109, the base's, which the
mutant proofs cover, and caught mutant 96 through the long burst of
``same_onu``. The ECO 1 tops' draw caught mutant 30, the survivor of release
1.4, and every top's draw left only mutant 93, which is proved.

4 Own checks and other steps
============================

Every own check of the base layouts and of the ECO 1 tops passed in the
release run, with release 1.4's figures. Of the ECO 2 checks, the
equivalence proofs (both ECO 2 partitions equal to the patched RTL, revision
B's to revision A's), the views against the base, the netlist comparisons,
the spare checks with the used lists, the tops' comparison with ECO 1, the
unit benches on the patched copy, and the cases of the cone comparison, the
stage, the router's wiring check, the views comparison and the tops'
comparison passed. The own checks of the ECO 2 tops with their partitions
stopped, since the failed runs had written no netlist (``Error: cannot read
file build/signoff/brx_eco2/layout/final.v``). Made again on the repeated runs in the
second folder, 09:41 to 10:24 (``make -k eco2-own eco2-top-same
eco2-handoff``, exit 0), they passed with the figures of the ECO 2 record:
43 of 43 chains shift and 0 unknown after reset in both revisions, block skew
93.0 and 98.1 ps, flat setup +37.2 and +28.4 ps, flat hold +10.1 and +8.6 ps,
and the floorplan checks of both levels and the revision B pin check pass. The mutant proofs gave 19 of 19 verdicts as
expected, and the hand-off views of both revisions, of both ECO 1 tops and of
both ECO 2 levels were built and their checks passed.

5 Misses and what followed
==========================

- One clean run of ``make signoff`` with all ten levels passing has not been
  made. The two ECO 2 tops passed only in the repeat of section 3, on the
  release run's build with commit 489f2b7, whose change is to the make rules
  alone. A whole release run takes about three and a half hours.
- The ECO 2 tops' own checks in the release run failed for want of the failed
  runs' netlists, and passed when made again on the repeated runs.
- The open items are those of the ECO 2 record: the frozen table of the ECO 2
  tops that the sign-off command cannot take ('tool:' row in
  ``signoff/pending``), review findings E3, E5 and E8, the fitted delay of the
  slot reference, revision A's spare reach for ECO 1's fix, revision B's block
  skew margin of 1.9 ps, and the base layouts' global-route overflow in
  ``signoff/pending``.
