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
make builds from the scripts of commit c0127ce, and the runs are listed below.

.. table:: Runs cited

   ========================  ===========  ==================================================
   Run                       Commit       Record
   ========================  ===========  ==================================================
   synthesis                 f3b22f6      run record *First synthesis and TAPS* (ba668d8),
                                          counted again by the sign-off runs below
   layouts c0127ce           c0127ce      floorplan reports, pin plan and final DEFs of
                                          the four layouts
   partition sign-off A      c0127ce      whole sign-off run of ``brx_port`` on the
                                          layout of that commit, SIGNOFF PASS
   partition sign-off B      c0127ce      whole sign-off run of ``brx_port_revb`` at
                                          83.808 um, SIGNOFF PASS, recorded at commit
                                          a7f895e
   top record A, B           c0127ce      sign-off runs of commit f713ad0 on ``brx`` and
                                          ``brx_revb`` that record their figures: size,
                                          placement, routing, slack and exceptions
   top quick A, B            c0127ce      sign-off runs of commit f713ad0 on ``brx`` and
                                          ``brx_revb`` of the clocks, electrical, lvs and
                                          ir checks
   top clock report A, B     c0127ce      clock report of the ECO stage of each top, on
                                          the flow's extraction of the routed wires
   own checks 512af25        512af25      the project's own checks on revision A's top of
                                          that commit, run record *Scan by leaf, burst
                                          stages, routed repair*, section 6
   ========================  ===========  ==================================================

The runs of the tops cover only the checks named. Section 10 gives their
figures and the checks that have not yet run on these layouts.

2 Outline
=========

2.1 Revisions
-------------

Both revisions have their south-west corner at the origin and the same height.
The outline of each revision is listed below (layouts c0127ce, die area from
top record A, B). The design specification derives it in its floorplan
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
The shapes are listed below (layouts c0127ce).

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
shapes, in um (layouts c0127ce). Within a row, ports follow in the order given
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
largest distance of a single register from it (top quick A, B). The
sign-off limit on that distance is 50 ps for ``clk``.

.. table:: Clock arrival at the top's port registers, ps

   ===============================  ============  ==========  =============  =============  =============
   Registers                        Clock         Revision    SS             TT             FF
   ===============================  ============  ==========  =============  =============  =============
   grant and FEC ports              ``clk``       A           396.9, 23.6    303.9, 20.7    251.2, 20.0
   (280 registers)                                B           388.1, 18.3    298.8, 12.8    247.8, 10.6
   ring ports (76 registers)        ``ring_clk``  A           460.4, 5.1     375.8, 5.7     325.4, 5.9
                                                  B           442.9, 2.9     357.0, 2.7     306.2, 2.2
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
   0       257.3           413.6           262.8           420.4
   1       255.0           411.3           266.3           423.9
   2       248.9           405.2           262.3           419.9
   3       256.2           412.5           271.8           429.4
   4       268.2           424.5           249.3           406.9
   5       250.8           407.1           241.4           399.0
   6       246.1           402.4           239.6           397.2
   7       249.3           405.6           239.8           397.4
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
   partition clock pins                ..          246.1 to 268.2 ps   239.6 to 271.8 ps   top clock report
   mismatch between the top's          10 ps       22.2 ps             32.2 ps             top clock report
   branches                            (budget)
   top latency that partitions do      200 ps      231.4 ps            229.8 ps            top clock report
   not share                           (budget)
   top's registers on ``clk``          595 ps      380.8 to 478.4 ps   377.8 to 443.6 ps   top clock report
   (12,881)
   top's registers on ``ring_clk``     ..          447.6 to 457.4 ps   433.0 to 452.4 ps   top clock report
   (85)
   clock pin slew, TT, top             60 ps       42.0 ps             40.4 ps             top quick
   clock pin slew, TT, partition       60 ps       37.8 ps             26.9 ps             partition sign-off
   insertion and skew inside a         350 ps,     not measured        not measured        ..
   partition                           80 ps
   insertion to any register and       595 ps,     not measured        not measured        ..
   skew across the block               100 ps
   ==================================  ==========  ==================  ==================  ======================

Insertion and skew counted over every register, the partitions' included,
are measured by the project's clock check, which has not run on these
layouts. Its last figure, a block skew of 148.1 ps on revision A's layout of
commit 512af25, is an open item (section 10). The branch mismatch and the
unshared latency are over their budgets in both revisions. Those budgets are
shares of the block skew limit, which the clock check judges. The block's skew
lies inside the block and is not seen at the ports, whose spread is given in
section 4.2.

4.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-stage synchronizer of their own clock inside the block. Their minimum
lengths and what each clears are given in the interface specification, section
8. The path from each reset pin to its synchronizer is bounded at 1,000 ps and
has no hold check. The recovery slack of the synchronizers is +969.7 ps at SS
in revision A and +980.4 ps in revision B (top record A, B). With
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
revisions are listed below (top record A, B). The ADC inputs end at the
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
straps of its top grid, 71 shapes of ``VDD`` and 67 of ``VSS`` in revision A
and 64 of each in revision B (top quick A, B). The top's grid runs M1 and M2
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
   top, revision A         1.2%    1.2056% (missed), 1.10%, without   top quick A
                                   the partitions' current
   top, revision B         1.2%    18.0%, 17.6% (both missed)         top quick B
   ======================  ======  =================================  =====================

Revision A's top drops most at a packer clock buffer in the north channel,
(438.1, 155.3) um, and revision B's in the middle of the channel between
ports 3 and 4, x = 362 um (section 10). Revision A's drops add to 1.60% on
``VDD`` and 1.78% on ``VSS``, but its top figure is a lower bound. Its run
took each partition at 0 mW and loaded 17.7 mW in all, the top's own cells
alone, where revision B's run loaded 287 mW with each partition at 33.71 mW.
Revision A's partition GDS was written again from the same DEF at commit
c0127ce, after the partition's run, so the top's run found no partition run
judged on that GDS.

Each partition draws 33.89 mW in revision A and 33.71 mW in revision B at the
typical corner on the testbench's workload (partition sign-off A, B). The
power of the whole block has not been measured on these layouts, because the
runs of the tops left out the power check.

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
and their registers are clocked at 460.4 ps in revision A and 442.9 ps in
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
their lengths, which are the same in both revisions (layouts c0127ce).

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
in revision B (layouts c0127ce). The chain ports have a budget of a quarter of
the 10 ns shift cycle (section 5), and the shift mode's worst hold path runs
from ``scan_in[32]``, +2.9 ps in revision A and +5.6 ps in revision B at FF
(top record A, B). The scan shift simulation has not run on these layouts. On
revision A's layout of commit 512af25 it passed all 36 chains (own checks
512af25).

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
two reports, and revision A's top supply drop leaves out the partitions'
current (section 6.2).

10 Sign-off state
=================

10.1 Figures of the tops
------------------------

The design is not signed off. Both partitions pass their whole sign-off runs,
revision A's with setup +37.0 ps at SS and hold +10.1 ps at FF and revision
B's with +31.9 ps and +10.6 ps (partition sign-off A, B). The figures of the
tops are listed below (top record A, B and top quick A, B).

.. table:: Sign-off figures of the tops

   ================================  ===============  ======================  ======================
   Figure                            Limit            Revision A              Revision B
   ================================  ===============  ======================  ======================
   top cells, synthesized, placed    ..               27,193, 42,332          27,193, 41,603
   cell area                         ..               7,601.7 um2             7,615.7 um2
   signal nets, wire length          ..               43,502, 622,185 um      42,773, 594,409 um
   router violations, opens, shorts  0                0, 0, 0                 0, 0, 0
   setup, func, SS, 5% OCV           >= 0 ps          -280.2 ps (missed)      +23.6 ps
   setup, func, TT and FF            >= 0 ps          +49.2, +230.9 ps        +136.4, +191.0 ps
   setup, shift, SS                  >= 0 ps          +282.3 ps               +173.2 ps
   hold, func, SS and FF             >= 0 ps          +27.0, +3.8 ps          +22.0, +6.8 ps
   hold, shift, FF                   >= 0 ps          +2.9 ps                 +5.6 ps
   timing exceptions, ends covered   ..               18, 424                 18, 424
   slew at SS                        <= 320 ps        355.7 ps, 6 pins over   279.0 ps
                                                      (missed)
   capacitance                       <= 23.04 fF      7.6 fF                  12.2 fF
   clock pin slew at TT              <= 60 ps         42.0 ps                 40.4 ps
   port register spread, ``clk``     <= 50 ps         23.6 ps                 18.3 ps
   LVS, opens and shorts             0                0, 0 of 43,504 nets     0, 0 of 42,775 nets
   supply drop, ``VDD`` and ``VSS``  <= 1.2%          1.2056% (missed),       18.0%, 17.6% (missed)
                                                      1.10%
   ================================  ===============  ======================  ======================

The tops are timed with the partitions' timing models, so their slack leaves
out the paths inside the partitions, which the partitions' own runs time.
Because the kit has no LVS deck, LVS traces the GDS's metal and vias to the
cells' pins and takes each partition at its pins. The partitions' DRC judged
36 of the 150 windows of revision A's partition and 36 of the 135 of revision
B's, which the sign-off command draws.

10.2 Checks not run on these layouts
------------------------------------

The runs of the tops left out every other check of the sign-off command,
among them drc, grid, power, macros, parasitics, corners, sdc, constrained,
crossings and levels, and the testbench, coverage, mutant, gate-level
simulation and equivalence checks. No die-wide DRC has therefore run on
either top of commit c0127ce. The via stacks of the power grid were checked on
windows of the layout of commit df6579e, which has the same grid and outline,
and were clean (run record *Power grid vias, outlines and routes of both
tops*, section 2). The project's own checks (clock tree, flat timing, scan shift, floorplan, SLVT
share, the pin check of revision B and the equivalence of the final netlists)
have not run on these layouts either. Every one of them is part of
``make signoff``.

10.3 Open items
---------------

The open items are listed below with their last figure and the run that made
it. Of the checks that ran on revision B's top, only the supply drop fails.

.. table:: Open items

   =======================  ==========  ===========================================================
   Item                     Revision    Last figure and run
   =======================  ==========  ===========================================================
   top setup                A           -280.2 ps at SS on 64 of 26,853 ends, lane 3's
                                        ``east_data`` from ``rd_sel[1]``. Two nets of the path
                                        were routed round the crowded north channel over port 4
                                        (74.7 and 72.6 fF for 54 and 66 um), and their slew repair
                                        buffers went to the south channel (top record A, run
                                        record *Power grid vias, outlines and routes of both
                                        tops*, sections 4 and 5).
   top slew                 A           6 pins over the 320 ps limit at SS, worst 355.7 ps at
                                        ``load_slew19653/A``, a buffer of the same path (top
                                        quick A).
   top supply drop          A           ``VDD`` 1.2056% against 1.2% at a packer clock buffer in
                                        the north channel, (438.1, 155.3) um, without the
                                        partitions' current (top quick A, section 6.2).
   top supply drop          B           ``VDD`` 18.0% and ``VSS`` 17.6% against 1.2% in the middle
                                        of the channel between ports 3 and 4 (x = 362 um), which
                                        holds an M5 strap of one supply and no M8 strap that
                                        reaches M9 (top quick B).
   block clock skew         A           148.1 ps against 100 ps, the packer lanes' gated entry
                                        registers at 474.6 ps late and their input registers at
                                        326.5 ps early (own checks 512af25). Not yet measured on
                                        the layouts of commit c0127ce.
   flat setup at SS         A           -1.6 ps on 2 ends from ``fec_tready`` to
                                        ``u_packer.u_queue.count[1]``, on the router's extraction
                                        (own checks 512af25). Not yet measured on the layouts of
                                        commit c0127ce.
   =======================  ==========  ===========================================================
