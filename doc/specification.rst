..
   ----------------------------------------------------------------------------
   specification.rst : design specification of Conegliano-BRX
   ----------------------------------------------------------------------------

=========================================
Conegliano-BRX design specification
=========================================

1 Design
========

Conegliano-BRX is the upstream burst receiver of an eight-port coherent PON
OLT in ASAP7 at 1.0 GHz. Each port takes four real 8-bit samples a cycle from a
heterodyne front end with a single balanced photodiode (4 GS/s, IF at a quarter
of the sample rate) and delivers one QPSK symbol a cycle as two 4-bit soft bits.
A port is one hardened partition, ``brx_port``, placed eight times. The top
level, ``brx``, holds the grant scheduler, the packer and the register ring
master. What is seen at the block's pins is specified in the interface
specification. This document gives the structure, the internal interfaces, the
timing and the physical plan. The datapath arithmetic is specified in the
datapath specification.

.. table:: Levels

   =========  =============  =================================  =========================
   Level      Module         Configurations                     Cells, first estimate
   =========  =============  =================================  =========================
   Partition  ``brx_port``   ``brx_port``, ``brx_port_revb``    27,000
   Top        ``brx``        ``brx``, ``brx_revb``              14,000 own
   =========  =============  =================================  =========================

Revision B is the same netlist in an outline 7% narrower.

1.1 RTL freeze
--------------

The RTL is frozen at commit f3b22f6, the last change that the first full pass
of both levels called for (the grant scheduler's push stage). From then on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message. One change has been made since, at commit f25bcf4. The top's scan ports were
widened from 36 to 43 bits, because the top's three ``clk`` chains of up to
4,293 registers made each pattern shift 3.3 times longer than the partition's
longest chain of 1,298 needs (integration notes, section 8.2). The seven new
ports carry seven more ``clk`` chains of the top (section 8). Their outputs are
tied low in the RTL like those of the other chains of the top, and the
functional logic is unchanged. Release 1.3 froze the layouts as well, and a
later change of function is made in metal only (section 9).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. The only
crossing between them is inside the ring master.

.. table:: Clocks

   ============  =========  =========  ================================================
   Clock         func       shift      Use
   ============  =========  =========  ================================================
   ``clk``       1.0 ns     10.0 ns    core, partitions, internal register ring
   ``ring_clk``  10.0 ns    10.0 ns    chip register ring node
   ============  =========  =========  ================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes.

2.2 Resets
----------

``rst_n`` and ``ring_rst_n`` each pass a two-stage synchronizer with
asynchronous clear, then two ordinary registers of their own clock. Every other
register takes its reset from the second ordinary register, synchronously, so
the logic executes its reset at the third edge after the fall. The reset
assertion is therefore synchronous too, and never reaches the data input of a
running register inside its setup window. ``grant_ready`` and ``ring_in_ready``
are cleared from the first ordinary register as well, one edge earlier, so that
no transfer is taken at the edge that resets the logic behind them. They still
rise at the same edge after the release as before. The top drives each partition's
``rst_n`` from a register of its own, and the partition registers it once more.
The top's logic leaves reset after the fourth ``clk`` edge after ``rst_n``
rises. A partition's logic is in reset from the fifth ``clk`` edge after
``rst_n`` falls until the sixth after it rises. No ASAP7 scan register has an
asynchronous reset, so only the synchronizers' first two stages have one, and
they are kept off the scan chains. With ``scan_mode`` high the synchronizers are
bypassed and ``rst_n`` and ``ring_rst_n`` drive the resets directly.

2.3 Modes
---------

``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` runs both clocks at
100 MHz with ``scan_en`` at 1. Every clock gate is the kit's integrated clock
gate behind ``brx_clock_gate``, with its test enable on ``scan_en``.

3 Partition brx_port
====================

3.1 Units
---------

Samples enter at the south edge and soft decisions leave at the north edge. The
units are listed in data-flow order.

.. table:: Partition units

   ===================  ================================================================
   Module               Function
   ===================  ================================================================
   ``brx_frontend``     Hilbert filter, quarter-rate mix, decimation to T/2
   ``brx_prebuf``       fixed replay delay of 160 symbols through the 128x64 SRAM
   ``brx_ifest``        data-aided IF estimate over preamble symbols 0 to 127
   ``brx_shifter``      NCO and two complex rotators on the replayed samples
   ``brx_equalizer``    T/2-spaced complex LMS equalizer with ``TAPS`` taps
   ``brx_carrier``      decision-directed carrier loop and soft bits
   ``brx_onu_state``    ONU records in the two record SRAMs, valid bits in registers
   ``brx_burst_ctrl``   burst state, per-burst parameters and the switch of each stage
   ``brx_reg_stop``     the partition's stop on the internal register ring
   ===================  ================================================================

3.2 Ports
---------

Every partition input and output is registered at the boundary.

.. table:: Partition ports

   =======================  =====  =====  ===============================================
   Port                     Dir    Edge   Function
   =======================  =====  =====  ===============================================
   ``clk``                  in     north  core clock
   ``rst_n``                in     north  synchronous reset from the top, active low
   ``adc_data[31:0]``       in     south  four samples a cycle
   ``burst_start``          in     north  preamble symbol 0 is on ``adc_data`` this cycle
   ``burst_onu[7:0]``       in     north  ONU of the burst, with ``burst_start``
   ``burst_length[15:0]``   in     north  length of the burst, with ``burst_start``
   ``sym_valid``            out    north  payload decision
   ``sym_first``            out    north  first payload decision of a burst
   ``sym_last``             out    north  last decision of a burst
   ``sym_data[7:0]``        out    north  soft bits -7 to +7, Q in 7:4, I in 3:0
   ``sym_onu[7:0]``         out    north  ONU, held through the burst
   ``sym_length[15:0]``     out    north  burst length, held through the burst
   ``sym_lock``             out    north  the burst passed the preamble test, held
   ``reg_in_valid``         in     east   internal ring packet
   ``reg_in_resp``          in     east   packet is a response
   ``reg_in_write``         in     east   write request
   ``reg_in_hop[3:0]``      in     east   stops left to pass
   ``reg_in_addr[7:0]``     in     east   register address
   ``reg_in_data[31:0]``    in     east   write data or read data
   ``reg_out_*``            out    west   the same fields toward the next stop
   ``scan_en``              in     east   scan shift enable
   ``scan_mode``            in     east   scan test mode
   ``scan_in[3:0]``         in     east   chain inputs
   ``scan_out[3:0]``        out    east   chain outputs
   =======================  =====  =====  ===============================================

A soft bit on ``sym_data`` saturates at -7 and at +7.

3.3 Burst timing inside a port
------------------------------

``burst_start`` is high at the partition's pins in the cycle in which
``adc_data`` holds preamble symbol 0. The front end delivers symbol *n* on
``fe_data`` ``FE_LATENCY`` (8) cycles after it was on ``adc_data``. The replay
buffer delivers it on ``pb_data`` ``REPLAY_DELAY`` (160) cycles after that.
Burst control counts the burst's symbols with a length counter of its own and
produces every control strobe below from ``burst_start`` and that count. A
``burst_start`` that arrives while a burst is still entering is ignored.

.. table:: Internal strobes, times after ``burst_start`` at the pins

   ====================  ======================  ==========================================
   Strobe                Cycle                   Meaning
   ====================  ======================  ==========================================
   ``est_start``         8                       symbol 0 on ``fe_data``
   estimate ready        at most 8 + 127 + 24    ``est_done``, 24 cycles after symbol 127
   ``tag.first``         168                     symbol 0 on ``pb_data``, the shifter switches
   ====================  ======================  ==========================================

From the shifter on, each replayed symbol carries a tag (``brx_tag_t``) through
every pipeline stage, so the equalizer and the carrier loop switch bursts by the
tag and not by time.

3.4 Internal interfaces
-----------------------

The buses between units are listed below. A sample word holds the two T/2
complex samples of one symbol, ``{s1_q, s1_i, s0_q, s0_i}``, each 8-bit two's
complement, with ``s0`` the earlier.

.. table:: Unit interfaces

   ==========================  ===================  ======================================
   Signal                      From, to             Meaning
   ==========================  ===================  ======================================
   ``fe_data[31:0]``           front end, buffer    sample word, continuous
                               and estimator
   ``est_start``               control, estimator   symbol 0 on ``fe_data``
   ``est_seed[15:0]``          control, estimator   stored IF offset, held until ``est_done``
   ``est_done``                estimator, control   one cycle, ``est_offset`` valid
   ``est_offset[15:0]``        estimator, control   IF offset of the burst, held
   ``pb_data[31:0]``           buffer, shifter      replayed sample word
   ``pb_tag``                  control, shifter     tag of the word on ``pb_data``
   ``sh_offset[15:0]``         control, shifter     offset loaded at ``pb_tag.first``
   ``seed_taps[153:0]``        control, equalizer   taps loaded at the equalizer's
                                                    ``first``, tap k in bits 22k+21:22k
   ``seed_drift[15:0]``        control, carrier     drift loaded at the carrier's ``first``
   ``eq_taps[153:0]``          equalizer, control   current taps, zero above ``TAPS``
   ``eq_done``                 equalizer, control   final taps of the burst stand
   ``cr_tag``,                 carrier, control     decision and its tag
   ``cr_soft[7:0]``
   ``cr_lock``                 carrier, control     pass flag, valid from the first payload
                                                    symbol to the end of the burst
   ``cr_drift[15:0]``          carrier, control     current drift
   ``cr_done``                 carrier, control     final drift of the burst stands
   ``cr_error[15:0]``          carrier, equalizer   equalizer error, 3 cycles after its
                                                    symbol on ``eq_data``
   ==========================  ===================  ======================================

Burst control holds ``sh_offset``, ``seed_taps`` and ``seed_drift`` steady from
8 cycles before ``pb_tag.first`` until 64 cycles after it.

The replay buffer writes one SRAM word of two symbols in every other cycle and
reads one in each cycle between, 79 words behind the write. A read and a write
therefore never meet in one cycle, and the SRAM's result for a read and a write
of one address in the same cycle is never used, whichever it gives.

3.5 Records and seeds
---------------------

The record of the granted ONU is read when ``burst_start`` arrives. It seeds the
estimator (offset), the equalizer (taps) and the carrier loop (drift). A record
whose valid bit is clear gives offset 0, a center tap of 1.0 (I = 512, every
other tap 0) and drift 0. The center tap is tap ``(TAPS - 1) / 2``.

The preamble test counts the decisions of preamble symbols 192 to 255 that
differ from the known symbol in either rail. A burst passes when the count is
at most ``pass_limit``. At the end of a burst that passed, the write-back stores
the burst's estimate of the offset, its final taps and its final drift, and sets
the valid bit. A burst that failed writes nothing. This keeps a good record
when the ONU did not answer its grant.

When a burst's ONU equals that of the previous burst on the same port, the
previous burst is still in the pipeline when the new record is read, so the
memory's copy is stale. Burst control then takes the seeds from the pipeline.
If the previous burst passed, they are its ``est_offset``, final taps and final
drift. If it failed, they are its own seeds, estimator seed included, since a
burst that failed writes nothing. The previous burst's test result is known before the new burst starts,
because a burst is at least 512 symbols long and its test ends 160 + 256 + 28
cycles after its start.

3.6 Preamble
------------

Every burst begins with the same 256 QPSK symbols. Bits b(i) follow
b(i) = b(i-9) xor b(i-5) with b(0) to b(8) equal to 1. Symbol *n* takes b(2n)
for I and b(2n+1) for Q, and a bit of 1 sends -1. ``brx_preamble`` generates
the sequence.

4 Top brx
=========

4.1 Units
---------

The top holds the shared units and the block's clock, reset and test control.

.. table:: Top units

   ======================  ================================================================
   Module                  Function
   ======================  ================================================================
   ``brx_grant``           descriptor input and skid registers, time base, checks, queues
                           and burst timers, one a port
   ``brx_packer``          a lane beside each port (beat assembly, FIFO of six beats, bus
                           stage), the bus along the north channel and the output queue
   ``brx_ring_master``     chip ring node on ``ring_clk``, crossing, internal ring master
                           and the top's register stop
   ``brx_clock_reset``     reset synchronizers, partition reset registers, scan control
   ======================  ================================================================

4.2 Internal register ring
--------------------------

The internal ring runs on ``clk`` and carries one packet a cycle. A packet has
the fields ``valid``, ``resp``, ``write``, ``hop[3:0]``, ``addr[7:0]`` and
``data[31:0]``. It leaves the master, passes the top's stop, then port 7, port 6
and on to port 0, and returns to the master. Each stop registers the packet. A
request with a zero hop count is executed by the stop and turned into a
response (``resp`` = 1, read data or the written data), and any other request
goes on with its hop count less one. Responses pass unchanged. Unit u of the
interface is reached with hop 0 for the top and hop 8 - u for port u. The master
issues one request at a time and gives up after 255 cycles without a response,
which then carries the error bit.

A request crosses from ``ring_clk`` to ``clk`` and its response back under a
four-phase handshake, a two-stage synchronizer each way. The master writes the
response only in the cycle that raises the acknowledge, and it stands until the
synchronized request has fallen. A reset of the core drops the acknowledge but
leaves the response as it is, because the ring node can still load it for two
ring cycles. A request still raised when the core leaves reset gets the error
answer as the acknowledge rises. That holds only with ``rst_n`` at its minimum
length of 64 cycles: after a reset of 13 to 17 cycles the core can find the
request of a response given before the fall still raised, and its error answer
then replaces that response as the node loads it.

4.3 Latency budget
------------------

The latency from the ADC pins to the FEC pins is constant per burst while
``fec_tready`` stays high, and its budget is listed below.

.. table:: Latency budget, cycles

   ==============================================  ======
   Stage                                           Budget
   ==============================================  ======
   front end, from the pins                        8
   replay buffer                                   160
   shifter, equalizer and carrier loop             20
   partition output register and packer            42
   total, at most 300                              230
   ==============================================  ======

5 Floorplan
===========

5.1 Outline
-----------

The eight partitions stand in one row, port 0 at the west end, with their south
edges on a south channel about 4 um tall. Every ADC bus drops through that
channel into its partition, and every partition's outputs enter the north
channel directly. ASAP7's M7 runs vertically only, so the top's horizontal
wiring runs in the channels on M2, M4 and M6. The regions of both revisions as
built are listed below. They were measured on the floorplan reports and final
DEFs of the four layouts of commit c0127ce, and section 5.2 derives them.

.. table:: Outline regions, um

   ===========================================  ==================  ==================
   Region                                       Revision A          Revision B
   ===========================================  ==================  ==================
   partition, width x height                    90.720 x 150.000    83.808 x 150.000
   partition core, width x height               89.640 x 148.770    82.728 x 148.770
   starting utilization                         49.80%              53.96%
   west margin                                  2.112               2.112
   partition pitch                              96.768              90.432
   channel between partitions                   6.048               6.624
   east channel, ring and scan pins             9.552               6.192
   south channel, ADC jogs                      4.032               4.032
   north channel, shared units and clock trunk  11.968              11.968
   die, width x height                          779.760 x 166.000   725.136 x 166.000
   ===========================================  ==================  ==================

Every channel is measured to the die edge and is at most 12 um wide. The
floorplan check measures the channels again on each placed top. It has not
yet run on the layouts of commit c0127ce.

5.2 Derivation
--------------

The outline is derived from the first synthesis, at four equalizer taps. Once
scan registers replace the plain ones, the partition holds 4,253.5 um2 of
standard cells and 2,387.6 um2 of SRAMs, 6,641.1 um2 in all. Its core is the
150 um partition height less a margin of 0.54 um at each side, rounded down to
551 rows of 0.270 um, which gives 148.770 um. The partition width for a
starting utilization u is

   W = 6,641.1 / (u x 148.770) + 2 x 0.54

rounded up onto 0.432 um, the common multiple of the 0.054 um site and the
0.048 um M5 pitch. Revision A takes u = 50% and gets 90.360 um, so 90.720 um
and 49.80%. Revision B takes its limit of 54% and gets 83.747 um, so 83.808 um
and 53.96%.

Revision A's die is 2 + 8 x 90.720 + 7 x 6 + 10 = 779.760 um wide, on the
0.048 um placement grid, and 4 + 150 + 12 = 166 um tall. Revision B's die may
be at most 0.93 x 779.760 = 725.1768 um wide, so that the east neighbour gets
its whole strip. It is rounded down onto the placement grid to 725.136 um,
which leaves the neighbour 54.624 um. Rounding up would give 725.184 um and
take 7 nm of the strip.

Each partition stands on a grid of 0.192 um, the least common multiple of the
track pitches of M4 and M5 (0.048 um) and of M6 and M7 (0.064 um), so every
copy finds the top's tracks at the same offsets over its pins. The west margin
and the south channel are rounded up onto this grid, to 2.112 and 4.032 um,
and the north channel keeps the remaining 11.968 um. Revision A's pitch is the
partition width and the planned 6 um channel, rounded up onto the grid to
96.768 um. Revision B's pitch shares among the seven gaps what the west margin,
a 6 um east channel and the last partition leave, rounded down onto the grid:

   (725.136 - 2.112 - 6 - 83.808) / 7 = 90.459, so 90.432 um

A channel between partitions is the pitch less the partition width, and the
east channel is the width left at the east end.

Revision B's pitch is 6.336 um shorter, so port k's partition stands 6.336 k
um further west than in revision A while the block's ADC pins keep their
places. Revision B's partition therefore has its ADC pins 22.176 um further
east, half of 7 x 6.336 um on the placement grid, and the jogs in the south
channel run from 22.176 um east under port 0 to 22.176 um west under port 7.

5.3 Size
--------

The sizes measured at each level are listed below against the plan's first
estimates. Counts are of standard cells, with the SRAMs and the partition
instances aside.

.. table:: Size by level and unit, cells

   ==========================  ==========  ==========  ===========================
   Level or unit               Estimate    Measured    Run, commit
   ==========================  ==========  ==========  ===========================
   ``brx_port``, ``TAPS`` = 4  27,000      26,586      partition sign-off, c0127ce
   ``brx_grant``               3,500       6,873       top synthesis, f3b22f6
   ``brx_packer``              8,500       16,758      top synthesis, f3b22f6
   ``brx_ring_master``         1,500       856         top synthesis, f3b22f6
   ``brx_top_regs``            ..          1,618       top synthesis, f3b22f6
   ``brx_clock_reset``         500         26          top synthesis, f3b22f6
   ``brx``, its own cells      ..          1,062       top synthesis, f3b22f6
   top, in all                 14,000      27,193      top sign-off runs, f713ad0
   block, synthesized          230,000     239,881     eight partitions and the
                                                       top, as above
   block, placed, revision A   230,000     279,420     sign-off runs of the
                                                       layouts of c0127ce
   block, placed, revision B   230,000     278,091     the same
   ==========================  ==========  ==========  ===========================

The partition's count by unit is given in the run record *First synthesis and
TAPS*, section 2. The packer's lanes keep six beats of 128 bits for each of the
eight ports in registers, 6,144 bits, so the packer is twice its estimate and
the top's own logic holds 27,193 cells against 14,000, within its ceiling of
28,000. The block holds 8 x 26,586 + 27,193 = 239,881 synthesized cells and 24
SRAMs. Placement, the clock trees and repair add buffers. Revision A places
29,636 cells in each partition and 42,332 in the top, 279,420 in all, and
revision B 29,561 and 41,603, 278,091 in all, tap and filler cells aside.

5.4 Partition
-------------

The two record SRAMs are stacked on the west edge, mirrored so that their pins
face east, beside the equalizer and carrier loop that use the records. The
preamble buffer sits on the east edge near the south, pins facing west, between
the front end and the shifter. Revision A's partition has its ADC pins between
3.996 and 21.852 um from its west edge, straight above the block's ADC pins,
so that port 7's block pins end at x = 701.340 um, west of the eastern 7%
keep-out, in both revisions. The keep-out is measured on revision A's edges.
Revision B keeps its north, south and west pins at revision A's coordinates,
and the eastern 7% of revision A's width is the strip that revision B gives
to the FEC decoder, so the last FEC pin of revision B stands 2.0 um inside its own
east edge. Revision B's partition has them 22.176 um further
east (section 5.2). Starting utilization is the synthesized standard-cell area
plus the macro area over the partition core, 50% in revision A and at most 54%
in revision B.

5.5 Top placement
-----------------

The top's units are placed by the data flow of section 4.1. Each packer lane
stands in the channel east of its own port, whose upright layers carry the
lane's wiring, and takes its bus stage to the next lane one partition pitch
east (96.768 um in revision A, 90.432 um in revision B). Each port's grant
queue and burst registers stand in the north channel over the port's burst
pins. The descriptor logic, the output queue, the ring master and the top's
register stop are left to the placer, which puts them near their pins. The
regions are derived from the placed partition instances and are sized from
each unit's cell area at the densities listed below. They bind global
placement only, so that the clock tree and the repairs find room anywhere.

.. table:: Placement regions of the top

   =============================  ===========================================  =======
   Unit                           Region                                       Density
   =============================  ===========================================  =======
   packer lane of port k          channel east of port k, from its north end,  60%
                                  and the north channel over its mouth where
                                  the channel is too short
   grant queue and burst          north channel centred on port k's burst      40%
   registers of port k            pins
   =============================  ===========================================  =======

The north channel is 11.968 um tall, 10.7 um of it in placement rows, and carries every horizontal wire that
crosses a partition, since the partitions leave the top only M7, which runs
upright. A lane laid along it closed the horizontal tracks there, and so did
a queue whose read logic was left outside its region. The grant unit's logic
is flattened in synthesis, so the queue's read and match cells join its
region by their connections.

5.6 Spare cells
---------------

Both levels carry groups of unused cells, so that a late logic fix can be
made in the metal layers alone. A group stands among the registers of one
unit and holds one mix of gates, registers and a buffer, with tie cells that
hold every input low. The plan of the groups is kept with the layout
scripts, and the layout places them after the first global placement. The
mixes are listed below, with the area of one group from the kit's cell views.

.. table:: Spare group mixes, cells a group

   ======================  =======  ========  ====
   Cell                    control  datapath  top
   ======================  =======  ========  ====
   ``DFFHQNx1``            2        1         2
   ``NAND2x1``             2        1         2
   ``NOR2x1``              1        1         1
   ``AND2x2``              1        1         1
   ``OR2x2``               1        1         1
   ``INVx1``               2        1         2
   ``XOR2x1``              1        2         1
   ``XNOR2x1``             1        1         1
   ``AO22x1``              1        1         1
   ``AOI21x1``             1        1         1
   ``OAI21x1``             1        1         1
   ``BUFx4``               1        1         ..
   ``BUFx8``               ..       ..        1
   ``TIELOx1``             2        2         2
   inputs tied low         29       27        29
   cells                   17       15        17
   area, um2               2.012    1.764     2.085
   ======================  =======  ========  ====

The control units are burst control, the preamble generators of the
estimator and of the carrier loop, the ONU state and the register stop. They
hold state machines, counters, enables and compares, whose fixes take a state
bit and NAND, NOR, AOI and OAI terms, so their mix has two registers and two
NAND gates. The datapath units hold adders, rounding and saturation, whose
fixes are mostly a carry or sign term, so their mix has two XOR gates and one
register. The kit has no two-input mux cell, so an AO22 with the group's
inverter on its select serves as one. Every gate is of the smallest drive
that synthesis may use, since the kit's xp sizes are kept out of use and AND2
and OR2 start at x2. The partition's buffer is a ``BUFx4`` for a net inside
a unit. The top's is a ``BUFx8``, since a fix at the top may drive a net
along a channel, which is 150 um long, or to the next partition, one pitch
(96.768 um in revision A) away.

A unit gets ceil(N x r / m) groups, at least one, where N is its cell count in
the layout when the groups are placed, r its rate and m the size of its mix
without the ties (15 for control and top, 13 for datapath). The rate is 4% for
control units, which are small and where late fixes are most likely, 1% for
datapath units and 1.5% at the top. A unit is found by the pattern of its
instance names, in the order of the plan, and the first pattern that matches
a cell takes it. Each packer lane and each grant queue is a unit of its own.
At the top the ring node and the ring registers of the clock and reset block
form the unit ``ring_node``, the only one on ``ring_clk``. The top's own
registers outside every named block (pipeline stages, ring return registers,
clock and reset registers) fall to the last unit, ``boundary``, whose pattern
matches every name. Groups are then added, one at a time, to the unit with
the farthest register until the reach below is met. A unit's cells are
counted without the buffers that timing-driven placement has added by then.
The groups of revision A are listed below (release 1.3 layouts). Revision B's
partition gives burst control its two groups by share, 34 groups and 534
cells in all. Revision B's top gives the ring node five groups and the
boundary ten, 49 groups and 833 cells in all. Every other unit gets the same
groups in both revisions.

.. table:: Spare groups of the partition, revision A

   ====================  ========  ======  =========  ======  ===========
   Unit                  Mix       Cells   Registers  Groups  Spare cells
   ====================  ========  ======  =========  ======  ===========
   burst control         control   699     242        4       68
   preamble, estimator   control   20      9          1       17
   preamble, carrier     control   31      9          1       17
   ONU state             control   1,707   454        5       85
   register stop         control   921     308        3       51
   partition boundary    datapath  757     188        2       30
   front end             datapath  1,203   434        1       15
   replay buffer         datapath  254     104        1       15
   IF estimator          datapath  5,059   651        4       60
   shifter               datapath  2,762   436        3       45
   equalizer             datapath  10,616  1,986      9       135
   carrier loop          datapath  2,529   368        2       30
   total                           26,558  5,189      36      568
   ====================  ========  ======  =========  ======  ===========

Burst control and the boundary hold two groups and one beyond their shares,
which the reach asked for. Every partition unit is on ``clk``. The top's
units, all of the top mix, are listed below. The ring node holds two groups
beyond its share and the boundary six, since the top's own registers stand
at their pins along the north channel and at the block's corners.

.. table:: Spare groups of the top, revision A

   ===================  ==========  ===========  ===========  ======  ===========
   Unit                 Clock       Cells        Registers    Groups  Spare cells
   ===================  ==========  ===========  ===========  ======  ===========
   packer lane, each    clk         1,844-1,980  1,106-1,110  2       34
   grant queue, each    clk         239          231          1       17
   descriptor logic     clk         4,936        917          5       85
   output queue         clk         1,032        431          2       34
   ring node            ring_clk    354          79           3       51
   ring master          clk         492          138          1       17
   top registers        clk         1,584        351          2       34
   boundary             clk         1,063        316          8       136
   total                            27,040       12,956       45      765
   ===================  ==========  ===========  ===========  ======  ===========

Every functional register must lie within 25 um in the partition, and within
50 um at the top, of a group whose unit has the register's mix and clock. Units
of the same mix and clock serve each other's registers, so a datapath register
may take a fix from the neighbouring datapath unit's group. A register of the
ring node is never served by a group on ``clk``, since a fix must not cross
between the asynchronous clocks. The distance is measured from the register's
origin to the centre of the group, the mean of the centres of its cells. The
partition's reach is a sixth of its height. The top's is a third of a
channel's length, so that a lane's two groups, one in each half of its
channel, serve the whole channel. At the top every packer lane and every grant
queue also holds at least one group of its own inside its placement region
(section 5.5). The final layouts of release 1.3 reach at most 19.9 um
(revision A) and 21.0 um (revision B) in the partition, and 48.3 um and
48.7 um at the top.

The groups are placed after the first global placement and before the
clock tree, in the partition after its scan stitching and at the top before
it. No spare is a scan register, so the stitching passes them by either way. A unit's sites are found by k-means
clustering of its functional registers, and each site is moved to the
nearest of those registers that lies outside the keep-out boxes. The group's
cells are put at the site and legalized with the rest. At the top the
keep-out boxes are the gcells that global routing of release 1.2 found full,
each enlarged by 2 um, most of them in the north channel between x = 290 and
360 um, so that no spare adds to the congestion there.

Every input of a group's cells is tied low by one of the group's own tie
cells, so no input floats and every output rests at a known level. A tie
takes at most 16 inputs, and all inputs of one cell go to the same tie, so
that a fix that takes a cell into use cuts one tie net only. The cells
are taken in the order of the mix and a new tie is started when the next cell
would take a tie past 16 inputs, which gives each mix two ties. The ties of
group ``spare_<unit>_<n>`` are ``spare_<unit>_<n>_tie_<t>`` and drive the nets
``spare_<unit>_<n>_low_<t>``, t counting from 0. Outputs are left open. The
gates and the tie cells are marked dont_touch, so that repair neither removes
nor resizes them.

The spare registers are connected to the root net of their unit's clock when
they are placed. The clock stage takes them off that net before the tree is
built and, once it is built, connects each to the nearest leaf net of the tree
of the same clock. A spare register is therefore clocked like the functional
registers around it, and the tree builder makes no leaf buffer for spares
alone, which would add sinks, skew and area for cells that a fix may never
use. In the final layout a spare register's ``CLK`` is on a leaf net driven
by a clock tree buffer, never on a clock gate's output, which a fix could not
rely on, and never on the port's own net. The registers are left free of
dont_touch, since the tree builder stops at a dont_touch register, and their
data input is held low. They are plain ``DFFHQNx1`` cells, placed after
stitching, and stay off the scan chains, so that the chain lengths and scan
ports do not change and no scan input or enable needs wiring. A register that
a fix takes into use is therefore not scanned.

The starting utilization of section 5.4 stays defined on the function's cells
and is not changed by the spares. The figures with the spares counted as well
are listed below. The spares of a partition take 67.0 um2 in revision A and
63.0 um2 in revision B, which add 0.50 and 0.51 points. Counted in, they would
put revision B's partition at 54.47%, above its 54% limit. The spares take
1.4 to 2.3% of each level's placed cells, and 1.3 to 1.5% of their area. Only
revision B's top, at 2.27%, lies above 2% by count, because its reach asks for
16 groups beyond the shares.

.. table:: Utilization with spare cells, release 1.3

   ============================================  ============  ============
   Quantity                                      Revision A    Revision B
   ============================================  ============  ============
   partition spare cells                         568           534
   partition spare area                          67.0 um2      63.0 um2
   starting utilization, function's cells        49.80%        53.96%
   starting utilization, with spares             50.30%        54.47%
   partition placed cells, spares included       30,217        30,152
   partition spare cells, share of placed cells  1.88%         1.77%
   partition spare area, share of placed area    1.45%         1.37%
   top spare cells                               765           833
   top spare area                                93.8 um2      102.2 um2
   top placed cells, spares included             39,222        36,703
   top spare cells, share of placed cells        1.95%         2.27%
   top spare area, share of placed area          1.30%         1.44%
   ============================================  ============  ============

The starting utilization with spares is (4,253.5 + 2,387.6 + 67.0) um2 over
the partition core of section 5.2. Placed cells are those of the final
layouts without tap, filler and decap cells, by the spare cell check.

6 Clock tree
============

``clk`` enters at the middle of the north edge in revision A, at x = 389.676 um.
Revision B keeps the pin at that x, 27.1 um east of its narrower outline's
middle. The top builds a balanced tree
along the north channel to each partition's clock pin and to the top's own
registers, whose latency is matched to the partition registers. The tree
builder counts the insertion delay that each partition's timing view gives
behind its clock pin, and leaf clusters span at most 50 um, so that no leaf
net runs far along a channel. Each partition clock pin is then brought within
4 ps of the latest of them on the estimates, by one buffer in front of the pin
or a new size of its driver. Once routed, the tree is balanced again on the
router's extraction: each partition pin is brought to the latest of them, and
each leaf of the top's registers more than 8 ps from the median leaf is moved
toward it. The patch stage then balances the partition clock pins on
sign-off's extraction of that layout: each pin's driver, and the buffer ahead
of it where that buffer drives nothing else, takes the size and flavor that
brings the pin nearest to 8 ps before the earliest of them. The budgets are
listed below.

.. table:: Clock budgets, slow corner

   ==============================================  =======  ======
   Quantity                                        Limit    Budget
   ==============================================  =======  ======
   insertion inside a partition                    350 ps   350 ps
   insertion from the block pin to any register    595 ps   595 ps
   top latency that partitions do not share        ..       200 ps
   skew inside a partition                         80 ps    60 ps
   mismatch between the top's branches             ..       10 ps
   skew across the block                           100 ps   100 ps
   ==============================================  =======  ======

Skew is the spread of clock arrival over every register pin of the scope at
the slow corner with 5% OCV, late arrivals against early ones. Inside a
partition the scope is its registers. Across the block it is every register of
the flat layout, each partition's included. A 5% derate on 200 ps of unshared
top latency costs 20 ps, which the 60 ps partition budget and the 10 ps branch
mismatch leave room for.

7 Power and layers
==================

Partitions route signals and power on M1 to M6, with their power pins on M6. The
top routes signals on M1 to M7 and power on M8 and M9, joined to the partitions'
M6 pins. Static IR drop is at most 2% per rail with each SRAM at 2.0 mW, shared
out as 0.8% inside a partition and 1.2% at the top. SLVT cells are at most 32% of
the cells of each level.

8 Test
======

Every functional register is a scan register. The partition has four chains,
and the top has ten chains on ``clk`` and one on ``ring_clk``, 43 in all. Chains
4k to 4k + 3 run through port k, chains 32 to 34 and 36 to 42 through the top's
``clk`` registers, and chain 35 through its ``ring_clk`` registers. The top's
12,877 ``clk`` registers lie at 1,287 or 1,288 a chain by the layouts' scan
reports, below the partition's longest chain of 1,298, so a pattern takes
1,298 shift cycles. Spare registers (section 5.6) are on no chain. Chains
never mix clocks and never end on a synchronizer's first stage. Shift
runs at 100 MHz on both clocks. The chains are stitched in the layout by
location after the first global placement.

9 Late changes
==============

Release 1.6 is the base of both revisions for tapeout. Its layouts are made
anew from RTL that holds every change of function since release 1.3, listed
below. The first two were made as metal-only ECOs on release 1.3's layouts, and
their scripts and patches stay in the tree outside the build (``eco/``,
``eco.mk``, ``eco2.mk`` and the ECO stages of ``flow/``). They run at the
commit that the README names, which also holds the ECO levels' sign-off
configurations.

.. table:: Changes of function since release 1.3

   =======  =========  ================================================  =====================
   Release  Level      Change                                            Made as
   =======  =========  ================================================  =====================
   1.4      top        a burst without lock is sent as its header        ECO 1, metal only
                       alone (interface specification, section 5.1)
   1.5      partition  soft bits saturate at -7 as at +7 (interface      ECO 2, metal only
                       specification, section 5.1)
   1.6      partition  after a failed burst, the next burst of the same  new layouts
                       ONU takes the failed burst's estimator seed
                       (section 3.5)
   1.6      top        the ring master writes the response only in the   new layouts
                       cycle that raises the acknowledge (section 4.2)
   1.6      top        ``grant_ready`` and ``ring_in_ready`` are         new layouts
                       cleared one edge before the logic behind them
                       (section 2.2)
   =======  =========  ================================================  =====================

A later change of function is made as a metal-only ECO on release 1.6's final
layouts, of the top or of the partition. Every cell keeps its master and place,
fill included, spare cells of the groups of section 5.6 take the new logic, and
only the nets whose connections change are routed again. A change of the
partition is made once on its layout and reaches all eight instances, and the
top is then signed off again with the new partition views. The RTL, bench and
model stay as released, and the ECO's patches apply to a copy of them in the
build folder. The ECO levels are signed off with the same limits as the base
levels, and their configurations hold the frozen layers and the start database.

9.1 Spare reach
---------------

ECO 1 showed that the reach of section 5.6 does not cover a fix that spans a
lane. On release 1.3's revision A, its fix of a lane spanned the lane's header
register and its seven changed registers, and the groups chosen for lanes 3 to
6 lay 51.6 to 60.2 um from the farthest changed register, beyond the top's
reach of 50 um. A reach measured from each register alone does not bound the
distance from a group to all the registers of one fix. ECO 2's fix stayed among
the four registers of one soft bit and lay within the partition's reach.

Release 1.6 keeps the spare plan of section 5.6, so this holds for its layouts
too. For the next tapeout base the plan should measure the reach for the set
of registers that a likely fix spans, or also place a group near each lane's
header register. This is a recommendation and has not been carried out.

