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

Every figure below names the run that made it. The runs are listed below.

.. table:: Runs cited

   ========================  ===========  ==================================================
   Run                       Commit       Record
   ========================  ===========  ==================================================
   synthesis                 f3b22f6      run record *First synthesis and TAPS* (ba668d8),
                                          counted again by the sign-off runs below
   partition sign-off A      c154e87      whole sign-off run of ``brx_port``, run record
                                          *Whole sign-off runs, first pass*, section 1
   partition sign-off B      c154e87      whole sign-off run of ``brx_port_revb`` at
                                          85.968 um, run record *Supply drop of the
                                          partition, revision B*
   top sign-off A            512af25      whole sign-off run of ``brx``, run record *Scan by
                                          leaf, burst stages, routed repair*, section 6
   top clock report A        512af25      clock report of the eco stage of that layout, the
                                          same record, section 6
   own checks A              512af25      the project's own checks on that layout, the same
                                          record, section 6
   layouts 99e27ce           99e27ce      floorplan and pin stages of all four layouts on
                                          the outline of section 2
   ========================  ===========  ==================================================

2 Outline
=========

2.1 Revisions
-------------

Both revisions have their south-west corner at the origin and the same height.
The outline of each revision is listed below (layouts 99e27ce). The design
specification derives it in its floorplan section.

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
The shapes are listed below (layouts 99e27ce).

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
shapes, in um (layouts 99e27ce). Within a row, ports follow in the order given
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
taken from the setup budget or from the hold margin. The arrivals are listed
below, from the clock pin, with the largest distance of a single register
from the mean.

.. table:: Clock arrival at the port registers, revision A, ps

   =================================  ============  ===============  =============  =============  ====================
   Registers                          Clock         SS               TT             FF             Run
   =================================  ============  ===============  =============  =============  ====================
   grant and FEC ports of the top     ``clk``       400.4, 16.1      309.7, 15.8    258.4, 15.8    top sign-off A
   (280 registers)
   ring ports (76 registers)          ``ring_clk``  473.6, 9.9       377.6, 7.9     321.9, 7.9     top sign-off A
   ADC ports, inside the partitions   ``clk``       403.8 to 432.6,  ..             ..             top clock report A,
                                                    3.4                                            partition sign-off A
   =================================  ============  ===============  =============  =============  ====================

The ADC registers of port k are clocked through the partition's clock pin. Their
arrival is the sum of the top's latency to that pin and the partition's own
arrival at its port registers (156.3 ps mean at SS, at most 159.7 ps at
``adc_q``), so it is an estimate from two reports. It is listed below by port.

.. table:: Arrival at the ADC registers, SS, ps

   ======  ====================  ================
   Port    Partition clock pin   ADC registers
   ======  ====================  ================
   0       248.3                 404.6
   1       247.5                 403.8
   2       273.1                 429.4
   3       276.3                 432.6
   4       275.1                 431.4
   5       266.0                 422.3
   6       259.5                 415.8
   7       257.4                 413.7
   ======  ====================  ================

The fast and typical corners of the ADC registers are not measured. Revision B
has no routed top yet, and its arrivals come from the whole sign-off run of
its next layout.

4.3 Insertion delay and skew inside the block
---------------------------------------------

The figures of the block's own tree are listed below against the limits of the
design specification, clock tree section, at the slow corner with 5% OCV.

.. table:: Clock tree, revision A

   =========================================  ========  ==========  ======================
   Quantity                                   Limit     Measured    Run
   =========================================  ========  ==========  ======================
   insertion inside a partition               350 ps    180.0 ps    partition sign-off A,
                                                                    own clock check
   skew inside a partition                    80 ps     41.2 ps     the same
   insertion from the block pin to any        595 ps    474.6 ps    own checks A
   register
   skew across the block                      100 ps    148.1 ps    own checks A
   clock pin slew, TT                         60 ps     38.0 ps     top sign-off A
   =========================================  ========  ==========  ======================

The block's skew misses its limit (section 10). It lies inside the block and
is not seen at the ports, whose spread is given in section 4.2.

4.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-stage synchronizer of their own clock inside the block. Their minimum
lengths and what each clears are given in the interface specification, section
8. The path from each reset pin to its synchronizer is bounded at 1,000 ps and
has no hold check, and the recovery slack of the synchronizers is +873.0 ps at
SS (top sign-off A). With ``scan_mode`` high the synchronizers are bypassed.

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
functional data and are not timed. The worst port paths of revision A are
listed below (top sign-off A).

.. table:: Worst port paths, revision A

   =================================  ======  =========  ===============================
   Check                              Corner  Slack      Path
   =================================  ======  =========  ===============================
   setup from an input                SS      +3.9 ps    ``fec_tready`` to
                                                         ``u_packer.u_queue.count[1]``
   setup to an output                 SS      +189.7 ps  ``grant_ready``
   hold to an output                  SS      +152.3 ps  ``fec_tdata[6]``
   hold to an output                  FF      +72.5 ps   ``fec_tid[2]``
   =================================  ======  =========  ===============================

The path from ``fec_tready`` is also the block's worst setup path. The flat
timing of the whole block reads it at -1.6 ps (section 10).

6 Power
=======

6.1 Connection
--------------

The block has one supply, ``VDD`` with ``VSS``, and its supply pins are the
full-height M9 straps of its top grid. The top's grid runs M1 and M2 rails
along the rows, M5 straps for the channel cells, and M8 and M9 straps over the
whole die. Where an M9 strap crosses a partition it drops onto the partition's
M6 straps, which are the partition's supply pins, through a via stack. The
layers of the grid are listed below, as the layout scripts of commit b4ca0f9
build it.

.. table:: Power grid

   ======  ===========  ==========  ==============================  ===================
   Layer   Direction    Width       Pitch                           Use
   ======  ===========  ==========  ==============================  ===================
   M1, M2  horizontal   0.018 um    each row                        cell rails
   M5      vertical     0.12 um     10.8 um a net, VSS 0.072 um     channel cells
                                    beside VDD
   M6      horizontal   0.288 um    5.4 um a net, VSS 0.096 um      partition pins
                                    beside VDD
   M8      horizontal   0.6 um      three straps a net, 0.5 um      top grid
                                    apart, every 12 um
   M9      vertical     0.6 um      three straps a net, 0.5 um      top grid, block
                                    apart, every 12 um              pins
   ======  ===========  ==========  ==============================  ===================

The M8 and M9 straps are 0.6 um wide, so that the pads of the via stacks
beneath them stay within the 0.64 um that M6 and M7 allow. Each net has its
three straps side by side in every 12 um, three of ``VDD`` and then three of
``VSS``, so that their stacks stand together and leave the channels' M6 and M7
tracks as free as one wide strap would. The chip's grid must connect to every
M9 strap of both nets from the layer above, because the block's supply drop is
computed with an ideal supply on each of them. The chip's own drop down to
those straps is outside the block's share.

6.2 Supply drop and power
-------------------------

The static drop is at most 2% per rail with each SRAM at 2.0 mW, shared out as
0.8% inside a partition and 1.2% at the top, because the drops of the two
levels add. The measured drops are listed below.

.. table:: Static supply drop, worst rail

   ======================  ======  ======================  =====================
   Level                   Share   Measured                Run
   ======================  ======  ======================  =====================
   partition, revision A   0.8%    0.67% (``VSS``)         partition sign-off A
   partition, revision B   0.8%    0.40% at 85.968 um      partition sign-off B
   top, revision A         1.2%    1.14% (``VDD``) on      top sign-off A
                                   1.6 um straps
   top, revision B         1.2%    not measured            ..
   ======================  ======  ======================  =====================

Revision A's drops add to 1.81%. The top's figure was made on the grid of
1.6 um straps that the groups of 0.6 um straps replaced, and the partition of
revision B has since been narrowed to 83.808 um, so both are measured again by
the whole sign-off runs of the next layouts. The block draws 288.2 mW at the typical
corner on the testbench's workload, of which each partition draws 33.89 mW
(top sign-off A).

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
and their registers are clocked at 473.6 ps at SS (section 4.2). The bytes,
messages and handshake are given in the interface specification, section 6.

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
their lengths, which are the same in both revisions.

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
in revision B (layouts 99e27ce). The scan shift simulation passed all 36
chains of revision A (own checks A). The chain ports have a budget of a
quarter of the 10 ns shift cycle (section 5).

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

10 Open items
=============

The design is not signed off. The open items are listed below with their last
figure and the run that will measure them again.

.. table:: Open items

   ===============================  ==========================================  ==============================
   Item                             Last figure and run                         Next run
   ===============================  ==========================================  ==============================
   top A, DRC in the power grid     4,959 markers in 3 rules at the via stacks  whole sign-off run of ``brx``
                                    under the 1.6 um M8 and M9 straps (top      on its layout with the 0.6 um
                                    sign-off A). The straps are now 0.6 um      straps
                                    wide.
   block clock skew                 148.1 ps against 100 ps (own checks A)      own checks on that layout
   flat setup at SS                 -1.6 ps from ``fec_tready`` (own checks A)  the same
   top latency that partitions do   239.0 ps against 200 ps, branch mismatch    the clock report of that
   not share                        28.8 ps against 10 ps (top clock report A)  layout
   top A on the track grid          every figure of the top above is from the   whole sign-off run and own
                                    layout of commit 512af25, before its        checks of that layout
                                    partitions moved onto the grid of commit
                                    99e27ce and its ADC pins with them
   partition B at 83.808 um         laid out on commit 99e27ce, last signed     whole sign-off run of
                                    off at 85.968 um (partition sign-off B)     ``brx_port_revb``
   top B                            never routed, 31,967 router violations at   layout and whole sign-off run
                                    725.184 um (run record *Scan by leaf,       of ``brx_revb`` on the
                                    burst stages, routed repair*, section 7),   outline of commit 99e27ce
                                    every sign-off check open
   revision B, own checks           clock tree, flat timing, scan shift, the    own checks on the layouts of
                                    outline and pin check and the proof of      revision B
                                    revision B against A at the top, not run
   top views                        the top's abstract and timing models are    hand-off of both revisions
                                    not yet built
   ===============================  ==========================================  ==============================
