..
   ----------------------------------------------------------------------------
   brx_release.rst : release run of make signoff on a clean clone
   ----------------------------------------------------------------------------

=====================================================
Run record: release run of make signoff, release 1.0
=====================================================

1 Run
=====

Commit f713ad0 was cloned into a new folder whose ``build`` link pointed to an
empty folder, and ``make -j3 signoff`` ran there with an empty home folder,
from 19:32 to 21:15 on 2026-12-25. It synthesized both levels, laid out both
partitions and both tops to GDS, ran the whole sign-off run of each (the
partitions first, the tops in turn), then the own checks, the equivalence
proofs and their self-test, the pin confirmation's cases and the hand-off
views. Every layout repeated the working tree's layout of commit c0127ce: the
router's counts of every round and the ECO stage's slacks were the same.

2 Sign-off verdicts
===================

The verdict of each whole run is listed below. The lock check was not
applicable in the clone, which has no locked copy beside it; it passed in the
working tree.

.. table:: Whole sign-off runs of the release run

   ==================  ==============  =======  ===============================================
   Level               Verdict         Passed   Open or failed
   ==================  ==============  =======  ===============================================
   ``brx_port``        SIGNOFF PASS    28       none
   ``brx_port_revb``   SIGNOFF PASS    28       none
   ``brx``             SIGNOFF OPEN    26       slack, electrical, ir (pending rows)
   ``brx_revb``        SIGNOFF FAIL    27       record; ir (pending row)
   ==================  ==============  =======  ===============================================

Lines of the tops' runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2074 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  slack        41 of 42 items passed, 238 s
   OPEN  ir           1 of 2 items passed, 501 s
   SIGNOFF OPEN brx (not signed off): 26 passed; open: ir, slack, electrical
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
           bench_symbols_per_cycle, power_mw, timed_endpoints
   SIGNOFF FAIL brx_revb (not signed off): 27 passed; failed: record; open: ir

Revision B's figures had been recorded by a run of five checks only, which
wrote no bench, power or endpoint figures. Two of them were recorded after
the release run by a run of the bench, power and slack checks; the endpoint
count was recorded by a run of the constraint checks.

3 Second draw of the DRC windows
================================

The deck judges a sample of the windows, so the drc check ran once more on
each top with ``--seed 7`` in the working tree, on the same layouts. Both
passed: ``brx`` (3 of 3 items, 2,315 s) and ``brx_revb`` (3 of 3 items,
2,221 s).

4 Other steps
=============

.. table:: Steps of the release run after the sign-off runs

   ===================================  =========================================
   Step                                 Result
   ===================================  =========================================
   equivalence, six final netlists      all equal
   equivalence self-test                PASS, both proofs found the inverted gate
   pin confirmation cases               6 of 6 as expected
   hand-off views, both revisions       built, views check PASS
   scan shift, both revisions           36 chains of 36 pass
   four-state reset, both revisions     0 unknown
   SLVT share                           partitions 7.3% and 4.7%, tops 3.9% and
                                        3.7%
   floorplan checks                     PASS
   partition clock, both revisions      insertion 179.0 and 182.3 ps, skew 41.9
                                        and 43.3 ps, PASS
   block clock and flat timing          stopped: a bare port net of the sign-off
                                        parasitics met a query that takes pins
                                        only
   ===================================  =========================================

The block clock check and the flat timing stopped without a result, so
``make signoff`` failed, and the own checks that follow them in the same
target (the pin confirmation on the final DEFs) did not run there. The checks
were mended (commit 530a2b8) and run again by hand on the release run's
netlists and parasitics; their figures are in the README's table. The pin
confirmation on the release run's DEFs passed (0 faults, revision B 0.92995
of A's width).

5 Release bars
==============

``signoff run --release`` ran on both partitions in the working tree, on the
layouts of the release commit: ``brx_port`` SIGNOFF PASS (29 passed) and
``brx_port_revb`` SIGNOFF PASS (29 passed). It was not run on the tops, whose
pending items fail the release bars by definition.
