..
   ----------------------------------------------------------------------------
   integration.rst : outline, pins, clocks and power for chip integration
   ----------------------------------------------------------------------------

=======================================
Conegliano-BRX integration notes
=======================================

1 Design
========

Conegliano-BRX is the upstream burst receiver of an eight-port coherent PON
OLT in ASAP7. It is one rectangular hard block, the top ``brx`` with eight
copies of the hardened partition ``brx_port`` in a row along its south edge.
The ADC buses enter at the south edge, the grant and FEC streams leave at the
north edge, and the register ring and scan ports stand on the east edge, where
the upstream FEC decoder is the east neighbour. Revision B is the same netlist
in an outline 7% narrower, which gives that neighbour a strip on the east
edge. The ports, streams and registers are specified in the interface
specification. For each revision, chip integration receives the GDS, the
abstract, the netlist, the timing models of three corners with the SDC of each
mode, and the pin plan of both levels.

Every figure below names the run that made it. The layouts are those that
make builds from the scripts of commit fe24911, and the runs are listed below.

.. table:: Runs cited

   ========================  ===========  ==================================================
   Run                       Commit       Record
   ========================  ===========  ==================================================
   synthesis                 f3b22f6      run record *First synthesis and TAPS* (ba668d8),
                                          counted again by the sign-off runs below
   layouts fe24911           fe24911      floorplan reports, pin plan and final DEFs of
                                          the four layouts, built by the release 1.1 run
   partition sign-off A, B   fe24911      whole sign-off runs of ``brx_port`` and
                                          ``brx_port_revb`` in the release 1.1 run,
                                          SIGNOFF PASS
   top sign-off A, B         fe24911      whole sign-off runs of ``brx`` (SIGNOFF OPEN)
                                          and ``brx_revb`` (SIGNOFF PASS) in the release
                                          1.1 run
   top clock report A, B     fe24911      clock report of the patch stage of each top, on
                                          the flow's extraction of the routed wires
   own checks 1.1            fe24911      the project's own checks in the release 1.1 run
   release 1.0 record A, B   c0127ce      sign-off runs of commit f713ad0 on ``brx`` and
                                          ``brx_revb`` as laid out by commit c0127ce, for
                                          the figures below that were not measured again
   ========================  ===========  ==================================================

The release 1.1 run is ``make -j3 signoff`` on a clean clone of commit
fe24911 (run record *Release 1.1*). Section 10 gives the figures of the tops.
The outline, the pins and the chains are the same in both sets of layouts.
The recovery slack and the worst port paths (sections 4.4 and 5) were read
from the release 1.0 runs and have not been read again from the layouts of
fe24911, whose top grid and last repair differ.

2 Outline
=========

2.1 Revisions
-------------

Both revisions have their south-west corner at the origin and the same height.
The outline of each revision is listed below (layouts fe24911, die area from
top sign-off A, B). The design specification derives it in its floorplan
section.

.. table:: Outline, um

   ================================  ====================  ====================
   Item                              Revision A            Revision B
   ================================  ====================  ====================
   die, width x height               779.760 x 166.000     725.136 x 166.000
   die area                          129,440.2 um2         120,372.6 um2
   east edge                         x = 779.760           x = 725.136
   partition, width x height         90.720 x 150.000      83.808 x 150.000
   partition k, lower left corner    (2.112 + 96.768 k,    (2.112 + 90.432 k,
                                     4.032)                4.032)
   channel between partitions        6.048                 6.624
   east channel                      9.552                 6.192
   south channel                     4.032                 4.032
   north channel                     11.968                11.968
   ================================  ====================  ====================

2.2 Edges
---------

The ports are grouped on three edges, and the west edge has no pins. The
edges are listed below.

.. table:: Edges

   =======  ======  ===========================================================
   Edge     Layer   Contents
   =======  ======  ===========================================================
   south    M5      the eight ADC buses, each below its partition
   north    M5      the grant stream, ``clk`` and ``rst_n`` near the middle of
                    revision A's edge, the FEC stream toward the east end
   east     M4      the scan ports near the south corner, the register ring
                    near the north corner
   west     ..      none
   =======  ======  ===========================================================

2.3 East strip of revision B
----------------------------

Revision B gives the east neighbour the strip from x = 725.136 to 779.760 um
in revision A's frame. It is 54.624 um wide and the full 166 um tall, at least
the 7% of revision A's width (54.583 um) that the neighbour was given. No
north or south pin of either revision lies in the eastern 7% of revision A's
edges, east of x = 725.177 um. The easternmost, ``fec_tready``, has its centre
at x = 723.180 um, and its shape ends 1.944 um west of revision B's east edge.
The east pins move with the edge, 54.624 um west, at unchanged heights.

3 Pin plan
==========

3.1 Pin shapes
--------------

Every signal pin is one rectangle on the die edge, on a track of its layer.
The shapes are listed below (layouts fe24911).

.. table:: Pin shapes

   ===========  ======  =================  ===============  =====================
   Edges        Layer   Along the edge     Into the die     Pitch
   ===========  ======  =================  ===============  =====================
   south        M5      0.024 um           0.084 um         0.576 um in a bus
   north        M5      0.024 um           0.084 um         0.384 um
   east         M4      0.024 um           0.084 um         0.384 um
   ===========  ======  =================  ===============  =====================

3.2 Pins by interface
---------------------

The pins of each interface are listed below by the centre coordinates of their
shapes, in um (layouts fe24911). Within a row, ports follow in the order given
and buses by ascending bit, west to east on the north and south edges and
south to north on the east edge. North and south pins have the same
coordinates in both revisions.

.. table:: Pins by interface

   ================  ============================================  ======  =====================  =====================
   Interface         Ports, in order                               Edge    Revision A             Revision B
   ================  ============================================  ======  =====================  =====================
   ADC buses         ``adc<k>_data[31:0]``, k = 0 to 7             south   x = 6.108 + 96.768 k   same
                                                                           + 0.576 n for bit n,
                                                                           y = 0.042
   grant stream      ``grant_valid``, ``grant_data[63:0]``,        north   x = 363.372 to         same
                     ``grant_ready``                                       388.332, y = 165.958
   core clock,       ``clk``, ``rst_n``                            north   x = 389.676 and        same
   reset                                                                   390.060
   FEC stream        ``fec_tvalid``, ``fec_tdata[127:0]``,         north   x = 665.580 to         same
                     ``fec_tkeep[15:0]``, ``fec_tlast``,                   723.180, y = 165.958
                     ``fec_tid[2:0]``, ``fec_tuser``,
                     ``fec_tready``
   scan              ``scan_en``, ``scan_mode``,                   east    x = 779.718,           x = 725.094,
                     ``scan_in[35:0]``, ``scan_out[35:0]``                 y = 12.012 to 40.044   same y
   register ring     ``ring_clk``, ``ring_rst_n``,                 east    x = 779.718,           x = 725.094,
                     ``ring_in_data[7:0]``, ``ring_in_first``,             y = 141.180 to         same y
                     ``ring_in_ready``, ``ring_in_valid``,                 150.012
                     ``ring_out_data[7:0]``, ``ring_out_first``,
                     ``ring_out_ready``, ``ring_out_valid``
   ================  ============================================  ======  =====================  =====================

The ADC buses are listed below, bit 0 at the west end of each.

.. table:: ADC bus pins, centre x in um

   ==========  ==========  ==========
   Bus         Bit 0       Bit 31
   ==========  ==========  ==========
   ``adc0``    6.108       23.964
   ``adc1``    102.876     120.732
   ``adc2``    199.644     217.500
   ``adc3``    296.412     314.268
   ``adc4``    393.180     411.036
   ``adc5``    489.948     507.804
   ``adc6``    586.716     604.572
   ``adc7``    683.484     701.340
   ==========  ==========  ==========

Each bus drops straight into its partition in revision A. In revision B the
partitions stand closer together, and each bus jogs in the south channel, by
at most 22.176 um (design specification, floorplan section).

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other. They are listed below.

.. table:: Clocks

   ============  =========  =========  =================================================
   Clock         func       shift      Use
   ============  =========  =========  =================================================
   ``clk``       1.0 ns     10.0 ns    core and partitions, shared with the ADC
                                       interface and the FEC decoder
   ``ring_clk``  10.0 ns    10.0 ns    chip register ring
   ============  =========  =========  =================================================

4.2 Clock arrival at the port registers
---------------------------------------

Every port lands in a register or leaves one, and no combinational path joins
two ports. The ADC interface and the FEC decoder share ``clk`` with the block
through these unretimed ports, so the chip's clock tree must treat the
block's ``clk`` pin as a sink with the insertion delay listed below, and
balance it against the registers of those neighbours.
Every port budget of section 5 counts from the mean arrival at the port
registers, and a difference between the neighbours' arrival and that mean is
taken from the setup budget or from the hold margin. The arrivals at the top's
port registers are listed below, from the clock pin, as the mean and the
largest distance of a single register from it (top sign-off A, B). The
sign-off limit on that distance is 50 ps for ``clk``.

.. table:: Clock arrival at the top's port registers, ps

   ===============================  ============  ==========  =============  =============  =============
   Registers                        Clock         Revision    SS             TT             FF
   ===============================  ============  ==========  =============  =============  =============
   grant and FEC ports              ``clk``       A           399.1, 22.6    306.0, 20.6    253.1, 19.0
   (280 registers)                                B           411.1, 21.7    320.4, 19.7    268.6, 19.0
   ring ports (76 registers)        ``ring_clk``  A           470.4, 1.4     385.4, 1.1     334.8, 1.7
                                                  B           425.4, 5.4     339.9, 9.5     290.2, 11.4
   ===============================  ============  ==========  =============  =============  =============

The ADC registers of port k are clocked through the partition's clock pin.
Their arrival is the sum of the top's latency to that pin (top clock report A,
B, slow corner with the late derate) and the partition's own mean arrival at
its port registers at SS (partition sign-off A, B), so it is an estimate from
two reports. The partition adds 156.3 ps in revision A and 157.6 ps in
revision B, and no port register of a partition lies more than 3.7 ps from
that mean. The arrivals are listed below by port.

.. table:: Arrival at the ADC registers, SS, ps

   ======  ==============  ==============  ==============  ==============
   Port    Clock pin, A    Registers, A    Clock pin, B    Registers, B
   ======  ==============  ==============  ==============  ==============
   0       255.2           411.5           266.2           423.8
   1       254.7           411.0           265.7           423.3
   2       248.1           404.4           260.4           418.0
   3       266.9           423.2           282.9           440.5
   4       275.1           431.4           278.8           436.4
   5       257.1           413.4           272.9           430.5
   6       246.2           402.5           267.9           425.5
   7       249.0           405.3           268.5           426.1
   ======  ==============  ==============  ==============  ==============

The fast and typical corners of the ADC registers are not measured.

4.3 Insertion delay and skew inside the block
---------------------------------------------

The figures of the block's own tree are listed below against the limits of
the design specification, clock tree section, and the budgets that it derives
from them. They are late arrivals at the slow corner with 5% OCV, from the
block's clock pin, except the slew.

.. table:: Clock tree

   ==================================  ==========  ==================  ==================  ======================
   Quantity                            Limit       Revision A          Revision B          Run
   ==================================  ==========  ==================  ==================  ======================
   partition clock pins                ..          246.2 to 275.1 ps   260.4 to 282.9 ps   top clock report
   mismatch between the top's          10 ps       28.9 ps             22.6 ps             top clock report
   branches                            (budget)
   top latency that partitions do      200 ps      238.0 ps            233.7 ps            top clock report
   not share                           (budget)
   top's registers on ``clk``          595 ps      384.8 to 584.5 ps   400.1 to 470.3 ps   top clock report
   (12,881)
   top's registers on ``ring_clk``     ..          465.7 to 483.0 ps   424.6 to 434.9 ps   top clock report
   (85)
   clock pin slew, TT, top             60 ps       52.9 ps             30.4 ps             top sign-off
   clock pin slew, TT, partition       60 ps       37.8 ps             26.9 ps             partition sign-off
   insertion and skew inside a         350 ps,     179.0 ps,           182.3 ps,           own checks 1.1
   partition                           80 ps       41.9 ps             43.3 ps
   insertion to any register and       595 ps,     586.7 ps,           479.6 ps,           own checks 1.1
   skew across the block               100 ps      242.3 ps (missed)   124.0 ps (missed)
   ==================================  ==========  ==================  ==================  ======================

The project's clock check counts insertion and skew over every register,
the partitions' included, as the late arrival with the 5% derate against the
early arrival with its derate, over the whole path from the clock pin; the
derates alone take about 40 ps of the 100 ps limit. Block skew misses in
both revisions. In revision A the latest registers are lane 2's gated
registers behind the two clock nets whose slew is open (section 10), and
their insertion of 586.7 ps comes within 9 ps of its limit. In revision B the
latest are gated registers of the grant queues and the packer lanes, 479.6 ps
against 355.6 ps for the earliest. The branch mismatch and the unshared
latency are over their budgets in both revisions. The block's skew lies
inside the block and is not seen at the ports, whose spread is given in
section 4.2.

4.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-stage synchronizer of their own clock inside the block. Their minimum
lengths and what each clears are given in the interface specification, section
8. The path from each reset pin to its synchronizer is bounded at 1,000 ps and
has no hold check. The recovery slack of the synchronizers is +969.7 ps at SS
in revision A and +980.4 ps in revision B (release 1.0 record A, B). With
``scan_mode`` high the synchronizers are bypassed.

5 Port budgets
==============

Each budget is the part of the cycle spent outside the block, counted from the
mean clock arrival at the port registers of section 4.2. The budgets are
listed below. The functional ports keep their budgets in the shift mode.

.. table:: Port budgets

   ================  =============================================  ============  ==========  ===========  ============
   Interface         Ports                                          Clock         Input       Output       Modes
                                                                                  max, min    max, min
   ================  =============================================  ============  ==========  ===========  ============
   ADC buses         ``adc<k>_data``                                ``clk``       350, 0 ps   ..           func, shift
   grant stream      ``grant_valid``, ``grant_data``                ``clk``       500, 0 ps   ..           func, shift
   grant stream      ``grant_ready``                                ``clk``       ..          500, 0 ps    func, shift
   FEC stream        ``fec_tready``                                 ``clk``       450, 0 ps   ..           func, shift
   FEC stream        ``fec_tvalid``, ``fec_tdata``, ``fec_tkeep``,  ``clk``       ..          450, 0 ps    func, shift
                     ``fec_tlast``, ``fec_tid``, ``fec_tuser``
   register ring     ``ring_in_valid``, ``ring_in_first``,          ``ring_clk``  4, 0 ns     ..           func, shift
                     ``ring_in_data``, ``ring_out_ready``
   register ring     ``ring_in_ready``, ``ring_out_valid``,         ``ring_clk``  ..          4, 0 ns      func, shift
                     ``ring_out_first``, ``ring_out_data``
   scan              ``scan_in[34:0]``, ``scan_out[34:0]``          ``clk``       2.5, 0 ns   2.5, 0 ns    shift
   scan              ``scan_in[35]``, ``scan_out[35]``              ``ring_clk``  2.5, 0 ns   2.5, 0 ns    shift
   ================  =============================================  ============  ==========  ===========  ============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. In the functional mode
``scan_en`` and ``scan_mode`` are held at 0, and the scan ports carry no
functional data and are not timed. The worst functional port paths of both
revisions are listed below (release 1.0 record A, B). The ADC inputs end at the
partitions' pins, where the top is timed by the partition's timing model.

.. table:: Worst port paths, functional mode

   =====================  ======  ================================  ================================
   Check                  Corner  Revision A                        Revision B
   =====================  ======  ================================  ================================
   setup from an input    SS      +76.4 ps, ``grant_data[58]``      +23.6 ps, ``grant_data[16]``
   setup to an output     SS      +205.2 ps, ``grant_ready``        +170.1 ps, ``grant_ready``
   hold from an input     FF      +10.9 ps, ``adc1_data[13]``       +6.8 ps, ``adc2_data[1]``
   hold to an output      SS      +151.5 ps, ``fec_tdata[109]``     +168.0 ps, ``fec_tdata[21]``
   hold to an output      FF      +63.2 ps, ``fec_tdata[109]``      +74.1 ps, ``fec_tdata[116]``
   =====================  ======  ================================  ================================

Every port path meets its budget in both revisions. Revision A's worst setup
path lies inside the packer, not at a port (section 10). Flat timing across
both levels has not run on these layouts.

6 Power
=======

6.1 Connection
--------------

The block has one supply, ``VDD`` with ``VSS``, and its supply pins are the M9
straps of its top grid, 65 shapes of each net in each revision (top
sign-off A, B). The top's grid runs M1 and M2
rails along the rows, M5 straps for the channel cells, which stop at the
partitions, and M8 and M9 straps. Where an M9 strap crosses a partition it
drops onto the partition's M6 straps, which are the partition's supply pins,
through a via stack. The M5 and M9 straps repeat with the partition pitch,
so that a pair of each stands at the centre of every channel and of the east
strip; the layout derives their offsets from the placed partitions. The
layers of the grid are listed below, as the layout scripts of commit 89c4b45
build it.

.. table:: Power grid

   ======  ===========  ==========  ==============================  ===================
   Layer   Direction    Width       Pitch                           Use
   ======  ===========  ==========  ==============================  ===================
   M1, M2  horizontal   0.018 um    each row                        cell rails
   M5      vertical     0.12 um     16 pairs per partition pitch    channel cells
                                    (6.048 um in A, 5.652 um in
                                    B), VDD and VSS 0.072 um apart
   M6      horizontal   0.288 um    a pair every 5.4 um, 0.096 um   partition pins
                                    apart
   M8      horizontal   1.6 um      a pair every 12 um, 1.0 um      top grid
                                    apart
   M9      vertical     1.6 um      8 pairs per partition pitch     top grid, block
                                    (12.096 um in A, 11.304 um in   pins
                                    B), 1.0 um apart
   ======  ===========  ==========  ==============================  ===================

Each via stack under the M8 and M9 straps has at most five rows and five
columns of cuts, and the kit's wide-power via rules are left out, so that the
stacks' pads stay within the 0.64 um width that M6 and M7 allow and the V6
cuts keep their 45 nm spacing (run record *Power grid vias, outlines and
routes of both tops*, section 2). The M8 straps cross the whole die only in
the north channel; over the partitions the grid tool leaves M8 to the
partition grid's via stacks. Every channel and the east strip hold 13 M8
pieces of each supply, each reaching the channel's M9 pair (same record,
section 8). The chip's grid must connect to every M9 strap of both nets from
the layer above, because the block's supply drop is computed with an ideal
supply on each of them. The chip's own drop down to those straps is outside
the block's share.

6.2 Supply drop and power
-------------------------

The static drop is at most 2% per rail with each SRAM at 2.0 mW, shared out as
0.8% inside a partition and 1.2% at the top, because the drops of the two
levels add. The measured drops are listed below.

.. table:: Static supply drop

   ======================  ======  =================================  =====================
   Level                   Share   Measured, ``VDD`` and ``VSS``      Run
   ======================  ======  =================================  =====================
   partition, revision A   0.8%    0.39%, 0.67%                       partition sign-off A
   partition, revision B   0.8%    0.39%, 0.56%                       partition sign-off B
   top, revision A         1.2%    0.73%, 0.71%                       top sign-off A
   top, revision B         1.2%    0.83%, 0.84%                       top sign-off B
   ======================  ======  =================================  =====================

Revision A's top drops most at a packer clock buffer in the north channel,
(438.1, 155.3) um, on ``VDD``, and revision B's in the channel after port 5,
(539.8, 129.9) um. The drops of the two levels add to 1.38% in revision A and
1.40% in revision B on ``VSS``, the worse rail, within the 2% of the
specification.
Before the M5 and M9 straps were set to the partition pitch, revision B's top
dropped 18.0% in the channel between ports 3 and 4, which held no M8 piece
reaching M9 (run record *Power grid vias, outlines and routes of both tops*,
section 8).

Each partition draws 33.89 mW in revision A and 33.71 mW in revision B at the
typical corner on the testbench's workload (partition sign-off A, B). The
whole block draws 288.7 mW in revision A and 287.0 mW in revision B, each
partition counted with its own run's figure (top sign-off A, B). Activity
comes from a simulation without cell delays, so glitch power is left out.

7 Register ring
===============

The block is one node of the chip's register ring, on ``ring_clk`` at 100 MHz.
Its ring ports stand on the east edge in both revisions, between y = 141.180
and 150.012 um, so ``ring_out_*`` continue the ring straight into the east
neighbour, and the chip brings ``ring_in_*`` to the same edge. In revision A
the ports lie on x = 779.760 um. In revision B the east edge and the ports
with it stand 54.624 um further west, at x = 725.136 um and the same heights,
and the neighbour's ring ports must meet them at its own edge beside the
strip. The ring's ports have 4 ns budgets both ways on ``ring_clk`` (section 5)
and their registers are clocked at 470.4 ps in revision A and 425.4 ps in
revision B at SS (section 4.2). The bytes, messages and handshake are given in
the interface specification, section 6.

8 Test
======

8.1 Modes
---------

Sign-off times two modes, which are listed below.

.. table:: Modes

   =======  ===========  =============  ================================================
   Mode     ``scan_en``  ``scan_mode``  Clocks
   =======  ===========  =============  ================================================
   func     0            0              ``clk`` 1.0 ns, ``ring_clk`` 10.0 ns
   shift    1            1              both 10.0 ns
   =======  ===========  =============  ================================================

Every functional register is a scan register, and every clock gate takes its
test enable from ``scan_en``. With ``scan_mode`` high the reset synchronizers
are bypassed, and ``rst_n`` and ``ring_rst_n`` drive the resets directly, so the
tester holds both resets still while the chains shift. The synchronizers'
first stages are kept off the chains.

8.2 Scan chains
---------------

The block has 36 chains, which never mix clocks. They are listed below with
their lengths, which are the same in both revisions (layouts fe24911).

.. table:: Scan chains

   ===============  ===================  ============  ==============================
   Chains           Registers of         Clock         Registers a chain
   ===============  ===================  ============  ==============================
   4k to 4k + 3     port k               ``clk``       1,297, 1,297, 1,297, 1,298
   32 to 34         the top              ``clk``       4,292, 4,292, 4,293
   35               the top's ring node  ``ring_clk``  79
   ===============  ===================  ============  ==============================

The chains are stitched by location in each layout, those of the top again
leaf by leaf after its clock tree. The order of the registers along a chain,
and whether a chain inverts, therefore differ between the revisions, and the
test program must take them from the final netlist of the revision under
test. Chain 0 of a partition, for example, starts at
``u_frontend.u_hilbert1.product[3][16]`` in revision A and at ``ring_data_q[9]``
in revision B (layouts fe24911). The chain ports have a budget of a quarter of
the 10 ns shift cycle (section 5). The shift mode's worst hold path at FF is
+6.6 ps in revision A and +9.0 ps in revision B, both inside packer lane 0
from a ``shift`` register to a ``gen_entry`` register (top sign-off A, B). The
scan shift simulation of the own checks shifts a pattern through every chain
of the final netlists of both revisions (own checks 1.1).

9 Estimates
===========

The SRAMs are the kit's fake macros, with typical timing views only and no
layout. The figures that rest on them are estimates:

- Every slack on a path into or out of an SRAM, which the partition times on
  the typical view derated by 10%, and the SRAMs' minimum period.
- The power of the partition and of the block, and the supply drop of both
  levels, in which each SRAM counts 2.0 mW.
- The partition's DRC and LVS, which take each SRAM as a black box with its
  abstract's pins. The partition's GDS holds no SRAM layout.

The arrival at the ADC registers (section 4.2) is also an estimate, made from
two reports.

10 Sign-off state
=================

10.1 Figures of the tops
------------------------

Both partitions pass their whole sign-off runs, revision A's with setup
+37.0 ps at SS and hold +10.1 ps at FF and revision B's with +31.9 ps and
+10.6 ps (partition sign-off A, B). Revision B's top passes its whole run
(SIGNOFF PASS). Revision A's top passes every check but one: two clock pins
are over the slew limit, and its run is SIGNOFF OPEN. The figures of the tops
are listed below (top sign-off A, B).

.. table:: Sign-off figures of the tops

   ================================  ===============  ======================  ======================
   Figure                            Limit            Revision A              Revision B
   ================================  ===============  ======================  ======================
   top cells, synthesized, placed    ..               27,193, 41,053          27,193, 43,673
   cell area                         ..               7,517.1 um2             7,760.2 um2
   signal nets, wire length          ..               42,223, 626,200 um      44,842, 597,831 um
   router violations, opens, shorts  0                0, 0, 0                 0, 0, 0
   DRC markers, judged windows       0                0                       0
   setup, func, SS, 5% OCV           >= 0 ps          +14.6 ps                +13.9 ps
   setup, func, TT and FF            >= 0 ps          +198.5, +249.9 ps       +108.3, +146.9 ps
   setup, shift, SS                  >= 0 ps          +296.5 ps               +237.2 ps
   hold, func, SS and FF             >= 0 ps          +28.8, +6.6 ps          +11.1, +9.0 ps
   hold, shift, FF                   >= 0 ps          +6.6 ps                 +9.0 ps
   timing exceptions, ends covered   ..               18, 424                 18, 424
   slew at SS                        <= 320 ps        353.1 ps, 2 pins over   259.5 ps
                                                      (open)
   capacitance                       <= 23.04 fF      6.3 fF                  7.2 fF
   clock pin slew at TT              <= 60 ps         52.9 ps                 30.4 ps
   port register spread, ``clk``     <= 50 ps         22.6 ps                 21.7 ps
   LVS, opens and shorts             0                0, 0 of 42,225 nets     0, 0 of 44,844 nets
   supply drop, ``VDD`` and ``VSS``  <= 1.2%          0.73%, 0.71%            0.83%, 0.84%
   power, whole block, workload      ..               288.7 mW                287.0 mW
   ================================  ===============  ======================  ======================

The tops are timed with the partitions' timing models, so their slack leaves
out the paths inside the partitions, which the partitions' own runs and the
project's flat timing cover. Because the kit has no LVS deck, LVS traces the
GDS's metal and vias to the cells' pins and takes each partition at its pins.
The DRC deck judges a sample of the windows, which the sign-off command draws.

10.2 Checks
-----------

The release 1.1 run ran every check of the sign-off command on all four
levels and the project's own checks on both revisions. The own checks'
figures are in the README's table of targets. The DRC deck's second draw of
windows (``--seed 7``) is listed in the run record *Release 1.1*.

10.3 Open items
---------------

The open items are listed below with their last figure and the run that made
it.

.. table:: Open items

   =======================  ==========  ===========================================================
   Item                     Revision    Last figure and run
   =======================  ==========  ===========================================================
   top slew                 A           2 pins over the 320 ps limit at SS, worst 353.1 ps at
                                        ``clkbuf_leaf_3_u_packer_gen_lane_2__u_lane__0967_/A``:
                                        a net of lane 2's gated clock reaches 110 um from its
                                        driver on 53 fF of routed wire. Four attempts to buffer it
                                        broke the route (top sign-off A, run record *Power grid
                                        vias, outlines and routes of both tops*, section 8).
   block clock skew         A, B        242.3 ps and 124.0 ps against 100 ps (own checks 1.1),
                                        section 4.3.
   global-route overflow    A, B        976 and 708 tracks before detailed routing, against 0;
                                        both routes close with no violation (layouts fe24911).
   =======================  ==========  ===========================================================
