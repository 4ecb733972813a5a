..
   ----------------------------------------------------------------------------
   brx_grant_push.rst : grant push stage, top placement and first clean route
   ----------------------------------------------------------------------------

==========================================================
Run record: grant push stage and the top's first clean route
==========================================================

1 Purpose
=========

The first top route with the packer bus (commit 29572a0, ``brx_first_route.rst``
for the packer before it) closed its detailed routing only in part and
missed setup by 250 ps on extracted wires. This record covers the diagnosis,
the RTL change that followed (commit f3b22f6), the placement settings that
were tried, and the first route of the top without router violations. All
runs used eight threads on a fresh build tree, on the partition's abstract and
views of revision A from its routed layout.

2 Diagnosis
===========

The free placement of commit 29572a0 routed globally with 1,214 tracks of
overflow, left 705 router violations and ended its ECO stage at -140.7 ps of
setup slack. The worst paths, read from the ECO database, were all of the
grant scheduler or the packer bus:

.. code-block:: text

   u_grant.in_data[60]$_DFFE_PP_/D                        -250.59 (VIOLATED)
   u_packer.gen_lane[2].u_lane.east_data[121]$_DFF_P_/D   -224.87 (VIOLATED)
   u_grant.burst_length[66]$_DFF_P_/D                     -215.98 (VIOLATED)

The grant scheduler decided a grant and wrote it into the queue of its port in
the same cycle. Its queues and burst registers lay spread along the north
channel (queue 4's read pointer at x = 124 um, its burst registers at 407 um),
so the write enable of a queue entry crossed up to half the die to an
integrated clock gate, which sees an early clock. One path held a 74 fF wire
(343 ps) and ten hold buffers (250 ps) that an earlier stage had put in.

3 RTL change
============

The decision now loads a push stage at the centre of the scheduler, which
writes the queue one cycle later, and each queue registers the count of grants
that a set would drop beside it. The minimum lead of a start time rises from 3
to 4 cycles. Synthesis estimated -212 ps before the change and -65 ps after.
Taking the overlap gap to all eight limits at once, so that the port number
selected one bit, was tried and left out: synthesis estimated -102 ps with it,
and placed it was no faster.

4 Placement settings tried
==========================

Groups held each port's packer lane, grant queue and burst registers to the
north channel above its partition during global placement, the rest of the
grant scheduler to a window around the grant pins, and the top's registers,
ring master and output queue to the east channel. Each was judged at
placement, after timing repair on ideal clocks.

.. table:: Placement settings, worst setup slack after placement

   ==========================================  ========  ==========================
   Setting                                     WNS ps    Outcome
   ==========================================  ========  ==========================
   port groups, north channel only             -1,600    central logic pushed into
                                                         the channels between
                                                         partitions
   port groups with the channel east of each   -255      groups 250 um long
   port groups, grant window 100 um, east      -106      global routing: 395,250
   group                                                 tracks of overflow, 810%
                                                         at port 3's narrowed band
   port groups, grant window 30 um             -17       not routed
   no groups, density 0.60                     +95       kept
   ==========================================  ========  ==========================

Without groups the timing-driven placer, with the push stage in the RTL, keeps
each queue by its port on its own. The groups were taken out of the scripts.

5 Route of the kept placement
=============================

.. table:: Stage figures, slow corner for setup, fast for hold

   ===========  =======  =======  ========  ===========
   Stage        WNS ps   Hold ps  Overflow  Violations
   ===========  =======  =======  ========  ===========
   place        +95.0    ..       ..        ..
   clock        +28.0    +7.2     ..        ..
   route (GR)   +6.0     +8.2     1,477     0
   eco          -72.5    +8.5     ..        0
   ===========  =======  =======  ========  ===========

The clock stage added 3,697 hold buffers, against 5,981 before the change.
Detailed routing converged from 20,327 violations to none in 12 iterations.
Extraction at the ECO stage read the routed wires far slower than the global
router's estimate (-457.5 ps before repair), and left about 125 nets over the
320 ps slew limit, up to 969 ps, on long nets in the channels. The ECO stage
now repairs slew and load before timing, in two rounds, each on the wires of
the last extraction.

6 Clock
=======

.. code-block:: text

   stage   partition pins    branch mismatch  unshared  top registers
   clock   248.6 - 251.7 ps  3.1 ps           211.1 ps  387.2 - 416.6 ps
   eco     251.3 - 271.6 ps  20.3 ps          230.2 ps  377.1 - 456.1 ps

The plan's budgets are 10 ps of mismatch between the top's branches and 200
ps of latency that partitions do not share. Both are missed by these figures.
