..
   ----------------------------------------------------------------------------
   brx_closure.rst : power grid vias, outlines and routes of both tops
   ----------------------------------------------------------------------------

==============================================================
Run record: power grid vias, outlines and routes of both tops
==============================================================

1 Starting point
================

The whole sign-off run of the top of revision A (layout of commit 512af25)
failed drc on 4,959 markers in three rules of the power grid, and revision B's
top did not route (31,967 router violations). Each layout below was made by
make from the committed scripts of the commit named, on the RTL of commit
f3b22f6, the tops at eight threads and the partitions at four.

2 Power grid vias
=================

The markers stood at the M6 and M7 pads of the via stacks under the 1.6 um M8
and M9 straps. A stack takes the width of the strap above it on every layer
between, so the M6 pads of the stacks from the M5 channel straps were 1.6 um
tall (M6.W.2 allows 0.64 um) and the M7 pads of the stacks from the
partitions' M6 pins 1.6 um wide (M7.W.2). The stacks onto the partitions' pins
also took the kit's wide-power via rule ``M7_M6widePWR1p152``, whose V6 cuts
stand 34 nm apart, against the 45 nm of V6.S.1-2-3. Every via rule whose name
holds ``widePWR`` is now left out, and each stack under the M8 and M9 straps
has at most five rows and five columns of cuts, so its pads are 0.51 by
0.12 um on M6 and 0.49 by 0.26 um on M7.

The fix was proved first on windows of the power stage's GDS with the kit's
DRC deck (``scripts/drc_window.py``, rules V5.S to V8.S and M5.W to M9.W), the
old grid serving as the bad input. The whole die is judged by the sign-off
run's drc check (section 7).

.. table:: Window checks of the power grid

   ===============================  ======================  =========  ==========
   Grid                             Window, um              Markers    Rules
   ===============================  ======================  =========  ==========
   1.6 um straps (512af25)          380-400 x 130-166       32         6 M6.W.2,
                                                                       8 M7.W.2,
                                                                       18 V6.S
   0.6 um straps every 4.5 um       380-400 x 130-166       0
   (99e27ce)
   three 0.6 um straps every 12 um  380-400 x 130-166       0
   (b4ca0f9)
   1.6 um straps, five-cut stacks   380-400 x 130-166,      0, 0
   (df6579e)                        280-300 x 0-40
   ===============================  ======================  =========  ==========

The first two grids changed where the stacks stand. Straps every 4.5 um put a
row of stacks 1.5 um above the partitions' north pins, and revision A's
detailed route then stopped with 7,558 violations in the north channel; three
grouped straps every 12 um left 6,827. The five-cut stacks keep the old straps
and leave smaller pads than before, and the router closed revision A with
them (section 4).

3 Outlines
==========

Revision B's die was 725.184 um wide, 7 nm over 0.93 of revision A's
779.760 um. It is now rounded down onto the 0.048 um grid, to 725.136 um.
Revision B's partition takes the width of its 54% utilization limit, 83.808 um
(53.96%), so that its channels are 6.624 um wide against 4 um before. Every
partition stands on the grid common to the preferred-direction tracks of M4,
M5, M6 and M7, which the floorplan reads from the block's own track grids
(0.192 um), so revision A's pitch is 96.768 um and revision B's 90.432 um.

4 Routes of the tops
====================

Every run of the table below used one of the grids of section 2. The router
gives up a call once its count falls too slowly, so a run either closed or
stopped with the count shown.

.. table:: Top layouts of this record

   ========  ====================  ==========  ==========  ==========  ===================
   Commit    Change                Revision    Global      Router      ECO stage
                                               overflow    left
   ========  ====================  ==========  ==========  ==========  ===================
   99e27ce   straps every 4.5 um,  A           821         7,558       route not closed
             0.192 um grid         B           1,180       877         0 left, +17.3 /
                                                                       +6.2 ps
   b4ca0f9   grouped straps        A           736         6,827       route not closed
                                   B           919         0           -303.2 ps (scan
                                                                       enable slew)
   df6579e   five-cut stacks       A           791         0           -311.0 / +8.4 ps
                                   B           1,645       1,134       0 left, +22.0 /
                                                                       +5.8 ps
   89b1f37   A placed with the     A           1,135       10,821      stopped
             global routes
   88efdfb   grid of M4 and M5     A           1,328       6,987       route not closed
             (0.048 um)            B           917         0           +29.9 / +9.1 ps
   2605251   6.5 um channels       A           1,621       8,514       stopped
             (east channel 6 um)   B           791         0           +27.4 / +7.9 ps
   ========  ====================  ==========  ==========  ==========  ===================

Revision B's top now routes in every one of these runs, where it left 31,967
violations before: its channels are 2.6 um wider. Revision A closed its route
in one of six runs. Two further tries on revision A were made. A second router
call on the route of 88efdfb went on for 24 rounds between 3,554 and 8,930
violations without falling. A place stage that held the packer lanes of ports
0 to 2 west of port 3 (a region on the lanes' cells) gave -361.7 ps at
placement, against +80.1 ps without it, since the lanes of ports 3 to 7 then
moved further east and the lane-to-lane stage crossed 250 um; it was not
routed.

The violations of revision A's unclosed routes stand in the north channel over
the east half of port 4 and the channel after it (x = 420 to 500 um), where
the router reported more nets than tracks. The placer draws the packer lanes
of ports 0 to 3 there, toward the FEC pins: in the run of 2605251 the middle
80% of lane 0's cells lay between x = 249 and 483 um, although its port ends
at 93 um.

5 Estimate against extraction
=============================

``scripts/estimate_vs_extraction.tcl`` reads the route stage of the top, times
it on the global-route estimate and again on an extraction of the routed
wires, and lists the 20 worst ends of each. On revision A's route of df6579e
the 20 worst ends by the estimate read 15 to 149 ps better when extracted.
The 20 worst ends by extraction are all in lane 3's ``east_data`` register,
which the estimate read at +58 to +210 ps and extraction at -349 to
-867 ps. The estimate's wire values are not the cause: the same route
estimated with the extraction rules read +14.0 ps against +17.2 ps. Two nets
of the worst path were routed round the crowded channel: ``net5998`` carries
74.7 fF over 54 um between its cells, ``net6108`` 72.6 fF over 66 um, about
five times their length. The ECO stage then gave their slew repair buffers
places in the south channel, 160 um away, and ended at -311.0 ps.

.. table:: Worst path of revision A's route of df6579e, extracted

   =============================  ========  ========  =========
   Stage                          Load fF   Slew ps   Delay ps
   =============================  ========  ========  =========
   ``rebuffer5998`` (BUFx3)       74.7      403.5     81.1
   ``rebuffer4567`` (INVx1)       6.7       323.9     621.7
   ``remap11971`` (OA21x2)        72.6      288.7     57.3
   ``rebuffer6109`` (INVx3)       15.9      339.9     565.1
   =============================  ========  ========  =========

6 Clock tree
============

At the clock stage of revision B (run of b4ca0f9) the top's registers read
381 to 418 ps and the partitions' clock pins 246 to 251 ps. After routing
and the ECO they read 378 to 444 ps and 240 to 272 ps: the routed clock
spreads 30 ps more than the estimate that the tree was built on, at the
packer's gated entries and at the partitions' pins. The tree is balanced
again only at the clock stage, on estimates, so this spread reaches sign-off.
No change to the clock tree was made in this record.

7 Sign-off runs
===============

The final layouts are those of commit c0127ce. Their whole sign-off runs were
made by the release run of ``make signoff`` on a clean clone of commit f713ad0
(``runs/brx_release.rst``). The drc check passed on both tops, on its own draw
of windows and again with ``--seed 7``, so the grid's markers are gone. The
figures are in the README's table and in ``runs/runs.csv``.

8 Channel straps and the patch stage
====================================

Revision B's drop of 18.0% stood in the channel between ports 3 and 4
(x = 357.216 to 363.840 um). The partition grid joins each partition's M6
pins to M9 through M7 and M8, so the grid tool keeps the core grid's M8
straps off the partitions, and the channels' cells reach M9 only through the
M8 pieces inside their channel. Those pieces stand only where an M9 strap
crosses the channel. With the fixed pitches of 10.8 um (M5) and 12 um (M9)
that channel held neither: the pdn database of that layout lists no M8 piece
of either supply between x = 357.2 and 363.8 um, and its cells hung on M5
straps 150 um long from the north channel.

The M5 and M9 straps now repeat with the partition pitch, a whole number of
pairs per pitch, and ``pdn.tcl`` derives their offsets from the placed
partitions so that one pair stands at the centre of every channel and of the
east strip:

.. table:: Strap pitches by revision

   ========  ================  ==============  ==============
   Revision  Partition pitch   M5, 16 pairs    M9, 8 pairs
   ========  ================  ==============  ==============
   A         96.768 um         6.048 um        12.096 um
   B         90.432 um         5.652 um        11.304 um
   ========  ================  ==============  ==============

Every channel of both revisions then holds 13 M8 pieces of each supply (the
pdn databases of both revisions, counted by a query of their M8 shapes). A whole run of
revision B and a run of revision A's parasitics, slack, electrical, power, ir
and clocks checks, on the layouts made from commit 89c4b45, read:

.. table:: Supply drop before and after the channel straps

   ========  ===================  ====================  =================================
   Level     Before (release)     After (commit         Run
                                  89c4b45)
   ========  ===================  ====================  =================================
   brx       1.2056% / 1.1034%    0.731% / 0.707%       partial run, brx
   brx_revb  18.0% / 17.6%        0.834% / 0.844%       whole run, brx_revb
   ========  ===================  ====================  =================================

(VDD / VSS, ideal supplies on the M9 pin shapes.) The whole run of revision
B passed drc, lvs, routing and electrical, and missed setup by 11.9 ps
(``u_grant.gen_queue[1].count[2]`` to ``u_grant.drop_length``) and hold in
shift mode at FF by 3.9 ps (``scan_in[32]`` to
``u_packer.gen_lane[7].u_lane.east_data[62]``). Revision A's route closed
with no violation, its slack passed, and two clock pins stayed over the slew
limit (353.1 and 329.7 ps). Global-route overflow before detailed routing:
976 tracks in A (791 in the release run) and 708 in B (1,645).

A patch stage after the ECO stage runs one more round of the routed repair
with 25 ps of setup and 10 ps of hold in hand. Sign-off's extraction read the
clock branch to the failing chain's first register 12 ps later than the
router's (the router's view of the same path: +12.3 ps), and the input's
budget starts at a register of another branch, so the patch stage's repair
sees the scan inputs 20 ps earlier than the SDC's minimum. The router's view
of that path then reads +35.8 ps.

Four attempts were made on revision A's two slow clock pins. Each put a
BUFx12f in front of the far loads of the slow nets of lane 2's gated clock,
where the route turns from the north channel into the channel between ports
2 and 3:

.. table:: Attempts on revision A's clock slew

   ===================================================  ===============================
   Attempt                                              Result
   ===================================================  ===============================
   three buffers on the routed layout, incremental      2,277 router violations,
   global route and a detailed route                    setup -72.8 ps
   the same buffers, wired by the routed repair         6 violations, setup -50.4 ps,
                                                        hold -14.5 ps
   the same, with an incremental global route first     rising past 2,652 violations,
                                                        stopped
   a buffer before every tree load over 80 um from      global overflow 68 tracks (from
   its driver, at the clock stage (199 in A, 142 in B)  544), 4,822 router violations;
                                                        revision B routed clean
   ===================================================  ===============================

The crowded north channel over ports 3 and 4 takes no new wire without the
router's rounds spreading through it. The two pins stay open in
``signoff/pending``. The same nets make lane 2's leaves late: the own clock
check of the release 1.1 run reads them up to 586.7 ps (late, derated)
against 344.3 ps for the earliest register, a block skew of 242.3 ps in
revision A; revision B's is 124.0 ps (run record *Release 1.1*).

9 Block clock skew, three attempts on revision B
================================================

Revision B's block skew is 124.0 ps in the release 1.1 run (own clock check
on sign-off's parasitics). Its latest and earliest registers are both in the
grant queues, behind different entry gates (``gen_queue[6].gen_entry[1]``
late, ``gen_queue[7].gen_entry[2]`` early); the partitions' clock pins spread
22.6 ps after routing against the 4 ps they were balanced to on estimates,
and the check's 5% derates on the whole path take about 40 ps of the limit.
Three changes to the clock stage were laid out from revision B's placement
of commit fe24911 in scratch folders, at eight threads, through the route,
ECO and patch stages. Each was judged by the own clock check on the router's
extraction of the patch stage, which reads the release layout at 123.3 ps,
within 1 ps of sign-off's parasitics. None was adopted.

.. table:: Clock-stage attempts on revision B's block skew

   ======================================  ========  =========  ==========  ==========  ========
   Change                                  Skew      Insertion  Pin         Top regs    Overflow
   ======================================  ========  =========  ==========  ==========  ========
   none (release 1.1 layout)               123.3 ps  470.3 ps   22.6 ps     400 to 470  708
   tree builder's skew target 10 ps,       174.3 ps  544.2 ps   52.4 ps     428 to 544  857
   against 40
   sink clusters at most 30 um across      136.6 ps  460.0 ps   50.2 ps     376 to 442  787
   a buffer before every tree load over    143.5 ps  496.0 ps   18.5 ps     402 to 496  992
   80 um from its driver (142 buffers)
   ======================================  ========  =========  ==========  ==========  ========

(Pin: spread of the partitions' clock pins; top regs: the top's registers on
``clk``, late, in ps, both from the patch stage's clock report.) All three
routed with no violation and met timing in the flow (setup +25.8 to +31.8 ps,
hold +10.1 to +10.2 ps). A tighter target made the builder add delay that the
routes did not keep balanced; smaller clusters made the top's registers
earlier but left one partition pin 40 ps late; the far-load buffers spread
the top's registers further. The next step that the figures point to is a
balance of the partitions' pins and the gated branches on the routed
layout's extraction, which the layout does not yet do.
