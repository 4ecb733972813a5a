..
   ----------------------------------------------------------------------------
   brx_release_1_6.rst : three mends and new layouts, release 1.6
   ----------------------------------------------------------------------------

====================================================
Run record: release 1.6, three mends and new layouts
====================================================

1 Runs
======

Release 1.6 lays out both levels of both revisions anew from the mended
sources. The runs that decided it are listed below.

.. table:: Runs of release 1.6

   ==========================  ========  ===========================================================
   Run                         Commit    What ran
   ==========================  ========  ===========================================================
   first layouts               0688fe1   ``make layout`` and ``signoff run --only slack,electrical``
                                         (and ``clocks`` at the partitions) on the four layouts
   recording runs              b2d3453   ``make -j4 signoff SIGNOFF_FLAGS=--record`` in the working
                                         build, which this session started empty: the four
                                         layouts, the whole sign-off run of each with
                                         ``--record``, every own check, the proofs and the
                                         hand-off views
   release run                 476368a   ``make -j4 signoff SIGNOFF_FLAGS=--release`` on a clean
                                         clone with an empty build folder, its top runs
                                         stopped and then made at 8c2e344 on the same build
   ==========================  ========  ===========================================================

2 Faults and mends
==================

Release 1.5 had three faults in its RTL, each mended at its cause in commit
0688fe1, where the patches of ECO 1 and ECO 2 were also merged into the
sources. Each mend has a bench case that fails on release 1.5's RTL (the
frozen RTL with both ECO patches applied) and passes on the mended RTL, run
with the sign-off command's Verilator options on a copy of the project.

.. table:: Faults of release 1.5 and their cases

   ========================  =======================================  ==========================================
   Fault                     Case                                     Release 1.5 RTL
   ========================  =======================================  ==========================================
   estimator seed after a    ``same_onu``: ONU 12 on port 2, A        FAIL, 7 errors, the first: port 2 shows
   failed burst (partition)  passes, B 8,000 LSB off with preamble    3 headers, 1 with lock, where A and C
                             symbols 192 to 255 inverted fails, C     must lock
                             500 LSB below the record must pass
   ring response rewritten   ``tb_brx_ring_master``: a 64-cycle       FAIL, 28 errors: the response changes
   by a core reset (top)     core reset 0 to 39 cycles after the      from 0ffffffff to 100000000 with
                             acknowledge rises, reading all ones      ``req_sync`` high and ``rst_n`` low
   ready outputs at the      ``reset_core``, ``reset_ring``,          FAIL: ``grant_ready`` high before the
   reset edge (top)          ``reset_both``: ready high at the fall,  third ``clk`` edge after the fall, and
                             low before the third edge after it       ``ring_in_ready`` before the third
                                                                      ``ring_clk`` edge
   ========================  =======================================  ==========================================

Seed. When a burst's ONU equals the previous burst's, burst control took the
previous burst's estimate as the estimator seed, whatever that burst's test
gave, while it took the taps and drift only from a burst that passed. After a
burst of noise every later burst of the ONU was seeded with an alias 2^14 LSB
from its offset and failed, until a burst of another ONU came between. The
seed register now keeps the previous burst's own seed when that burst failed.
Its result stands at the new burst's start, since the test ends 436 cycles
after a burst's start and the next start comes 576 cycles after it at the
shortest legal spacing. The model takes the same rule and stops if the result
is not known then. In ``same_onu`` the estimates are A -2,604, B 5,384 and C
-3,119 LSB, and C is seeded with -2,604.

Ring response. A core reset forced the ring master into STALE, which wrote the
error answer into the response registers in every cycle, while the ring node
could still load them for two ring cycles off its synchronized acknowledge.
The registers are now written only in the cycle that raises the acknowledge,
and stand until the synchronized request has fallen. The top-level bench
cannot tell the versions apart, since both answers are legal and a
zero-delay simulation does not tear a word, so the unit bench's assertion
covers it. In ``reset_both`` 51 reads of an all-ones register with ``rst_n``
falling while the acknowledge is high gave 36 values and 15 error answers,
and nothing else.

Ready at reset. ``grant_ready`` and ``ring_in_ready`` were cleared by the
reset of the logic behind them, at the third edge after the fall, so a
transfer offered in the cycle before was taken at the edge that reset that
logic and lost. Both are now also cleared from the first register after the
synchronizer, one edge earlier, and still rise after the fifth edge after the
release. The bench measures ``fec_tvalid`` and ``ring_out_valid`` low from the
third edge with a beat or byte held by back-pressure.

3 Layouts
=========

The first layouts of the mended sources (commit 0688fe1) came out narrower
than released. The partition's width was computed from the current netlist's
cell area, and the mended sources synthesize to 26,344 cells against 26,586,
so revision A's partition was 90.288 um wide and the tops 776.304 and
721.920 um, against the 779.760 and 725.136 um handed to chip integration.
Commit 7265213 keeps the widths of RTL freeze, 90.720 and 83.808 um, and the
floorplan check holds the netlist to its utilization: 49.68% in revision A and
53.83% in revision B. The outline, pins and pin plan are release 1.3's.

On those first layouts revision B's top failed sign-off's slew check at SS
(``electrical`` 11 of 13): an INVx1 of ``scan_mode``'s tree drove 90 um of
the south channel at 357 ps against 320 ps. ``scan_mode`` is a constant in
both modes, so the routed repair never times its nets. The top's patch stage
now gives every buffer and inverter of that tree the SLVT flavor, which keeps
footprints and wires, and sign-off's parasitics then read 251 ps on that net
(commit 87053c7, 17 cells in revision A and 16 in B).

The route stage's global route ends with more overflow than release 1.3's,
395 tracks in revision A and 556 in B against 70 and 491, and 68 and 290 after
its setup repair. Both detailed routes close with no violation. The item stays
in ``signoff/pending`` with these figures.

4 Sign-off verdicts
===================

The recording runs ran in the working build, which this session had started
empty, with ``--record``, so their record check had nothing to judge and
they wrote ``runs/signoff.csv``. The release run cloned commit 476368a, which
holds the partitions' recorded figures, into a new folder whose ``build``
link pointed to an empty folder, and ran ``make -j4 signoff
SIGNOFF_FLAGS=--release`` there from 20:35. It rebuilt every layout, with
final DEFs equal to the recording runs' byte for byte (``9dc02b8f`` and
``04567a6e`` for the partition, ``89c58ce4`` and ``aa294717`` for the top),
and both partitions passed with the release bars. Its top runs were stopped
before they had judged anything, since the tops' figures were not recorded
yet and two tops' runs beside the recording runs' would not have fitted in
memory. After the tops' figures were committed (8c2e344, which changes only
``runs/signoff.csv``), the clone was moved to that commit and both tops' runs
were started with the release bars on the same build, but the stopped runs
had left their folders locked (``SIGNOFF ERROR: another run is using
.../signoff/brx; give another --out``), so neither top ran with the release
bars.

.. table:: Whole sign-off runs of release 1.6

   ==================  ==========================  ==========================
   Level               Recording run, b2d3453      Release run
   ==================  ==========================  ==========================
   ``brx_port``        SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
   ``brx_port_revb``   SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
   ``brx``             SIGNOFF PASS, 29 passed     not run, folder locked  
   ``brx_revb``        SIGNOFF PASS, 29 passed     not run, folder locked  
   ==================  ==========================  ==========================

Frozen, antenna, rebuilt and faults had nothing to judge at any level, nor
levels at the partitions, nor record in the recording runs. The figures are
listed below against release 1.5's (``report.json`` of each recording run).

.. table:: Figures of release 1.6 against release 1.5

   ======================  ====================  ====================  ====================  ====================
   Figure                  brx_port              port B                brx                   brx_revb
   ======================  ====================  ====================  ====================  ====================
   setup, SS               +18.7 (+37.4) ps      +20.5 (+28.4) ps      +30.3 (+37.2) ps      +36.8 (+36.3) ps
   hold, FF                +10.3 (+10.1) ps      +11.9 (+10.5) ps      +12.1 (+11.7) ps      +6.2 (+8.6) ps
   IR drop                 0.67 (0.77)%          0.53 (0.57)%          0.95 (0.72)%          0.73 (0.71)%
   worst slew, SS          215.4 (201.3) ps      210.6 (200.5) ps      209.7 (274.1) ps      208.5 (236.1) ps
   placed cells            29,519 (30,217)       29,920 (30,152)       38,408 (39,222)       37,081 (36,703)
   synthesized cells       26,344 (26,586)       26,344 (26,586)       27,212 (27,193)       27,212 (27,193)
   mutants, all / control  96.7 / 90%            96.7 / 90%            100 / 95%             100 / 95%
   ======================  ====================  ====================  ====================  ====================

The partitions' setup slack falls from +37.4 and +28.4 ps to +18.7 and
+20.5 ps. The worst path of revision A runs inside the IF estimator's
conjugate multiplier (``qi_low[0]`` to ``im[16]``), which the mends do not
touch, so the fall comes with the new placement, not with the new logic. The
mutant draws left the partitions' survivors 19, 94 and 109 and the top's 93,
those of every release, which ``make mutant-proofs`` proves.

5 Own checks and other steps
============================

The own checks ran in the recording run's build. Scan shift passed through all
43 chains and the four-state reset left 0 unknown in both revisions, the SLVT
share is 6.8% and 4.2% (A) and 6.4% and 4.4% (B), the spare cell check passed
at all four layouts, and the partition clock checks read 182.5 and 177.0 ps
of insertion and 45.4 and 41.3 ps of skew. The block clock check failed in
revision A at 111.6 ps against 100 ps and passed in revision B at 94.6 ps.
The checks of both revisions wrote to one log without naming the layout, and
this record first gave the two results the wrong way round. The register
counts tell them apart (54,849 in revision A, 54,839 in revision B), and a
run of the check on revision B's files alone read 94.6 ps. The failing
result was:

.. code-block:: text

   clock_tree clk      block, 54849 registers, 24 SRAM clock pins left out
     insertion   473.2 ps  limit  595 ps  latest   u_port1/u_burst_ctrl.seed_drift[8]$_DFF_P_/CLK
     skew        111.6 ps  limit  100 ps  earliest u_packer.gen_lane[5].u_lane.gen_entry[5].stored[120]$_DFF_P_/CLK (361.5 ps)
     FAIL
     branches     15.7 ps  budget  10 ps  u_port7 289.4 ps, u_port1 305.2 ps

Flat timing of the eight instances passed in both revisions, setup +15.6 and
+20.5 ps and hold +10.3 and +7.2 ps in the functional mode. The floorplan
checks of both levels and the revision B pin check passed. The six
equivalence proofs of the final netlists, their self-test and the cases of
every own check passed (a second make of them beside the recording run).
Of the 19 mutant proofs, 18 gave their expected verdict; ``replay_index_bit4``
had not ended when the release was recorded, and the second make of the proofs
shared the first's folder, so no one summary holds all 19. The hand-off views
were not made in this session.

6 Misses and open items
=======================

- Global routing still ends with overflow, 395 and 556 tracks, more than
  release 1.3's 70 and 491; the detailed routes close with no violation, and
  the item stays in ``signoff/pending``.
- The design review of the mends left F1 open: a ``pass_limit`` write during
  a burst's payload changes that burst's lock at once, so its seeds,
  write-back and counters can disagree. It is older than the mends, and the
  case ran only on the review's copy of the port's unit bench.
- The top-level bench cannot tell the ring response fault from the mend, since
  both answers are legal and a zero-delay simulation does not tear a word.
  The unit bench's assertion is the only check that fails on release 1.5
  there, and that bench still drives the early ring reset from the ring
  reset itself.
- The partitions' setup margin is about half of release 1.5's (section 4).
- Revision A's block clock skew, 111.6 ps against 100 ps, first recorded as
  revision B's (section 5). The run record *Release 1.6, block clock skew and
  release run* follows it.
- The tops have no run with the release bars, and no one clean ``make
  signoff`` ran to its end; the own checks come from the recording run's
  build, whose final DEFs equal the release run's.
- One mutant proof had not ended, and the hand-off views were not made.
