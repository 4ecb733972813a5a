..
   ----------------------------------------------------------------------------
   brx_data_flow.rst : top placement by data flow, clock tree and hold classes
   ----------------------------------------------------------------------------

=====================================================================
Run record: top placement by data flow, clock structure and hold
=====================================================================

1 Starting point
================

At release 1.1 revision A's top failed the clock pin slew limit on two leaves
of packer lane 2's gated clock (353.1 ps against 320 ps), and the own block
clock check read 242.3 ps in revision A and 124.0 ps in revision B against
100 ps. The placer drew the packer lanes toward the FEC pins, so lane 2's
gated clock spanned 110 um and lane 0's cells lay between x = 249 and 483 um
while port 0 ends at 93 um. Detailed routing started from 976 (A) and 708 (B)
tracks of global overflow, and the route stage added 4,317 (A) and 7,361 (B)
hold buffers under a limit of 50% of the cells.

Every layout below was made from the partitions of release 1.1, whose layouts
are unchanged, at eight threads for the top. Placement ideas were judged at
placement by a 100-iteration global route (total overflow of the congestion
report) and by setup on estimated wires, and the promising ones at the clock
stage and through the route.

2 Placement regions
===================

The regions are built in the place stage from the placed partition instances
and are sized from each unit's synthesized cell area at a stated density. They
bind global placement only and are destroyed before the repairs, so that the
buffers of the later stages find room anywhere. The attempts are listed below
in order. Overflow is the total of the 100-iteration global route at
placement, A and B, and setup is the worst slack at placement.

.. table:: Placement attempts on the top

   =====  ================================================  ==================  =================
   Try    Regions                                           Overflow, A / B     Setup, A / B, ps
   =====  ================================================  ==================  =================
   base   none (release 1.1 placement)                      6 / 6               as released
   q1     lanes in the north channel over their ports       251,748 / 245,362   -96.1 / +47.7
   q2     lanes in the channel east of their port and the   208,635 / 226,750   not read
          strip over its mouth, descriptor logic and
          output queue fenced under their pins
   q3     lanes and grant queues only                       4,692 / 27,983      -12.5 / +74.6
   q4     q3 and regions on the packer bus                  289,408 / 201,074   -521 / -171
   q5     q3 and the ring master                            6,192 / 15,965      not read
   q6     q5, a keep-out band and padding on the queues     9,896 / not run     not read
   q7     q3 at lane density 0.60                           5,266 / 14,491      not read
   q8     q7 and the queues' flattened read and match       838 / 70            not read
          logic joined to their regions
   q9     q8 and the output queue fenced                    7,683 / not run     not read
   m2     q8, queue padding, last lane at density 0.40      781 / 5,486         -23.2 / not read
   =====  ================================================  ==================  =================

The base placement overflows little at placement only because the placer's
routability mode spread the lanes along the north channel, which is where the
route later failed. The lanes alone in the north channel (q1) closed its
horizontal tracks: the partitions leave the top only M7, which runs upright,
so every horizontal wire that crosses a partition must use the 11.968 um of
that channel. In the channel east of their port (q3) the lanes use the
channel's upright layers. The packer bus regions (q4) and the fenced output
queue (q2, q9) put cells on wires that must cross, and failed.

The grant unit is flattened in synthesis, so the queues' read multiplexers and
match logic carry ``u_grant._`` names and joined no region in q3 to q7. They
were drawn toward both ends of their nets, and about 230 nets a queue crossed
the strip. In q8 such a cell joins the region that most of its neighbours
belong to (at most 16 pins a net, a share of one half, three passes), which
took the overflow from 5,266 to 838 tracks in A and to 70 in B. Q8 without
the placer's routability mode is the adopted layout (commit 415bf34). With
routability mode on, q8 read 6,188 in A and 2,284 in B, since the mode
inflates the cells inside the regions.

Four changes were then laid out on top of q8 and judged at the clock stage,
where q8 reads 196 (A) and 275 (B) tracks. None was adopted, since each either
moved overflow from one revision to the other or raised the block skew.

.. table:: Changes on the adopted placement, clock stage

   ==========================================  ==================  ================================
   Change                                      Overflow, A / B     Result
   ==========================================  ==================  ================================
   more spreading rounds of the placer         279 / 373           worse in both
   ring master's core-clock logic at the       116 / 82            route 124 / 66; skew 104.6 ps
   west end of the strip                                           in A, against 100 (m2)
   ring master at the mouth of the channel     51 / 273            not routed
   between ports 0 and 1
   grant regions at density 0.30               77 / 291            not routed
   last lane at density 0.40 (B)               not read / 4,944    not routed
   ==========================================  ==================  ================================

The descriptor logic, the output queue, the ring master and the top's
register stop are left to the placer, which puts them near their pins.

Each lane now stays in its channel. The middle 80% of each lane's cells at
the release 1.2 run's placement are listed below, in um. In the layout of
2605251 (record *Power grid vias, outlines and routes of both tops*, section
4) lane 0's lay between x = 249 and 483 um.

.. table:: Middle 80% of each lane's cells, release 1.2 placement

   ======  ================  ================  ================  ================
   Lane    x, A              y, A              x, B              y, B
   ======  ================  ================  ================  ================
   0       93.5 to 97.4      22.1 to 156.9     86.7 to 90.5      23.8 to 139.1
   1       190.3 to 194.6    21.3 to 158.5     177.0 to 181.0    20.2 to 149.0
   2       287.1 to 291.3    21.6 to 158.2     267.5 to 271.4    20.0 to 149.6
   3       383.9 to 387.9    22.1 to 158.2     358.0 to 361.8    20.5 to 149.6
   4       480.6 to 484.9    22.7 to 158.2     448.4 to 452.2    20.8 to 149.6
   5       577.4 to 581.6    23.2 to 158.5     538.8 to 542.7    20.8 to 149.8
   6       674.1 to 678.5    23.2 to 158.5     629.3 to 633.1    20.8 to 149.0
   7       771.2 to 777.7    65.6 to 144.2     719.6 to 723.1    21.9 to 157.1
   ======  ================  ================  ================  ================

The adopted placement still ends global routing with overflow (section 6).
Five changes aimed at it were laid out from the floorplan of commit 9c4d539
through the route stage, at eight threads, and judged by the route stage's
global route before its repair.

.. table:: Changes aimed at the route stage's overflow

   ==========================================  ==================  ================================
   Change                                      Overflow, A / B     Result
   ==========================================  ==================  ================================
   none (layouts of 9c4d539)                   195 / 288
   the grant unit's remaining flattened        110,867 / not run   its cells drew every queue's
   logic in a region of its own under the                          read logic to the middle; setup
   grant pins, at density 0.35                                     -1,611.9 ps at global route
   placement density 0.50                      81 / 263            B's lane 7 channel unchanged
   placement density 0.45                      42 / 508            B worse
   placement density 0.40                      79 / not run
   grant queue regions inclusive, so that      72 / 467            B's lane 7 channel worse
   other cells may enter them
   ==========================================  ==================  ================================

None reached zero in both revisions, and none was adopted. The density
figures do not fall steadily with the density, which points to the strip's
local crowding rather than to a lack of area, and none touched revision B's
lane 7 channel.

3 Clock structure
=================

The tree is built by the tree builder over the whole top with the partitions'
insertion from their timing views, leaf clusters at most 50 um across, and the
partition clock pins then brought within 4 ps of the latest of them on the
estimates. Before that, the structures below were laid out on revision A's
placement and judged at the clock stage on estimates (insertion from the
clock pin, late, spread of the top's registers).

.. table:: Clock structure attempts

   ===========================================  ===================  ===============================
   Structure                                    Top registers        Result
   ===========================================  ===================  ===============================
   own trunk: a binary tree of BUFx24 along     416 to 625 ps        5,120 hold buffers at the
   the north channel, a BUFx16f tap over each                        clock stage; not adopted
   partition clock pin, the builder below each
   tap
   own trunk, gated nets built first            433.6 to 560.6 ps    4,210 hold buffers; tap
                                                                     medians 470 to 584 ps, so the
                                                                     taps would need about 110 ps
                                                                     of delay and insertion near
                                                                     the 595 ps limit
   builder's repair of the tree, no timing      unchanged            no effect
   double-width rule on the tree, sink slew     skew 107 / 93.6 ps   1,122 hold buffers; not adopted
   200 ps, clusters of 40 um                    on estimates
   buffers every 60 um                          insertion ~590 ps    too close to the limit
   clusters of at most 50 um (adopted)          397 to 441 (A),
                                                375 to 411 (B)
   ===========================================  ===================  ===============================

The own trunk failed because the gated branches (the packer lanes' and the
grant queues' entry gates) are not balanced against the ungated ones by the
builder once it is given the tap nets, and balancing the taps by delay would
have used up the insertion limit. A balance stage that reran the builder's
repair on the routed layout's extraction changed 2,352 cells in revision A's
release layout and left its detailed route oscillating between 1,479 and
3,051 violations (stopped); in revision B the round raised the skew to
192 ps and was undone.

Two balance steps on the extraction in the ECO stage were tried on the layout
of m2 and not adopted. Balancing the partition pins to the latest of them on
the extraction brought their spread to 5.9 ps (A) and 6.4 ps (B), and the
block skew on the router's extraction stayed at 104.5 ps (A) and 91.8 ps (B),
since the extremes are top registers, not partition pins. Moving every leaf
of the top's registers more than 8 ps from the median leaf toward it (235
leaves in A, 127 in B) routed with no violation; its skew was not read before
the session that ran it ended, and it was not repeated.

4 Adopted layout
================

The adopted top layout is the placement of section 2 (commit 415bf34), hold
repaired on the ECO stage's extraction only (commit f89f215, section 5) and
a clock balance on the router's extraction at the start of the ECO stage
(commit 27536b3). The balance brings each partition clock pin to the latest
of them, by a new size of its driver or a buffer in front of it chosen on
the estimates, and moves each leaf of the top's registers that lies more than
8 ps from the median leaf toward it (236 of 562 leaves in A, 235 of 632 in
B). The figures before and after are listed below, revision A over revision
B. Skew, insertion and branches are the own clock check on sign-off's
slow-corner parasitics, the slews, setup and hold sign-off's.

.. table:: Top figures before and after, A / B

   ============================  ===============  ===============  ===============  ===============
   Figure                        Release 1.1      Data-flow        Hold on the      Release 1.2
                                 (fe24911)        placement        extraction only  (c4ea69f)
                                                  (415bf34,        (f89f215)
                                                  9c4d539)
   ============================  ===============  ===============  ===============  ===============
   block clock skew, ps          242.3 / 124.0    94.9 / 97.0      102.2 / 102.6    92.2 / 93.0
   insertion, ps                 586.7 / 479.6    427.6 / 414.0    438.8 / 414.8    435.6 / 414.1
   partition branches, ps        not read         not read         11.6 / 15.6      10.0 / 11.3
   worst pin slew at SS, ps      353.1 / 259.5    229.1 / n. r.    n. r.            230.5 / B_SLEW
   global-route overflow,        976 / 708        195 / 288        195 / 288        195 / 288
   tracks
   hold buffers                  5,046 / 8,022    2,658 / 1,653    1,363 / 307      1,440 / 268
   setup at SS, ps               +14.6 / +13.9    +45.9 / +52.3    +39.8 / +40.5    +43.1 / +39.8
   hold at FF, ps                +6.6 / +9.0      +12.4 / +11.4    +11.9 / +8.1     +11.9 / +5.1
   router violations             0 / 0            0 / 0            0 / 0            0 / 0
   ============================  ===============  ===============  ===============  ===============

Release 1.1's hold buffers are the sums of its record's counts by stage.
The data-flow column takes skew, insertion, slews, setup and hold from the
slack and electrical runs of the layouts of 415bf34, and the overflow and
hold buffers from make's layouts of 9c4d539, whose only changes to the
top's scripts are the scan restitch's inverter pairs (unused in these
layouts) and the hold buffer limit. Overflow is that of the route stage's
global route, before its setup repair. The third column is the layouts of
f89f215, with slack and electrical runs only, and the fourth the whole
sign-off runs of the release 1.2 run (run record *Release run of make signoff,
release 1.2*).

Leaving hold to the ECO stage alone moved the block skew over the limit in
both revisions by about 3 ps, with the same tree: its hold buffers changed
the routes of the clock nets beside them. Both extremes were then top
registers (lane 7's latest, lane 0's earliest in B), which the balance of
the leaves pulls toward the median. The partition branches spread 10.0 and
11.3 ps after the balance. The pins were balanced on the router's
extraction, which reads them 18.6 ps (A) and 17.0 ps (B) apart, where
sign-off's parasitics read 11.6 and 15.6 ps in the layouts without the
balance, so the balance overshot: port 0 is the latest pin after it in both
revisions.

5 Hold buffers by class
=======================

The hold buffers of each stage were counted by ``make hold-classes``
(``scripts/hold_classes.py``), which sorts every buffer by the ends that it
serves. The counts before (make's layouts of 9c4d539) and after (release
1.2 run) are listed below.

.. table:: Hold buffers by stage and class, before and after

   ========  ========  ==============  ==============  ==============  ==============  ==============
   Revision  Stage     Added, before   Added, after    Scan links      Interface and   Functional,
                                                       before / after  ports, before   before / after
                                                                       / after
   ========  ========  ==============  ==============  ==============  ==============  ==============
   A         clock     260             260             109 / 109       51 / 51         100 / 100
   A         route     2,128           65              267 / 2         201 / 0         1,677 / 63
   A         eco       108             788             36 / 171        32 / 194        40 / 429
   A         patch     162             327             97 / 139        49 / 135        16 / 53
   A         total     2,658           1,440
   B         clock     194             194             119 / 119       5 / 5           70 / 70
   B         route     1,035           6               240 / 0         159 / 2         640 / 4
   B         eco       127             36              28 / 0          80 / 22         19 / 14
   B         patch     297             32              143 / 20        107 / 10        47 / 2
   B         total     1,653           268
   ========  ========  ==============  ==============  ==============  ==============  ==============

The route stage repaired hold on the global routes, whose estimate reads the
top's clock late at many leaves, and most of its buffers served functional
paths inside the top that the extraction does not find short. With that
repair gone, the ECO stage's repair on the extraction asked for 788 buffers
in A and 36 in B. The route stage still adds 65 and 6, which its setup
repair puts in where its own changes would break hold. The scan links
between leaves are the largest class left in A: 569 links join flops under
different leaves of the tree, and 323 of them hold buffers, since those
links see the skew between leaves. The interface class in A is mostly the
grant and ADC ports. The clock stage's limit on hold buffers is set to 2%
of the cells, since it adds 0.7%, and the route stage has none.

6 Open
======

Global routing still ends with overflow in both revisions, so the route
stage runs with overflow allowed. In the release 1.2 run the route stage's
global route leaves 195 tracks on 194 gcell edges in revision A and 288 on
273 in revision B, and 216 and 364 after its setup repair. The lines of the
route logs read:

.. code-block:: text

   brx       194 gcell edges exceed the adjusted capacity by 195 tracks; all have free tracks.
   brx_revb  273 gcell edges exceed the adjusted capacity by 288 tracks; all have free tracks.

In revision A 199 of the 216 tracks lie in the north strip between x = 275
and 350 um, all horizontal, where the descriptor logic, grant queue 3 and the
grant pins (x = 363 to 388 um) meet, and the cells take 45 to 60% of the
strip's area there (of the route stage's placement, in bins of 25 um). In revision B 180 lie in the same strip between x = 275
and 400 um, and 159 are vertical, in the last column of lane 7's channel,
which is 5.1 um wide at the die's east edge under the FEC pins. The detailed
routes close with no violation and stay closed through the ECO and patch
stages in both revisions. None of the changes of section 2 reached zero in
both revisions, and the overflow stays in ``signoff/pending`` with these
figures.

Other items that stay open or were not done:

- The partition branches spread 10.0 ps (A) and 11.3 ps (B) on sign-off's
  parasitics against the plan's 10 ps budget (review finding T1).
- The budgets of the specification have no line for the top's own
  registers, which set the latest arrival of revision A and the earliest of
  revision B (review finding T2).
- The clock tree is the tree builder's with the balances above, not the own
  trunk that section 3 tried. No clock gate was cloned per region, no
  non-default rule is set on the trunk beyond the builder's own, and no net
  length limit was derived for the clock's slew. The worst clock pin slew is
  55.7 ps at TT in revision A (sign-off's clocks check), and the worst pin
  slew at SS 230.5 ps, on a data net.
- The balance sets partition pins on the router's extraction, which reads
  the pins further apart than sign-off's parasitics, and no second round on
  sign-off's parasitics was made.

7 Estimate against extraction
=============================

``scripts/estimate_vs_extraction.tcl`` timed the route stage of each top of
the release 1.2 run at the slow corner, once on the global-route estimate and
once on the router's extraction of the routed wires, and listed the 20 worst
ends of each. The estimate now reads every one of those ends worse than the
extraction or within 20 ps of it, where at release 1.1 revision A's worst
ends read +24.6 ps estimated and -535.3 ps extracted (closure record,
section 5). The worst ends are
listed below, in ps.

.. table:: Worst ends of the route stages, estimate and extraction

   ========  ===================================================  ========  =========
   Layout    End                                                  Estimate  Extracted
   ========  ===================================================  ========  =========
   ``brx``   ``u_packer.u_queue.gen_entry[0].u_gate.u_icg/ENA``   +10.0     +40.0
   ``brx``   ``u_grant.overlap`` (D)                              +34.0     +72.6
   ``brx``   ``u_grant.push_port[5]`` (D)                         +68.2     +175.2
   ``brx``   ``u_packer.u_queue.fec_tkeep[13]`` (D)               +88.6     +64.3
   ``brx``   ``u_packer.u_queue.fec_tdata[125]`` (D)              +99.3     +80.4
   B         ``u_packer.u_queue.gen_entry[1].u_gate.u_icg/ENA``   +13.6     +54.4
   B         ``u_packer.u_queue.fec_tkeep[3]`` (D)                +23.6     +42.5
   B         ``u_packer.u_queue.fec_tid[0]`` (D)                  +38.9     +52.8
   ========  ===================================================  ========  =========

In revision A the 20 worst ends by the estimate read 21 to 107 ps better
extracted. Of the 20 worst by extraction, 17 are registers of the output
queue (15 of FEC data, one of FEC keep and its count), which read 17 to 24 ps
worse extracted than estimated, on the wires from the queue's entries under
the FEC pins, and still meet setup by 64 ps or more. In revision B every one of
the 40 ends reads better extracted. Since the route stage now repairs only
setup, the estimate's pessimism costs area but no hold buffers.
