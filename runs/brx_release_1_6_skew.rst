..
   ----------------------------------------------------------------------------
   brx_release_1_6_skew.rst : block clock skew and release run, release 1.6
   ----------------------------------------------------------------------------

=====================================================
Run record: release 1.6, block clock skew and release
=====================================================

1 Fault
=======

The project's block clock check read 111.6 ps of skew against the limit of
100 ps on release 1.6's first tops (recording run of b2d3453). The run record
*Release 1.6, three mends and new layouts* first gave that result to revision
B. Both revisions' checks wrote to one log without naming the layout, and the
register counts show that the failing result was revision A's (54,849
registers, against 54,839 in revision B), which a run of the check on revision
B's files alone confirmed at 94.6 ps. The check now names the layout in its
result line.

.. code-block:: text

   clock_tree clk      block, 54849 registers, 24 SRAM clock pins left out
     insertion   473.2 ps  limit  595 ps  latest   u_port1/u_burst_ctrl.seed_drift[8]$_DFF_P_/CLK
     skew        111.6 ps  limit  100 ps  earliest u_packer.gen_lane[5].u_lane.gen_entry[5].stored[120]$_DFF_P_/CLK (361.5 ps)
     branches     15.7 ps  budget  10 ps  u_port7 289.4 ps, u_port1 305.2 ps

The latest registers lie in the partitions behind the latest clock pins, and
the earliest are the top's packer entries. The ECO stage had brought the
partition clock pins within 6.2 ps of each other on the layout tool's
extraction, but sign-off's extraction, by OpenROAD with the same rules and
cut resistances, reads the top's clock trunk 10 to 15% heavier
(``clknet_0_clk``: 33.8 fF against 29.8 fF) and put the first cells behind
the pins 15.8 ps apart. Ports 0 to 3, whose branches the ECO stage had
delayed by 27 to 34 ps to meet port 5 on its own extraction, came out the
latest on sign-off's.

2 Mend
======

The top's patch stage (commit 6a7f18d) reads OpenROAD's parasitics of the ECO
stage's layout and sizes each partition pin's driver, and the buffer ahead of
it where that buffer drives nothing else, among the buffers of every flavor,
to bring each pin to 8 ps before the earliest pin. The layout is then
legalized and the patch stage's routed repair routes and repairs it as
before. The stage's log gives the pins on those parasitics.

.. table:: Partition clock pins on sign-off's extraction, patch stage, before and after, ps

   ==========  ===================  ===================
   Pin         Revision A           Revision B
   ==========  ===================  ===================
   earliest    286.2 to 277.4       222.9 to 214.4
   latest      302.1 to 278.8       234.0 to 217.4
   ==========  ===================  ===================

Each pin's figure after the step is read as it is sized, and a later pin's
sizing can move it a little. In revision B the buffer of ``u_port7`` came
within 2.5 ps of the aim. The own clock check, on the finished layouts, puts
the first cells behind the pins within 3.0 ps in both revisions (section 3).

The routed repair that follows mended 14.8 ps of hold that the earlier
partition clocks had opened in revision A, on the layout tool's extraction,
and ended at +25.3 ps of setup and +12.7 ps of hold in revision A and
+28.8 and +10.1 ps in revision B.

3 Results
=========

The own clock checks on the recording runs' netlists and parasitics are
listed below against the first tops'.

.. table:: Block clock check, first tops against the patched tops

   ==============================  ===================  ===================
   Figure                          Revision A           Revision B
   ==============================  ===================  ===================
   block skew, limit 100 ps        111.6 to 87.6 ps     94.6 to 96.7 ps
   insertion, limit 595 ps         473.2 to 448.9 ps    395.3 to 397.6 ps
   partition branch spread         15.7 to 3.0 ps       11.9 to 3.0 ps
   ==============================  ===================  ===================

In revision B the latest and earliest registers are both the top's own, in
packer lanes 7 and 2, so the balance of the partition pins does not change
its skew, and the 2.1 ps that it loses comes with the routed repair's changes
at the top's leaves. It keeps 3.3 ps to the limit.

4 Sign-off runs
===============

The tops' recording runs ran in the working build with ``--record`` on the
layouts of 6a7f18d, and their figures were committed in c15b396. The release
run cloned c15b396 into a new folder whose ``build`` link pointed to an empty
folder and ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` there from 02:25
to 05:30 on 2026-12-28. It rebuilt every layout, with final DEFs equal to the
recording runs' byte for byte (``9dc02b8f`` and ``04567a6e`` for the
partition, ``8d325767`` and ``56f1e4aa`` for the top).

.. table:: Whole sign-off runs of release 1.6's final layouts

   ==================  ==========================  ==========================
   Level               Recording run               Release run, c15b396
   ==================  ==========================  ==========================
   ``brx_port``        SIGNOFF PASS, 28, b2d3453   SIGNOFF PASS, 29 passed
   ``brx_port_revb``   SIGNOFF PASS, 28, b2d3453   SIGNOFF PASS, 29 passed
   ``brx``             SIGNOFF PASS, 29, 6a7f18d   SIGNOFF PASS, 30 passed
   ``brx_revb``        SIGNOFF PASS, 29, 6a7f18d   SIGNOFF PASS, 30 passed
   ==================  ==========================  ==========================

.. code-block:: text

   SIGNOFF PASS brx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx_port_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' figures against the first tops' are listed below (``report.json``
of each recording run).

.. table:: Figures of the patched tops against the first tops

   ======================  ======================  ======================
   Figure                  brx                     brx_revb
   ======================  ======================  ======================
   setup, SS               +29.4 (+30.3) ps        +37.7 (+36.8) ps
   hold, FF                +12.1 (+12.1) ps        +7.2 (+6.2) ps
   IR drop                 0.93 (0.95)%            0.73 (0.73)%
   worst slew, SS          209.7 (209.7) ps        211.1 (208.5) ps
   clock pin slew, TT      55.5 ps                 51.0 ps
   placed cells            38,401 (38,408)         37,072 (37,081)
   ======================  ======================  ======================

5 Own checks, proofs and hand-off
=================================

In the release run the own checks of revision A passed, with the figures of
section 3, and so did the six equivalence proofs of the final netlists and
their self-test, all 19 mutant proofs (``replay_index_bit4`` proved in
370 s), the cases of every own check, and the hand-off views of both
revisions with their check. The own checks of revision B stopped before they
ran. Both revisions' own checks run beside each other under ``make -j4``,
both computed the stage key ``build/brx_port/eco.key`` at once through one
temporary file, and one found it gone:

.. code-block:: text

   mv: cannot stat 'build/brx_port/eco.key.new': No such file or directory
   make[2]: *** [Makefile:36: build/brx_port/eco.key] Error 1
   make[2]: Target 'reset-x' not remade because of errors.
   make[1]: *** [Makefile:542: own-B] Error 1

Revision B's four-state reset simulation therefore did not run, and the run
ended with status 2 although every check that ran passed. Commit 87455e5 gives
each make its own temporary file for a key, and twelve makes of one key at
once then finished clean. The keys' contents are unchanged, so nothing was
rebuilt. The clone was moved to 87455e5 and ``make -j2 own-checks`` ran on the
same build from 05:39 to 06:27 and passed in both revisions (exit 0), with
the figures of section 3, the four-state reset and scan shift of both, the
SLVT share, flat timing in both modes and the floorplan checks.

6 Clean release run of c736519
==============================

Commit c736519 holds the key rule's mend of 87455e5 and changes, besides,
only documents. The run cloned it into a new folder whose ``build`` link
pointed to an empty folder and ran ``make -j4 signoff SIGNOFF_FLAGS=--release``
there from 07:41:15 to 10:38:50 on 2026-12-28, with an empty home folder. It
ended with exit 0. The four final DEFs equal the recording runs' byte for
byte (``9dc02b8f``, ``04567a6e``, ``8d325767``, ``56f1e4aa``), and each
level's ``report.json`` gives the same figures as the release run of c15b396;
only its folder names and the GDS checksums differ. Excerpts of the run's
log:

.. code-block:: text

   SIGNOFF PASS brx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx_port_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS brx_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   clock_tree clk      block of build/signoff/brx/layout/final.v, 54849 registers, 24 SRAM clock pins left out
     skew         87.6 ps  limit  100 ps  earliest u_packer.gen_lane[5].u_lane.gen_entry[5].stored[120]$_DFF_P_/CLK (361.3 ps)
   clock_tree clk      block of build/signoff/brx_revb/layout/final.v, 54839 registers, 24 SRAM clock pins left out
     skew         96.7 ps  limit  100 ps  earliest u_packer.gen_lane[2].u_lane.gen_entry[0].stored[114]$_DFF_P_/CLK (300.9 ps)
   reset_x: 1750 clk and 175 ring_clk samples, 0 unknown
   reset_x: PASS
   reset_x: 1750 clk and 175 ring_clk samples, 0 unknown
   reset_x: PASS
   flat_timing: PASS
   flat_timing: PASS
   equiv-selftest: PASS
   mutant proofs: 19 of 19 passed
   check_views: PASS, 2 levels, 0 faults
   check_views: PASS, 2 levels, 0 faults
   handoff-test: the check failed on the renamed pin, as it must

The own checks of both revisions passed with the figures of section 3: scan
shift through all 43 chains, the four-state reset, the SLVT share, the spare
cell check, the partition and block clock checks, flat timing in both modes
and the floorplan checks with revision B's pin check. The six equivalence
proofs of the final netlists passed, and their self-test saw the proof fail
on a netlist with one gate inverted. ``replay_index_bit4`` proved in 345 s.

7 Misses and open items
=======================

- Revision B's block skew keeps 3.3 ps to the limit. Its latest and earliest
  registers are both in the top's packer, so only a balance of the top's
  leaves on sign-off's extraction would widen that margin, and none was made.
- The flow's own clock report still reads revision A's partition pins 12.4 ps
  apart, over the plan's 10 ps, because it times them on the router's
  extraction. The clock check, on sign-off's, reads 3.0 ps.
- Global routing still ends with overflow, 395 and 556 tracks, and the item
  stays in ``signoff/pending``. Design review F1 concerns input that the
  interface specification, section 7.2, now forbids; the RTL is unchanged.
