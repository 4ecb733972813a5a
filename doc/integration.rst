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

Every figure below names the run that made it. The hand-off is release 1.6,
laid out anew from the sources of section 11 with release 1.3's outline, pins,
pin plan, clock plan and spare plan. The partitions are the layouts of the
recording runs of commit b2d3453. The tops were made again at commit 6a7f18d,
whose patch stage sizes the drivers of the partition clock pins on sign-off's
extraction, and every stage before it is unchanged. Sections 2 to 10 give the
figures of these layouts, and the runs that they cite are listed below.

.. table:: Runs cited

   ========================  ===========  ==================================================
   Run                       Commit       Record
   ========================  ===========  ==================================================
   synthesis                 b2d3453      synthesis of both levels in the recording runs,
                                          counted again by the sign-off runs below
   layouts 1.6               b2d3453,     floorplan reports, pin plans, scan and spare
                             6a7f18d      reports, route logs and final DEFs of the four
                                          layouts, the partitions' from b2d3453 and the
                                          tops' patch stage and final DEFs from 6a7f18d
   partition sign-off A, B   b2d3453      whole sign-off runs of ``brx_port`` and
                                          ``brx_port_revb`` in the recording runs,
                                          SIGNOFF PASS
   top sign-off A, B         6a7f18d      whole sign-off recording runs of ``brx`` and
                                          ``brx_revb``, both SIGNOFF PASS
   top clock report A, B     6a7f18d      clock report of the patch stage of each top, on
                                          the flow's extraction of the routed wires
   patch log A, B            6a7f18d      log of the patch stage of each top, with the
                                          arrival at each partition clock pin on
                                          sign-off's extraction before and after the
                                          sizing of its drivers
   own checks 1.6            6a7f18d      the project's own checks on the four layouts,
                                          run after the top sign-off runs
   ========================  ===========  ==================================================

The recording runs of b2d3453 are ``make -j4 signoff SIGNOFF_FLAGS=--record``,
and a release run on a clean clone of commit 476368a made the partitions'
final DEFs again byte for byte (run record *Release 1.6, three mends and new
layouts*). The tops of 6a7f18d have their own recording runs, with
``--record`` on the same build. Release 1.3 changed three things for chip
integration against release 1.2 (commit c4ea69f), and release 1.6 keeps them.
Both levels of both revisions contain groups of spare cells for fixes in metal
alone (section 8.3). The top's scan ports are widened to ``scan_in[42:0]`` and
``scan_out[42:0]``, and its ``clk`` registers lie on ten chains in place of
three (section 8.2). The top's ECO and patch stages hold the load of every net
to 30 fF, which cleared a slew fault on a long net in revision B's east
channel (run record *Spare cells and balanced scan chains*, section 4). Every
layout of release 1.6 is new, so the abstracts and timing models of both
levels are made again. The outline, the pin shapes and the pins of every other
interface are those of release 1.2.

2 Outline
=========

2.1 Revisions
-------------

Both revisions have their south-west corner at the origin and the same height.
The outline of each revision is listed below (layouts 1.6, die area from top
sign-off A, B). The design specification derives it in its floorplan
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
edges, east of x = 725.177 um (final DEFs of layouts 1.6). The easternmost,
``fec_tready``, has its centre at x = 723.180 um, and its shape ends 1.944 um
west of revision B's east edge. The east pins move with the edge, 54.624 um
west, at unchanged heights.

3 Pin plan
==========

3.1 Pin shapes
--------------

Every signal pin is one rectangle on the die edge, on a track of its layer.
The shapes are listed below (final DEFs of layouts 1.6).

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
shapes, in um (pin plans and final DEFs of layouts 1.6). Within a row, ports
follow in the order given and buses by ascending bit, west to east on the
north and south edges and south to north on the east edge. North and south
pins have the same coordinates in both revisions.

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
                     ``scan_in[42:0]``, ``scan_out[42:0]``                 y = 12.012 to 45.420   same y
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
at most 22.176 um (design specification, floorplan section, and the floorplan
report of revision B's partition in layouts 1.6).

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
   grant and FEC ports              ``clk``       A           402.1, 8.2     311.7, 11.7    259.7, 13.8
   (280 registers)                                B           340.3, 11.2    259.4, 10.4    213.4, 8.9
   ring ports (76 registers)        ``ring_clk``  A           213.5, 0.9     169.3, 1.3     143.9, 1.5
                                                  B           232.4, 12.2    182.9, 12.7    154.4, 12.9
   ===============================  ============  ==========  =============  =============  =============

The ADC registers of port k are clocked through the partition's clock pin.
Their arrival is the sum of the top's latency to that pin (top clock report A,
B, slow corner with the late derate) and the partition's own mean arrival at
its port registers at SS (partition sign-off A, B), so it is an estimate from
two reports. The partition adds 156.1 ps in revision A and 155.0 ps in
revision B, and no port register of a partition lies more than 6.1 ps from
that mean. The arrivals are listed below by port.

.. table:: Arrival at the ADC registers, SS, ps

   ======  ==============  ==============  ==============  ==============
   Port    Clock pin, A    Registers, A    Clock pin, B    Registers, B
   ======  ==============  ==============  ==============  ==============
   0       256.9           413.0           202.2           357.2
   1       255.2           411.3           202.3           357.3
   2       256.6           412.7           205.2           360.2
   3       254.7           410.8           207.4           362.4
   4       267.1           423.2           203.8           358.8
   5       266.3           422.4           207.2           362.2
   6       265.9           422.0           205.7           360.7
   7       264.3           420.4           203.5           358.5
   ======  ==============  ==============  ==============  ==============

The clock pins in the table are read on the router's extraction. On
sign-off's extraction the patch stage reads them at 277.4 to 278.8 ps in
revision A and 214.4 to 217.4 ps in revision B (patch log A, B), which is
7.7 to 22.8 ps later port by port, and the ADC registers' arrival is later by
the same amount. The fast and typical corners of the ADC registers are not
measured.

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
   partition clock pins                ..          254.7 to 267.1 ps   202.2 to 207.4 ps   top clock report
   mismatch between the top's          10 ps       12.4 ps (over)      5.2 ps              top clock report
   branches                            (budget)
   top latency that partitions do      200 ps      221.1 ps (over)     166.7 ps            top clock report
   not share                           (budget)
   top's registers on ``clk``          595 ps      393.1 to 427.8 ps   337.2 to 380.4 ps   top clock report
   (12,969 in A, 12,967 in B)
   top's registers on ``ring_clk``     ..          212.7 to 215.2 ps   235.4 to 248.5 ps   top clock report
   (89 in A, 93 in B)
   clock pin slew, TT, top             60 ps       55.5 ps             51.0 ps             top sign-off
   clock pin slew, TT, partition       60 ps       28.7 ps             30.0 ps             partition sign-off
   insertion and skew inside a         350 ps,     182.5 ps,           177.0 ps,           own checks 1.6
   partition                           80 ps       45.4 ps             41.3 ps
   insertion to any register and       595 ps,     448.9 ps,           397.6 ps,           own checks 1.6
   skew across the block               100 ps      87.6 ps             96.7 ps
   spread of the partition clock       10 ps       3.0 ps              3.0 ps              own checks 1.6
   pins, first cell behind each        (budget)
   ==================================  ==========  ==================  ==================  ======================

The register counts include the spare registers, which are clocked from the
leaves of the tree (section 8.3). The project's clock check counts insertion
and skew over every register, the partitions' included, as the late arrival
with the 5% derate against the early arrival with its derate, over the whole
path from the clock pin. The derates alone take about 40 ps of the 100 ps
limit. The SRAMs' clock pins are left out of its figures and reported apart,
at most 178.5 ps inside a partition and 432.6 ps across the block. Every limit
of the specification is met in both revisions, with the block skew 12.4 ps (A)
and 3.3 ps (B) under its limit. In revision A the latest register is
``seed_drift[8]`` of port 0's burst control, at 448.9 ps, and the earliest
``stored[120]`` of entry 5 in packer lane 5, at 361.3 ps. In revision B the
latest is ``stored[113]`` of entry 5 in packer lane 7, at 397.6 ps, and the
earliest ``stored[114]`` of entry 0 in packer lane 2, at 300.9 ps.

The ECO stage brings the partition clock pins together on the router's
extraction. The patch stage then sizes the drivers of those pins on sign-off's
extraction, which reads the clock wires heavier than the router's. There it
brings the pins from a spread of 15.9 ps to 1.4 ps in revision A and from
11.1 ps to 3.0 ps in revision B (patch log A, B, arrivals in section 4.2). The
router's extraction then reads the pins 12.4 ps apart in revision A and 5.2 ps
in revision B (top clock report), and revision A's mismatch in the table is
over its budget on the router's extraction alone. The clock check reads the
branches on sign-off's extraction at the first cell behind each pin, where
they spread 3.0 ps in both revisions, within the 10 ps budget. The latency
that the top adds before its branches part is 221.1 ps in revision A, over the
200 ps budget, and 166.7 ps in revision B. That budget is the share of the
block skew that the 5% derate takes on the unshared path, and the block skew,
which counts it, passes in both revisions. The block's skew lies inside the
block and is not seen at the ports, whose spread is given in section 4.2.

4.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-stage synchronizer of their own clock inside the block. Their minimum
lengths and what each clears are given in the interface specification, section
8. The path from each reset pin to its synchronizer is bounded at 1,000 ps and
has no hold check. The worst recovery slack of the synchronizers at SS is
+896.3 ps in revision A and +853.7 ps in revision B, in both at the second
stage of ``ring_rst_n``'s synchronizer (top sign-off A, B). With ``scan_mode``
high the synchronizers are bypassed.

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
   scan              ``scan_in[34:0]``, ``scan_in[42:36]``,         ``clk``       2.5, 0 ns   2.5, 0 ns    shift
                     ``scan_out[34:0]``, ``scan_out[42:36]``
   scan              ``scan_in[35]``, ``scan_out[35]``              ``ring_clk``  2.5, 0 ns   2.5, 0 ns    shift
   ================  =============================================  ============  ==========  ===========  ============

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
Setup uncertainty is 30 ps and hold uncertainty 8 ps. In the functional mode
``scan_en`` and ``scan_mode`` are held at 0, and the scan ports carry no
functional data and are not timed. The worst functional port paths of both
revisions are listed below, as the sign-off timing of each corner reports them
(top sign-off A, B). The ADC inputs end at the partitions' pins, where the top
is timed by the partition's timing model.

.. table:: Worst port paths, functional mode

   =====================  ======  ================================  ================================
   Check                  Corner  Revision A                        Revision B
   =====================  ======  ================================  ================================
   setup from an input    SS      +29.4 ps, ``fec_tready``          +119.8 ps, ``fec_tready``
   setup to an output     SS      +197.0 ps, ``fec_tdata[89]``      +220.1 ps, ``grant_ready``
   hold from an input     FF      +23.6 ps, ``adc0_data[0]``        +12.1 ps, ``grant_data[26]``
   hold to an output      SS      +138.7 ps, ``fec_tdata[85]``      +121.1 ps, ``fec_tdata[69]``
   hold to an output      FF      +64.5 ps, ``fec_tdata[85]``       +56.6 ps, ``fec_tdata[69]``
   =====================  ======  ================================  ================================

Every port path meets its budget in both revisions. In both revisions the
worst setup path from an input runs from ``fec_tready`` into the packer's
output queue. In revision A it is also the top's worst setup path (section
10.1), while revision B's runs inside the grant scheduler. The worst hold path
from an input is an ADC input at a partition's pin in revision A, and in
revision B ``grant_data[26]`` into the grant scheduler's skid register. Flat
timing across both levels, with every partition's netlist and parasitics in
place of its timing model, passes in both modes at both corners. Its worst
setup is +18.7 ps in revision A and +20.5 ps in revision B, both in the
functional mode at SS, and its worst hold +10.3 ps and +7.2 ps at FF (own
checks 1.6).

6 Power
=======

6.1 Connection
--------------

The block has one supply, ``VDD`` with ``VSS``, and its supply pins are the M9
straps of its top grid, 65 shapes of each net in each revision (top sign-off
A, B). The top's grid runs M1 and M2 rails along the rows, M5 straps for the
channel cells, which stop at the partitions, and M8 and M9 straps. Where an M9
strap crosses a partition it drops onto the partition's M6 straps, which are
the partition's supply pins, through a via stack. The M5 and M9 straps repeat
with the partition pitch, so that a pair of each stands at the centre of every
channel and of the east strip. The layout derives their offsets from the
placed partitions. The layers of the grid are listed below, as the final DEFs
of layouts 1.6 hold it.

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
section 8, and the final DEFs of layouts 1.6). The chip's grid must connect to every M9 strap of both nets from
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
   partition, revision A   0.8%    0.44%, 0.67%                       partition sign-off A
   partition, revision B   0.8%    0.38%, 0.53%                       partition sign-off B
   top, revision A         1.2%    0.93%, 0.78%                       top sign-off A
   top, revision B         1.2%    0.73%, 0.71%                       top sign-off B
   ======================  ======  =================================  =====================

Revision A's top drops most on ``VDD`` at a register of the register ring's
return path at the die's south-west corner, (1.3, 1.4) um, and on ``VSS`` at a
clock buffer in the channel between ports 4 and 5, (481.1, 140.4) um. Revision
B's top drops most on both rails at one leaf buffer of the clock tree in the
channel between ports 2 and 3, (268.2, 80.7) um on ``VDD`` and
(268.2, 80.5) um on ``VSS``. The drops of the two levels add to 1.45% in revision A and
1.24% in revision B on ``VSS``, the worse rail, within the 2% of the
specification. Before the M5 and M9 straps were set to the partition pitch,
revision B's top dropped 18.0% in the channel between ports 3 and 4, which
held no M8 piece reaching M9 (run record *Power grid vias, outlines and routes
of both tops*, section 8).

Each partition draws 33.51 mW in revision A and 33.87 mW in revision B at the
typical corner on the testbench's workload (partition sign-off A, B). The
whole block draws 283.8 mW in revision A and 286.5 mW in revision B, each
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
and their registers are clocked at 213.5 ps in revision A and 232.4 ps in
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

The block has 43 chains, which never mix clocks. They are listed below with
their lengths, which are the same in both revisions (scan reports of layouts
1.6). The top's 12,877 ``clk`` registers are shared out over ten chains. Spare
registers are on no chain.

.. table:: Scan chains

   ===================  ===================  ============  ==============================
   Chains               Registers of         Clock         Registers a chain
   ===================  ===================  ============  ==============================
   4k to 4k + 3         port k               ``clk``       1,297, 1,297, 1,297, 1,298
   32 to 34, 36 to 42   the top              ``clk``       1,287 or 1,288
   35                   the top's ring node  ``ring_clk``  79
   ===================  ===================  ============  ==============================

A pattern takes as many shift cycles as the longest chain has registers. The
top had three ``clk`` chains up to release 1.2, and its longest chain set the
shift length, 3.3 times what the partitions need. With ten chains the
partition's longest chain is the longest of the block, as the table below
shows.

.. table:: Shift cycles a pattern

   ========================  =================  =======================  ============
   Top chains on ``clk``     Longest top chain  Longest partition chain  Shift cycles
   ========================  =================  =======================  ============
   3, release 1.2            4,293              1,298                    4,293
   10, since release 1.3     1,288              1,298                    1,298
   ========================  =================  =======================  ============

The chains are stitched by location in each layout, those of the top again
leaf by leaf after its clock tree. The order of the registers along a chain,
and whether a chain inverts, therefore differ between the revisions, and the
test program must take them from the final netlist of the revision under test.
Chain 0 of a partition, for example, starts at ``ring_data_q[14]`` in revision
A and at ``ring_data_q[10]`` in revision B (layouts 1.6). The chain ports have
a budget of a quarter of the 10 ns shift cycle (section 5). The shift mode's
worst hold path at FF is +12.1 ps in revision A, inside the top's registers
from ``lead_min[15]`` to the scan input of ``counter[148]``. In revision B it
is +7.2 ps, between two registers of packer lane 5 (top sign-off A, B). The
scan shift simulation of the own checks shifts a pattern through every chain
of the final netlists of both revisions, and all 43 chains pass in each, chain
35 alone on ``ring_clk`` (own checks 1.6).

8.3 Spare cells
---------------

Both levels of both revisions contain groups of spare cells, so that a late
logic fix can be made in the metal layers alone. The plan of the groups, their
mixes, the units that they serve and their reach are given in the design
specification, section 5.6. The groups of the final layouts are listed below
(layouts 1.6, spare reports and final netlists).

.. table:: Spare groups

   ======================  =========================  =========================
   Level                   Revision A                 Revision B
   ======================  =========================  =========================
   partition, each copy    34 groups, 534 cells,      33 groups, 519 cells,
                           46 registers on ``clk``    45 registers on ``clk``
   top                     46 groups, 782 cells,      47 groups, 799 cells,
                           88 registers on ``clk``,   86 registers on ``clk``,
                           4 on ``ring_clk``          8 on ``ring_clk``
   ======================  =========================  =========================

Every spare cell is named after its group, ``spare_<unit>_<n>``, as
``spare_<unit>_<n>_<cell>_<i>``, for example ``spare_equalizer_2_XOR2x1_0``.
The group's tie cells are ``spare_<unit>_<n>_tie_<t>`` and drive the nets
``spare_<unit>_<n>_low_<t>``. Every input of a spare is tied low on one of its
group's tie nets, and every output is left open, so no spare drives any
logic. All inputs of one cell are on the same tie net, so a fix that takes a
cell into use cuts that one net.

The spare registers are plain ``DFFHQNx1`` cells with the data input tied low.
They are on no scan chain, so the chain lengths and the scan ports do not
depend on them, and a register that a fix takes into use is not scanned. Each
is clocked from the nearest leaf of the clock tree of its unit's clock, never
behind a clock gate, and the top's ``ring_node`` groups are the only ones on
``ring_clk``. The spare registers are therefore sinks of the block's clock
trees and are counted in the clock figures of section 4.3.

A partition is one layout placed eight times, so a fix in a partition's spares
is made once and holds for all eight ports. The spare cells are part of the
final netlists and GDS of both levels and are not in the RTL.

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

The partitions are signed off in the recording runs of commit b2d3453, whose
final DEFs the release run on a clean clone made again byte for byte (run
record *Release 1.6, three mends and new layouts*). Both pass their whole
sign-off runs, revision A's with setup +18.7 ps at SS and hold +10.3 ps at FF
and revision B's with +20.5 ps and +11.9 ps (partition sign-off A, B). Both
tops of commit 6a7f18d pass their whole recording runs (SIGNOFF PASS, 29
checks each), with no check open or failed (top sign-off A, B). The release
run of commit c736519, ``make -j4 signoff SIGNOFF_FLAGS=--release`` on a clean
clone with an empty build folder, made all four final DEFs again byte for
byte, passed every level with the release bars, 29 checks at each
partition and 30 at each top, and ran to its end with exit 0 (run record *Release 1.6, block clock skew and
release*). The figures of the tops are listed below.

.. table:: Sign-off figures of the tops, release 1.6

   ================================  ===============  ======================  ======================
   Figure                            Limit            Revision A              Revision B
   ================================  ===============  ======================  ======================
   top cells, synthesized, placed    ..               27,212, 38,401          27,212, 37,072
   cell area                         ..               7,163.2 um2             7,080.8 um2
   signal nets, wire length          ..               38,879, 589,218 um      37,537, 571,589 um
   router violations, opens, shorts  0                0, 0, 0                 0, 0, 0
   DRC markers, judged windows       0                0 (266 windows)         0 (249 windows)
   setup, func, SS, 5% OCV           >= 0 ps          +29.4 ps                +37.7 ps
   setup, func, TT and FF            >= 0 ps          +179.8, +261.6 ps       +247.6, +294.8 ps
   setup, shift, SS                  >= 0 ps          +670.7 ps               +508.4 ps
   hold, func, SS and FF             >= 0 ps          +28.1, +12.1 ps         +25.9, +7.2 ps
   hold, shift, FF                   >= 0 ps          +12.1 ps                +7.2 ps
   timing exceptions, ends covered   ..               18, 438                 18, 438
   slew at SS                        <= 320 ps        209.7 ps                211.1 ps
   capacitance                       <= 23.04 fF      8.1 fF                  7.6 fF
   clock pin slew at TT              <= 60 ps         55.5 ps                 51.0 ps
   port register spread, ``clk``     <= 50 ps         13.8 ps                 11.2 ps
   LVS, opens and shorts             0                0, 0 of 38,881 nets     0, 0 of 37,539 nets
   supply drop, ``VDD`` and ``VSS``  <= 1.2%          0.93%, 0.78%            0.73%, 0.71%
   power, whole block, workload      ..               283.8 mW                286.5 mW
   ================================  ===============  ======================  ======================

The tops are timed with the partitions' timing models, so their slack leaves
out the paths inside the partitions, which the partitions' own runs and the
project's flat timing cover. Because the kit has no LVS deck, LVS traces the
GDS's metal and vias to the cells' pins and takes each partition at its pins.
The DRC deck judges a sample of the windows, which the sign-off command draws.

10.2 Checks
-----------

The recording runs ran every check of the sign-off command on all four levels,
the partitions' at b2d3453 and the tops' at 6a7f18d. The project's own checks
then ran on both revisions of these layouts, and every one passed: the
four-state reset with no unknown sample after reset, the scan shift through
all 43 chains, the SLVT share, the clock checks of section 4.3, flat timing
(section 5) and the floorplan checks of both levels, with revision B's pins
held to revision A's pin plan (own checks 1.6). The SLVT share is 6.8% in the
partition and 4.3% in the top in revision A, and 6.4% and 4.5% in revision B,
against 32%.

The release run of c736519 ran the same own checks on both revisions, the
six equivalence proofs of the final netlists with their self-test, the 19
mutant proofs and the hand-off views with their check, and all passed (run
record *Release 1.6, block clock skew and release*).

10.3 Open items
---------------

The open item is listed below with its last figure and the run that made it.

.. table:: Open items

   =======================  ==========  ===========================================================
   Item                     Revision    Last figure and run
   =======================  ==========  ===========================================================
   global-route overflow    A, B        395 and 556 tracks at the route stage's global route, and 68
                                        and 290 after its setup repair, when detailed routing
                                        starts, against 0. Both detailed routes close with no
                                        violation (route logs of layouts 1.6).
   =======================  ==========  ===========================================================

The overflow lies in the north channel, in revision A mostly between x = 300
and 500 um, where the descriptor logic, the grant queues and the grant pins
meet, and in revision B between x = 250 and 400 um and, on vertical tracks,
in lane 7's channel at the die's east edge (congestion reports of the route
stage of layouts 1.6).

The top's parasitics in the hand-off are the layout flow's own extraction of
its last stage, which reads the clock trunk 10 to 15% lighter than
sign-off's extraction (``clknet_0_clk`` 29.8 fF against 33.8 fF). Timed on
them, revision A's partition clock pins lie 12.4 ps apart, over the plan's
10 ps; on sign-off's extraction the block clock check reads them 3.0 ps
apart (section 4.3). Chip integration that times the ADC and FEC ports from
the hand-off parasitics sees the branches as the flow reads them.

11 Changes since release 1.3
============================

Release 1.6 is laid out anew from RTL that holds every change of function
since release 1.3 (design specification, section Late changes). Two of them
change what the FEC stream carries: a burst that fails its preamble test is
sent as its header alone, and a soft bit saturates at -7 as at +7 (interface
specification, section 5.1). Releases 1.4 and 1.5 made them in metal on
release 1.3's layouts. Three more come with release 1.6 and are seen at the
block's ports only around a reset or after a failed burst (section 11.2). The
outline, pins, pin order, ports and every budget of sections 2 to 5 are
unchanged.

11.1 FEC decoder side
---------------------

The consumer sees the following for each kind of burst.

.. table:: Bursts on the FEC stream

   ========================================  =========================================  ===============
   Burst                                     Beats on the stream                        ``FEC_DROP<k>``
   ========================================  =========================================  ===============
   passed its preamble test                  header, then every payload beat, the last  not counted
                                             with ``fec_tlast``
   passed, cut by a full FIFO                header and the beats before the cut, the   counted once
                                             last of them with ``fec_tlast`` and
                                             ``fec_tuser``
   failed its preamble test                  the header alone, with ``fec_tlast``,      not counted
                                             ``fec_tuser`` and ``fec_tkeep`` all ones,
                                             bit 24 at 0
   header found the FIFO full                nothing                                    counted once
   ========================================  =========================================  ===============

A decoder that treats every beat with ``fec_tlast`` and ``fec_tuser`` as the
end of a cut burst frames the stream correctly. It can tell a failed burst by
bit 24 of that beat, which is 1 on every header of a burst cut later, because
only a burst with lock sends payload. ``FAILS`` and the burst records count
failed bursts. The payload slots that a failed burst leaves free go to ports
with a backlog, which therefore drain sooner after a stall, and the latency of
every other beat stays within the 300 cycles of interface section 5.2.

Every soft bit on ``fec_tdata`` lies between -7 and +7, and the code 1000 (-8)
is never sent. A decoder that reads a soft bit as a log-likelihood ratio sees
a range that is symmetric about zero, so a saturated one and a saturated zero
carry the same weight. Release 1.3 sent 1000, which gave a saturated one a
step more weight at every strong decision. A decoder that already mapped 1000
to -7 sees no difference.

11.2 Resets, register ring and seeds
------------------------------------

``grant_ready`` falls at the second ``clk`` edge after ``rst_n`` falls and
``ring_in_ready`` at the second ``ring_clk`` edge after ``ring_rst_n`` falls,
one edge before the logic behind them is reset, so no descriptor or byte is
taken at the edge that resets it. Up to release 1.5 one was taken there and
lost. The
release timing is unchanged (interface specification, section 8).

The ring master writes a response only as it raises the acknowledge, and a
reset of the core no longer rewrites it while the ring node may load it. A
read whose response had been given when ``rst_n`` was asserted returns the
register's value or the error answer, never another word.

After a burst that fails its preamble test, the next burst of the same ONU on
the same port takes the failed burst's own estimator seed, as it already took
its taps and drift. Up to release 1.5 it took the failed burst's estimate, which
is noise when the ONU did not answer, so the ONU's following bursts could
fail until a burst of another ONU came in between.
