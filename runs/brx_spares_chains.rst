..
   ----------------------------------------------------------------------------
   brx_spares_chains.rst : spare cell groups and the top's ten scan chains
   ----------------------------------------------------------------------------

=====================================================
Run record: spare cells and balanced scan chains
=====================================================

1 Starting point
================

Release 1.2 (c4ea69f) held no spare cell, so no logic fix could be made in
metal once the base layers were fixed, and the top's 12,877 ``clk`` registers
lay on three chains of 4,292 to 4,293 registers against 1,297 to 1,298 in
every partition chain. A pattern therefore shifted 4,293 cycles where 1,298
would do. This record covers the spare groups of both levels (design
specification, section Spare cells), the seven new top chains on scan ports
36 to 42, the review of both plans (design review, section 8) and the
electrical fix that the new layouts needed. Every layout here was made at the
flow's fixed thread counts (partition four, top eight), which repeat exactly:
the final DEFs of the build of 28cd591 and of the scratch build that first
tried its ECO settings have the same SHA-256.

2 Spare groups
==============

The first plan measured the reach to any group and gave each group one tie.
On trial placements it placed 34 groups in each level, 500 cells in the
partition and 544 at the top, and needed no group beyond the shares. The
review (findings S7, S8, S12, S14, S15) found 318 top registers outside every
unit, up to 105 um from a group, no spare register on ``ring_clk``, control
registers served only by datapath groups, 29 inputs on one tie and five leaf
buffers that clocked spares alone. The plan was changed as below, and the
figures are those of the spare cell check on the final layouts of 28cd591.

.. table:: Spare plan before and after the review

   ==============================  ======================  ==========================================
   Quantity                        First plan (trials)     Revised plan, final layouts A / B
   ==============================  ======================  ==========================================
   partition groups / cells        34 / 500                36 / 568, 34 / 534
   top groups / cells              34 / 544                45 / 765, 49 / 833
   reach measured to               any group               a group of the same mix and clock
   worst reach, partition          19.9 um of 25           19.9 / 21.0 um of 25
   worst reach, top                44.8 um of 75           48.3 / 48.7 um of 50
   top registers in no unit        318                     0 (catch-all unit ``boundary``)
   spare registers on ring_clk     0                       6 / 10 (unit ``ring_node``)
   inputs a tie cell               27 to 29                at most 16, two ties a group
   leaf buffers for spares alone   5 (B, clock stage)      none, spares hung on the nearest leaf
   ==============================  ======================  ==========================================

A unit's share at first counted the buffers that timing-driven placement had
already added, 5,600 of them in the top's catch-all unit, which gave it seven
groups by share. Counted without them it gets two, and the reach adds six (A)
or eight (B), since the top's own registers stand along the north channel and
at the block's corners. The top's spares are 1.95% (A) and 2.27% (B) of its
placed cells and 1.30% and 1.44% of their area; the partition's are 1.88% and
1.77%, 1.45% and 1.37% of the area. Revision B's top is the only level above
2% by count.

The repair reports the tie outputs at every stage (RSZ-9918), since it would
give every input a tie of its own. The groups' cells stay within 2.8 um of
their sites after legalization (review, section 8).

3 Scan chains
=============

The top's chains are stitched by location after the first global placement
and again leaf by leaf after the clock tree. With ten ``clk`` chains the scan
reports of both revisions give 1,287 registers on chains 32 to 34 and 1,288 on
chains 36 to 42, and 79 on the ring chain 35. The scan shift simulation passed
all 43 chains of both revisions' final netlists of 28cd591.

.. table:: Shift cycles a pattern

   =========================  =================  ============
   Top chains on ``clk``      Longest top chain  Shift cycles
   =========================  =================  ============
   3 (release 1.2)            4,293              4,293
   10 (build of 28cd591)      1,288              1,298
   =========================  =================  ============

The first build stopped in revision A's clock stage: chain 42 ended on a
register whose output also fed a functional inverter, and the placement's
setup repair had put the ``scan_out[42]`` load behind that inverter with one
inverter of its own. The walk back from the port met one lone inverter and a
shared net. The restitch now takes that inverter's input as the chain's tail
and reports it, and the chain inverts once more (review, S6).

The restitched chains start and end up to 640 um west of the east pins (S13).
A trial placed the scan pins at the north end of the east edge, below the ring
pins, so that their nets would not climb the east channel. It left revision
B's east channel as crowded (149 overflowing gcells against 106) and revision
A's north channel more crowded (235 tracks against 70), so the pins stay at
y = 12.012 to 45.420 um.

4 Slew in revision B's east channel
===================================

The first complete build passed sign-off's electrical check in revision A and
failed it in revision B on one net (``slack,electrical`` runs, brx.q1 and
brx_revb.q1):

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst rebuffer41/A 0.3337 ns (at most 0.32),
   u_clock_reset._17_/B1 0.3337 ns (at most 0.32)

The net runs 70 um up lane 7's channel from an ``INVx2`` to the clock and
reset block (4.1 kohm, 32 fF in sign-off's extraction, 33.8 fF in the
router's). The router's timer read 152 ps at its far end, the driver's own
slew, so neither the ECO stage's aim of 240 ps nor an aim of 220 ps in the
patch stage touched it. A load limit of 30 fF, two thirds of the library's,
in the ECO stage's last pass and in the patch stage closed it.

.. table:: Sign-off slack and slew of the tops, slow corner

   =====================================  ==============  ==============
   ECO and patch settings                 Revision A      Revision B
   =====================================  ==============  ==============
   slew aim 240 ps (ECO)                  +51.1 ps, pass  +87.1 ps, fail
   and slew aim 220 ps (patch)            +51.1 ps, pass  +87.1 ps, fail
   and 30 fF in the patch stage           +39.4 ps, pass  +26.7 ps, pass
   and 30 fF in the ECO stage's last      +36.6 ps, pass  +36.3 ps, pass
   pass (adopted)
   =====================================  ==============  ==============

The patch-stage limit alone added 340 buffers and resized 314 cells in
revision B, and its worst path then ran through six small buffers on the way
to port 7's register ring input. With the limit in the ECO stage as well the
setup repair that follows kept more of the slack.

5 Clock and flat timing
=======================

The own clock check on the record runs' parasitics of 28cd591 reads a block
skew of 93.0 ps (A) and 98.2 ps (B) against 100 ps, insertion 441.1 and
452.4 ps, and a spread of the partition clock pins of 3.3 and 6.5 ps against
the plan's 10 ps budget, which release 1.2 had missed (10.0 and 11.3 ps).
Revision B's skew keeps 1.8 ps of margin. Flat timing on the same parasitics
gives setup +36.6 / +28.4 ps at the slow corner and hold +10.1 / +8.6 ps at
the fast one (A / B).

6 Global-route overflow
=======================

The route stage's global route ends with 70 tracks of overflow in revision A
(195 at release 1.2) and 491 in revision B (288), 80 and 593 after its setup
repair. Revision A is below release 1.2; revision B is above it, so the plan's
bar, that the spares raise the overflow in neither revision, is missed in
revision B. Its route stage's congestion report (after the setup repair, 593
tracks) holds 384 tracks of vertical overflow at x above 680 um and y = 140
to 160 um, the north end of lane 7's 5.1 um channel below the ring pins, and
195 tracks of horizontal overflow in the north strip at x = 280 to 320 um. The
scan pins lie at y = 12 to 45 um, so the new scan port nets are not what
fills that corner. Three spare groups stand within 25 um of it, of the ring
node at (710.5, 155.8) um, the output queue at (698.6, 159.0) um and lane 7 at
(719.8, 134.5) um, outside the gcells that release 1.2 found full but beside
them. A trial on the same netlist appended the box (680, 128) to
(725.136, 166) um to revision B's list of full gcells, which keeps every group
out of that corner. Its route stage's global route read 441 tracks (629
after the setup repair), with the tightest gcells still at (719.3, 148.2) um, the same
corner as the release layout's (719.3, 150.5) um. The groups there are
therefore a small share of the overflow. The trial also broke the plan's
reach, since the ring node's registers stand at the ring pins: the ring node
got 79 groups and a reach of 155.6 um, the catch-all unit 93.4 um, both
against 50 um. It was stopped in the route stage and not adopted. A second
trial inserted no spare group at the top of revision B (the partitions kept
theirs) and read 396 tracks at the same global route, with the tightest
gcells at (722.8, 150.5) um. Between these placements the top's groups
account for about 95 of the 203 tracks over release 1.2, and the rest comes
with the other changes of this base, the top's ten chains and the partitions'
new layouts, which no trial separated. The ECO and patch stages' 30 fF limit
comes after the route stage's global route and plays no part in it. Both detailed
routes close with no violation, and ``route_overflow`` stays open in
``signoff/pending``.

7 Not checked
=============

Dont_touch on the spare gates and ties cannot be seen in a DEF, so the spare
cell check does not verify it; it checks that every spare is present, tied
and unloaded in the final layout. No fix has yet been made with the spares,
so the routability of a metal-only change on this base is untried.
