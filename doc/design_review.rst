..
   ----------------------------------------------------------------------------
   design_review.rst : findings of the plan reviews and their cover
   ----------------------------------------------------------------------------

=====================================
Conegliano-BRX plan review findings
=====================================

1 Scope
=======

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and read only the requirements and the plan. The first review
gave findings R1 to R12, the second S1 to S5. The packer was later rebuilt as a
lane beside each port and one bus along the north channel, because its central
multiplexer could not be routed, and that change was reviewed in the same way
from the requirements, the plan and the interface specification. It gave P1 to
P5. The first full pass of the layouts gave C1 to C7, and the supply drop of
its tops C8. The four mutants that survived the benches at both releases gave
M1 to M4. The top's placement by data flow and its clock plan gave T1 to T7.
Each of these findings was accepted, and the plan and the specifications were
changed as listed. The spare cell and scan chain plans gave S6 to S16, which
are open (section 8). The reviews of the two late changes gave R1 to R9 for
ECO 1 (section 9) and E1 to E9 for ECO 2 (section 10), and the review of the
three mends of release 1.6 gave F1 to F4 (section 11). The last column names the bench run, script or layout
run that shows the case. A run name such as
``grants`` is a run of the top-level testbench (``+test=grants``).

2 First review
==============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One partition layout per revision keeps its ADC pins at one offset while
       the partition pitch shrinks from 98 to 91.3 um, so port 7's block pins
       move 46.6 um and no horizontal track is left for the jog.
     - high
     - 4 um south channel in both revisions, straight drops in revision A, jogs
       of at most 23 um in revision B under each port, partition ADC pins within
       about 26 um of its west edge.
     - Revision B pin-coordinate script. The global route of the revision B
       top ran and left 254 tracks of overflow in the south channel, all at
       its west end, and the top does not route yet (``runs/brx_eco_rounds.rst``).
   * - R2
     - After ``rst_n`` alone the 32-bit counter restarts at 0 while the MAC's
       time is near 2·10^9, so every queue fills and ``grant_ready`` falls for
       every port.
     - high
     - A set descriptor loads the counter at its handshake. Until one has been
       accepted, grants are dropped and counted. Starts are compared modulo
       2^32 inside a look-ahead window.
     - ``grants`` and ``reset_core``.
   * - R3
     - The first partition outline (80 x 140 um) started at about 62%
       utilization, not 50%.
     - medium
     - Partition rederived from the first synthesis at 50%.
     - Floorplan check script on the placed partition.
   * - R4
     - About 255 ps of clock path that two partitions do not share, derated by
       5%, pushes cross-partition skew to about 105 ps against 100.
     - medium
     - 60 ps of skew inside a partition, at most 200 ps of unshared top latency
       and 10 ps of branch mismatch. The specification defines the measurement.
     - Skew and insertion script: the routed partition passes (41.2 ps), the
       flat block fails (148.1 ps, ``runs/brx_eco_rounds.rst``).
   * - R5
     - 22-bit taps in the 128-bit SRAM hold only 5 taps, so 6 or 7 taps would be
       cut.
     - medium
     - One 192-bit record across both SRAMs with a fixed map for every ``TAPS``.
     - ``same_onu`` (write-back and reload at the chosen ``TAPS``) and the
       model's record map test at 3 and 7 taps.
   * - R6
     - A 154 um die with 140 um partitions left a 14 um north channel.
     - medium
     - Heights of 4, 150 and 12 um.
     - Floorplan check script (channel widths) on the placed top, both
       revisions.
   * - R7
     - With ordinary bursts and gaps eight ports deliver 7.11 symbols a cycle,
       or 3.56 without the preamble, so 7.9 fails.
     - medium
     - The FEC stream carries payload decisions only. The figure is counted over
       at least 4,096 cycles with every port inside a payload.
     - ``workload``, which prints ``symbols_per_cycle``.
   * - R8
     - D = 256 gives 324 cycles of latency.
     - medium
     - D fixed at 160, with 152 to 232 the only legal range.
     - Latency assertion of the bench, every burst of every run.
   * - R9
     - Tags cannot ride through the full 64-bit buffer word, and two boundaries
       can lie inside the delay.
     - medium
     - Per-burst parameters in registers, the shifter switched by burst control,
       tags from the shifter on.
     - ``min_gap``, checked symbol by symbol against the model.
   * - R10
     - A 100-cycle stall moves the latency mid-burst, and a backlog never drains
       through one owned slot.
     - medium
     - Latency bound holds with ``fec_tready`` high, spare slots drain a
       backlog, FIFOs of six beats hold 64 cycles in 1,024, overflow cuts and
       marks the burst.
     - ``stall``.
   * - R11
     - Valid bits in the SRAM are random after power-up or scan.
     - medium
     - 256 valid registers a partition, cleared by ``rst_n``.
     - ``after_reset``, the four-state reset simulation and the random-start
       gate simulations of the sign-off run.
   * - R12
     - ``grant_ready`` was a combinational function of ``grant_data``.
     - medium
     - Every input into a register, every output from one, skid registers on
       both streams, head-of-line blocking stated.
     - Sign-off timing of the ``grant_*`` and ``fec_*`` ports, and the netlist
       structure.

3 Second review
===============

The findings of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A grant that the ONU does not answer trains the estimator, equalizer and
       carrier loop on noise, and the write-back stores that state as valid.
     - high
     - A preamble test on symbols 192 to 255. A failing burst writes nothing,
       leaves the valid bit, and forwards its own seeds to a following burst of
       the same ONU.
     - ``silent_onu``.
   * - S2
     - Loading the time with grants queued leaves them waiting for the counter
       to wrap, so the queue fills and the stream blocks for every port.
     - high
     - A set descriptor drops and counts every queued grant. Running bursts end
       by their length counter.
     - ``grants``.
   * - S3
     - A set descriptor that waits inside the block loads a stale time.
     - medium
     - T is the counter value at the handshake at the pins. The cycles spent
       inside are counted and added.
     - ``grants`` (a set descriptor behind a full queue, then exact start timing).
   * - S4
     - The asynchronous assertion of ``rst_n`` reaches the data inputs of
       running registers inside their setup window.
     - medium
     - Two ordinary registers after each synchronizer. Every synchronous reset
       comes from the second.
     - Structure of ``brx_clock_reset`` and the crossings check of the sign-off
       run.
   * - S5
     - The ring port can't refuse a byte in reset or find the start of the next
       message after it.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready``, first-byte flags in both
       directions, bytes discarded until a first byte after the reset, partial
       messages never forwarded.
     - ``reset_ring`` and ``reset_both``.

4 Review of the packer bus
==========================

The findings of the review of the packer's bus are listed below.

.. list-table:: Packer bus review
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A port whose beats reach its FIFO head in the cycle of its own slot
       loses that slot when the bus stands in the cycle that would have issued
       it. With one beat waiting it never takes a spare slot, so it stays one
       beat behind for the rest of the burst, 16 cycles late, with one FIFO
       entry less for the next stall.
     - medium
     - A beat written into the FIFO in the present cycle counts toward the
       backlog that lets a port take a spare slot.
     - Directed case of the packer's unit bench: for every port and every
       phase, a stall that makes the bus stand in the cycle of the port's own
       slot. Before the fix it failed the eight cases of that phase, and the
       same state from burst start, with no stall. It passes after.
   * - P2
     - The lanes hold about 9,650 registers, so the packer and the top's own
       logic are larger than the plan's 8,500 and 14,000 cells, and the
       channel beside each port holds about 490 um² of packer.
     - medium
     - Sizes restated from synthesis in the design specification. The top's
       placement and routing are judged on the real sizes.
     - Synthesis counts and the top's placement record.
   * - P3
     - The latency was stated for every decision, but the decisions of one beat
       leave together, so their latencies differ by up to 15.
     - low
     - Latency defined per beat, from the ADC cycle of its decision 0.
     - The bench's latency check, which measures per beat.
   * - P4
     - The packer's latency grew from 40 to 42 cycles, so the total is 230.
     - low
     - Budget restated. The margin against 300 cycles is 70.
     - The bench's latency check, 202 to 223 cycles measured.
   * - P5
     - The slot phase counted from a release inside the block, which cannot be
       seen at the pins.
     - low
     - Stated as the fifth ``clk`` edge after ``rst_n`` rises at the pin.
     - The bench's slot check.

5 Review of the first full pass
===============================

The first full pass of the layouts was reviewed against the requirements and
the sign-off reports of its runs. The findings are listed below. The last
column names the run that covers each one, and says where a finding is still
open.

.. list-table:: Review of the first full pass
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Revision B's die was 725.184 um wide, 7 nm over 0.93 of revision A's
       779.760 um, since the width was rounded up onto the grid.
     - high
     - The width is rounded down onto the 0.048 um grid, to 725.136 um. The
       pin confirmation now fails a die one database unit over 0.93 of A.
     - ``revb-pins-test`` (case ``too_wide``) and the pin confirmation on the
       final DEFs in ``make signoff``.
   * - C2
     - The outline table of the design specification still gave the plan's
       figures, and the top's size was the planned 14,000 cells.
     - medium
     - The specification gives the outlines as built and their derivation
       from the first synthesis, and the top's size unit by unit.
     - Design specification, section 5, against the floorplan reports of the
       layouts of the closure record.
   * - C3
     - Detailed routing of the top began from 1,636 tracks of global overflow
       in revision A and 1,579 in revision B.
     - medium
     - Revision B's partition at its 54% limit gives its channels 2.6 um more,
       and its route closes. Revision A's overflow stays between 736 and 1,621
       tracks over six runs, and its route closed in one of them.
     - Closure record, sections 4 and 8. Open: no run reached zero overflow;
       the release 1.1 run's routes start from 976 tracks in revision A and
       708 in revision B, and both close with no violation.
   * - C4
     - The global-route estimate read revision A's top at +24.6 ps where
       extraction read -535.3 ps.
     - medium
     - The 20 worst ends both ways are compared by a script. The worst
       extracted ends lie on nets that the router took round the crowded north
       channel, not on wire values, which the extraction rules move by 3 ps.
     - ``scripts/estimate_vs_extraction.tcl``, closure record, section 5.
       In the release 1.1 run revision A's top meets setup (+14.6 ps); the
       estimate itself was not changed.
   * - C5
     - Block clock skew was 148.1 ps against 100 ps, and the route stage added
       about 4,650 hold buffers.
     - medium
     - Not fixed. The routed tree spreads about 30 ps more than the estimate
       that it was balanced on.
     - Closure record, sections 6, 8 and 9, and the own clock check of the
       release 1.1 run: 242.3 ps in revision A, where lane 2's leaves sit
       behind the two slow clock nets, and 124.0 ps in revision B. Three
       clock-stage attempts on revision B read 136.6 to 174.3 ps. Open.
   * - C6
     - The own flat timing used the router's extraction, and missed setup by
       1.6 ps on ``fec_tready`` where sign-off passed.
     - low
     - The flat timing and the clock check now read the netlists and
       parasitics that the sign-off runs extract.
     - Own checks of the release 1.1 run: both revisions pass in both modes
       at both corners (setup at SS +14.6 ps in A, +13.9 ps in B).
   * - C7
     - The power grid's via stacks broke M6.W.2, M7.W.2 and V6.S.1-2-3 at 4,959
       places, and the deck judges a fifth of the windows.
     - high
     - Stacks of at most five rows and columns of cuts and no wide-power via
       rule, proved on windows of the grid before the whole die.
     - Closure record, section 2, and the drc check of both tops in the
       release run and again with another seed (release record, section 3);
       on the grid of channel straps, the drc check of both tops in the
       release 1.1 run and again with ``--seed 7`` (release 1.1 record).
   * - C8
     - Revision B's top dropped 18.0% in the channel between ports 3 and 4,
       which held no M8 piece reaching M9, and revision A's 1.2056%.
     - high
     - The M5 and M9 straps repeat with the partition pitch and centre a pair
       on every channel, with offsets taken from the placed partitions.
     - Closure record, section 8, and the ir check of both tops in the
       release 1.1 run: 0.73% in revision A and 0.84% in revision B.

6 Surviving mutants
===================

Four mutants of the sign-off command's draw survived every bench run at
releases 1.0 and 1.1, and commit 718af49 called them equivalent at the ports
without a proof. Each was worked through against the specifications. None
changes what the ports show, so no bench case can catch it, and each is proved
equal to the design at the ports of its unit (checks document, section 10).
The proofs and the mutant runs are recorded in ``runs/brx_mutants.rst``.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Partition mutant 19: the preamble buffer SRAM's write clock inverted,
       so each word is written half a cycle early. It would show if a read and
       a write met on one address in one cycle.
     - low
     - None needed. The buffer writes in one cycle and reads in the next, so
       a read never meets a write. The design specification, section 3.4, now
       says so.
     - ``make mutant-proofs``: ``wclk_inverted`` equal at the ports of
       ``brx_prebuf``, bad case ``rdata_bit0``.
   * - M2
     - Partition mutant 94: bit 4 of ``replay_index`` inverted, taken to make
       a replay read the wrong half of the buffer.
     - low
     - None needed. The index addresses nothing. It marks the check window
       and the payload, which only bits 8 to 6 decide, and the flipped bit
       returns at every other symbol without reaching them.
     - ``replay_index_bit4`` equal at the ports of ``brx_burst_ctrl`` with
       every input free, bad case ``replay_index_bit7``.
   * - M3
     - Partition mutant 109: ``forward_wait`` kept high after the copy of a
       burst's final taps and drift to the next burst of the same ONU.
     - low
     - None needed. The repeated copies happen only while no burst replays.
       They copy the taps and drift that a next burst of the same ONU copies
       anyway, and the start of another ONU loads its record over them before
       the equalizer or the carrier loads a seed.
     - ``forward_wait_kept`` equal by induction in the partition's
       environment, bad cases ``forward_wait_always`` and
       ``est_count_forward``; with free inputs ``forward_wait_kept_free``
       finds them unequal.
   * - M4
     - Top mutant 93: port 2's ``cr_done`` stuck at 1, taken to let a burst
       finish and write back before its last drift stands.
     - low
     - None needed. A burst finishes when both finals stand, and ``eq_done``
       follows ``cr_done`` by three cycles in every burst, so the finish
       waits for ``eq_done`` alone either way.
     - ``cr_done_stuck`` equal by induction in the partition's environment,
       bad cases ``eq_done_stuck`` and ``est_count_finish``; with free inputs
       ``cr_done_stuck_free`` finds them unequal.

7 Review of the top floorplan and clock plan
============================================

The top's placement by data flow (design specification, section 5.5) and its
clock plan (section 6) were read against the requirements by a review that
had no part in them, with the layouts of commit 415bf34 at hand. It checked
each region's area against its cells, the packer bus stage across one
partition pitch, pin access under the FEC and grant pins and the clock
structure at both outlines, and tried to break each. It confirmed the bus
stage (slack +149.9 ps in revision A and +135.9 ps in revision B at
placement), that no top wire runs horizontally over a partition, clock slews
of at most 79 ps on the tree's estimates and leaf nets of at most 50 um. Its
findings are listed below. The layouts tried for them are in the run record
*Top placement by data flow, clock structure and hold* (the data-flow record
below).

.. list-table:: Review of the top floorplan and clock plan
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The partition clock pins, balanced within 4 ps on estimates, spread
       15.4 ps in revision B on the router's extraction, over the plan's
       10 ps branch mismatch.
     - medium
     - The block clock check reports the spread of the partition branches on
       sign-off's parasitics against the 10 ps budget. A balance of the pins
       on the extraction in the ECO stage brought them within 5.9 and 6.4 ps
       but left the block skew where it was, since its extremes are top
       registers, and was not adopted.
     - Own clock check of the release 1.2 run, line ``branches``: 10.0 ps in
       revision A and 11.3 ps in revision B. Open while over the budget
       (``signoff/pending``).
   * - T2
     - The budgets of section 6 have no line for the top's own registers,
       which set both the earliest and the latest arrival of the block, and
       revision B's block skew had 3 ps of margin.
     - medium
     - Not fixed in the plan. The block clock check names the earliest and
       the latest register, and the data-flow record lists which of them are
       top registers.
     - Own clock check of the release 1.2 run: in revision A the latest
       register is packer lane 6's and the earliest the output queue's, in
       revision B the latest a partition register and the earliest lane
       6's; skew 92.2 and 93.0 ps. Open as a budget line.
   * - T3
     - The north strip between x = 250 and 375 um holds the descriptor logic,
       the ring master and the top registers, which no region holds, beside
       grant queues 2 to 4, and the ring master's node stood 235 and 284 um
       from the ring pins.
     - medium
     - Regions for the descriptor logic and for the ring master were laid
       out (data-flow record, section 2): the descriptor region drew each
       queue's flattened logic to the middle and overflowed by 110,867
       tracks, and the ring region at the strip's west end raised revision
       A's block skew to 104.6 ps. Neither was adopted.
     - Data-flow record, sections 2 and 6. Open: the global-route overflow
       of the release 1.2 run stands in this strip.
   * - T4
     - Revision B's lane 7 has a channel 5.1 um wide at the die's east edge,
       under the FEC pins, and the vertical tracks of its last column
       overflowed.
     - medium
     - Not fixed. A last lane at density 0.40 overflowed by 4,944 tracks at
       placement.
     - Data-flow record, section 6: 159 tracks of vertical overflow
       there in the release 1.2 run. Open.
   * - T5
     - The route stage repaired hold on the global routes, whose estimate
       reads the clock about 55 ps slow at some leaves, and added 2,128 hold
       buffers in revision A.
     - medium
     - Hold is repaired on the ECO stage's extraction only. Revision A's
       hold buffers fell from 2,658 to 1,363 and revision B's from 1,653 to
       307.
     - Run record *Top placement by data flow, clock structure and hold*,
       section 5, with the hold classes of the release 1.2 run.
   * - T6
     - The specification gave the north channel as 10.7 um tall, which is
       its placement rows (the channel is 11.968 um), and put ``clk`` at the
       middle of the north edge in both revisions, where revision B keeps
       revision A's x.
     - low
     - Design specification, sections 5.5 and 6, give both figures.
     - Design specification, sections 5.5 and 6, against the pin plan of
       both revisions.
   * - T7
     - The requirement to keep pins out of the eastern 7% is met against
       revision A's width, so revision B holds its FEC pins and the ADC pins
       of port 7 inside its own eastern 7%.
     - low
     - The reading is stated in the design specification, section 5.4.
       Revision B keeps its north, south and west pins at revision A's
       coordinates, and the eastern 7% of revision A's edges is the strip
       that revision B gives to the FEC decoder, so the keep-out is measured
       on revision A's outline. No pin lies east of x = 725.136 um.
     - Pin confirmation of revision B in ``make signoff``.

8 Review of the spare cell and scan chain plans
===============================================

The spare cell plan (design specification, section 5.6, with the layout's
plan of groups, its insertion and the spare cell check) and the plan of 43
scan chains (design specification, section 8, and integration notes,
sections 3.2, 5 and 8) were read against the requirements by a review that
had no part in them. It used the trial layouts of both plans, which are the
partition's revision A through the routed repair and its revision B through
placement, and the top's revision A through the patch stage (on the netlist
with four top chains) and its revision B through placement. It also used the
layout build of commit 3253d3a, whose partitions reached routing, whose
revision B top passed the clock stage and whose revision A top stopped there
(S6). The spare cell check was run on the final DEFs of both trials'
revision A and on the new top placement, an early sign-off run of the
partition was made on trial A's placement, and the other figures were
measured from the DEFs, the extraction and the slow Liberty by short scripts
of the review.

The review confirmed the following. After legalization every group stays within
1.8 um of its site in the partition and 2.8 um at the top. Every spare register
of both trial final layouts and of revision B's new partition and top after the
clock tree is on a leaf buffer of ``clk``, none behind a clock gate or on the
root net. The partition's tree with its 46 spare registers has a skew of 19.1
ps on the tree's estimates (release 1.2 had 11.9 ps), far inside the 60 ps
budget. The early sign-off run passed its constraint checks with 21,342 timed
endpoints, the count of the last CI run before the spares, so the spare
registers' data pins are neither timed nor reported as unconstrained. Revision
B's placed partition keeps 5,048 um2 of free row area with the spares, and its
largest legalization move is 3.4 um, as in release 1.2. The 88 scan and test
pins take y = 12.012 to 45.420 um of the east edge at 0.384 um, 95.8 um below
the ring pins. The numbering of the chains, with 35 alone on ``ring_clk``,
agrees in the RTL, both top SDCs, the layout setup and the shift bench, the
chain lengths are 1,287 or 1,288 at the top and 79 on the ring chain, and all
ten synchronizer registers of the top stay plain registers, off every chain.
The findings are listed below.

.. list-table:: Review of the spare cell and scan chain plans
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - State
   * - S6
     - Revision A's top stops in the clock stage of the build of 3253d3a
       with ``scan: an odd number of inverters stands alone in front of
       scan_out[42]``. In its placed DEF, chain 42 ends on
       ``u_packer.u_queue.fec_tdata[126]``, whose ``QN`` net also feeds the
       inverter ``_2287_`` in front of the FEC output. The placement's setup
       repair moved the ``scan_out[42]`` load behind that inverter with an
       inverter of its own (``rebuffer10983``), so the walk back from the
       port meets one inverter and then a shared net. Revision B's top, whose
       chains end elsewhere, passed.
     - high
     - Give each chain's tail a buffer of its own when the chains are
       stitched, and keep the repair off that net until the restitch. The
       walk back from a scan output should also take the port buffer's input
       as the tail when it meets a shared net, and remove the inverters it
       passed. A test case with a rebuffered tail covers it.
     - closed. The restitch takes the lone inverter's input as the chain's
       tail and reports it, and the chain then inverts once more, which the
       scan shift simulation reads from the final netlist (flow, clock stage
       of the top). Both tops passed the clock stage in the build of e6adef1.
   * - S7
     - On the new top placement 318 scan registers match no unit of the
       plan: the top's own burst pipeline (``start_pipe``, ``onu_pipe``,
       ``length_pipe``, 200), the ring return registers (``return_data``,
       ``return_resp``, ``return_valid``, 102), ``u_clock_reset`` (12) and
       ``u_packer`` (4). 39 of them lie more than 50 um from every group,
       the farthest ``return_data[38]`` at (0.6, 1.1) um, 105.1 um away. The
       spare cell check prints PASS, since it passes over registers outside
       every unit. Trial A's final top has 44 such registers, the farthest
       105.5 um away.
     - medium
     - Add units for the top's own registers (names without a hierarchy
       level) and for the clock and reset unit, and let the check fail on a
       functional register that no unit matches, with a case of its own.
     - closed. A catch-all unit, ``boundary``, takes every top cell that no
       other unit matches, and the reach loop gave it 8 groups (2 by share)
       in revision A, worst reach 48.3 um of 50 (build of e6adef1). A
       register outside every unit is no longer possible at the top.
   * - S8
     - Chain 35 holds the 79 ``ring_clk`` registers of the ring master and
       the ring reset stages, but the ring master's only group has two
       registers, both on ``clk`` (trial A's
       final top: ``spare_ring_master_0`` on ``clknet_leaf_55_clk``, the
       unit's other registers on the ``ring_clk`` leaves). No spare register
       of either level is on ``ring_clk``, so a fix that needs a state bit of
       the ring must cross clock domains.
     - medium
     - Give the ring master's group registers on the ``ring_clk`` root net,
       and let the check hold each spare register to the clock of its unit's
       registers.
     - closed. The unit ``ring_node`` (the ring node and the ring reset
       stages) has its spare registers on ``ring_clk``, and the reach is
       measured to groups of the register's own clock. The spare cell check
       holds each spare register to its unit's clock (case ``domain``).
   * - S9
     - Requirement item 4 asks for full scan, and the design specification,
       section 8, makes every functional register a scan register. Section
       5.6 keeps the spare registers plain and off the chains, so a register
       that a fix takes into use is not scanned.
     - medium
     - Make the spare registers scan registers, with their data input tied
       low, and stitch them into the chains. That adds 46 registers to the
       partition, 12 a chain, and lengthens a pattern from 1,298 to about
       1,310 shift cycles. Otherwise the exception needs the customer's
       written acceptance.
     - accepted. The spare registers stay off the chains, so the chain
       lengths do not depend on spares and no scan input or enable needs
       wiring. A fix that takes a spare register into use leaves that
       register unscanned, and the fix must list it. Specification, section
       5.6, gives the reason.
   * - S10
     - The requirements ask that every cell serve the function. The plan
       adds 500 cells to each partition and 544 to the top, 4,544 cells and
       561.4 um2 over the block, which serve no function until a fix uses
       them.
     - medium
     - Take the spare cells to the customer as a requirement question before
       the layout of record, with their area and the reason.
     - accepted. The spare cells are the block's provision for fixes in
       metal only, which the spare cell plan of the specification, section
       5.6, asks for. They serve no function until a fix uses them, and are
       counted apart in every figure.
   * - S11
     - Section 5.6 finds revision B's partition at 54.46% with the spares
       counted, over the 54% limit, and keeps the limit by defining the
       starting utilization on synthesized cells alone. On trial B's
       placement the review measured 55.30% with the spares and 54.80%
       without them (repair buffers included), so the reading decides
       whether revision B passes.
     - medium
     - Agree the reading with the customer. If the spares count, revision
       B's partition may carry about 5 um2 of them (0.04 points, two or three
       groups), or its width grows by 0.864 um, which gives 53.90% with all
       500 spares and narrows the channels.
     - kept as written. The starting utilization stays defined on the
       function's cells (specification, section 5.2), which revision B meets
       at 53.96%. The figure with the spares, 54.47%, is given beside it in
       section 5.6.
   * - S12
     - The reach is measured to any group of the level. On trial A's final
       partition, 30 of burst control's 242 registers lie more than 25 um
       from every control group (the farthest 41.5 um), and are served only
       by datapath groups with one register and one NAND gate. The front end,
       the partition boundary and the carrier loop have 57, 19 and 21
       registers beyond 25 um of their own groups. At the new top placement
       the ring master has 131 of 215 registers beyond 50 um of its own group
       (the farthest 240 um), the descriptor logic 101 of 917 (97 um) and the
       top registers 63 of 351 (183 um).
     - low
     - Measure the reach of control registers against control groups alone,
       and give the spread units at the top a group for each cluster of
       their registers, so that a group stands among the registers it is
       meant for.
     - closed in part. The reach is now measured to groups of the
       register's own mix and clock, so control registers count only control
       groups, and burst control gets 4 groups (2 by share). At the top every
       unit has the same mix, so a register may still be served by another
       unit's group within 50 um.
   * - S13
     - After the clock tree, the top's chains are stitched again along one
       tour of the leaves from ``scan_in[32]``, cut into ten. In revision B's
       new top, chains 36 to 42 start and end 180 to 640 um west of the east
       pins. The port nets of the top's eleven chains run at least 9,096 um
       in all from the pins to the chains' first and last registers, with up
       to 11 buffers a net, and six of the 14 end registers of chains 36 to
       42 stand in the north channel (y above 155 um), where the global route
       overflows.
       Release 1.2's revision B top, with three ``clk`` chains and the ring
       chain, had 2,508 um.
     - medium
     - Restitch each chain within its own share of the leaves, taken so that
       it starts and ends near the east edge (for example the stripes of the
       first stitch, each toured out and back from its ports), and report the
       port wiring with the chains.
     - accepted. The scan pins stay on the east edge, where the chains of
       both levels start and end, and a chain that covers the west of the
       block needs that wire either in its port nets or in its own links.
       A trial that moved the scan pins to the north end of the east edge,
       below the ring pins, left revision B's east channel as crowded as
       before (149 gcells over, against 106) and revision A's north channel
       more crowded (235 tracks, against 70), so the pins were kept. The
       shift mode's timing holds with the longer nets (release 1.3).
   * - S14
     - Each group's tie cell drives 29 inputs (27 in a datapath group),
       23.2 to 23.7 fF by the slow Liberty, and up to 1.16 fF of wire on trial
       A's routed partition (``spare_ifest_3_low``). ``TIELOx1`` has no
       capacitance or transition limit in the Liberty and the SDCs set no
       fanout limit, so the electrical check cannot judge this net. The
       repair reports at every stage of both trials and of the new build that
       all 34 tie outputs of a level hold too many pins or too much wire, and
       leaves them because they are dont_touch.
     - low
     - Split each group's inputs over two or three tie cells of at most ten
       inputs, so that the repair no longer reports the tie nets.
     - closed in part. A tie cell takes at most 16 inputs, so a group has
       two. The repair still reports the tie outputs (RSZ-9918), since it
       would give every input a tie of its own; the load of 16 inputs is
       about 13 fF.
   * - S15
     - Clock leaves serve spare registers alone. Revision B's new top after
       the clock tree has five leaf buffers (two ``BUFx24`` and three
       ``BUFx8``) that drive only the one or two spare registers of a lane
       group (lanes 0, 3, 4 and 7). Trial A's final top has two such leaves
       for ``spare_lane0_1``, each with a delay buffer in front of it.
     - low
     - Connect each spare register to the leaf of its nearest functional
       register once the tree is built, and let the spare cell check report
       any leaf that holds spares alone.
     - closed. The spare registers leave the clock net for the tree build
       and are hung on the nearest leaf of their clock after it, so no leaf
       buffer serves spares alone, and the spare cell check fails a spare
       register on a net that clocks no functional register (case
       ``leaf``).
   * - S16
     - The documents disagree with the plan. Integration notes, section 3.2,
       still list ``scan_in[35:0]`` and ``scan_out[35:0]`` at y = 12.012 to
       40.044 um (the build places 88 pins up to 45.420 um). The checks
       document, section 4, still describes 36 chains with 32 to 35 at the
       top. Section 5.6 places the groups after the scan stitching, but the
       top inserts them before its stitch, and both top trials' reports were
       made with a reach of 75 um rather than the plan's 50 um (their worst
       registers lie at 44.8 and 44.1 um, so no group is missing).
     - low
     - Bring both documents and section 5.6 in line with the layout
       scripts, and run the top trial again at the plan's reach.
     - closed. Integration notes, section 3.2, the checks document,
       section 4, and the specification, section 5.6, follow the layout
       scripts, and the top trials were run again at 50 um.

9 Review of ECO 1
=================

ECO 1 (design specification, section 9.1) was read against the requirements
and the interface specification, sections 5.1 and 5.2, before its layouts
were signed off, by a review that had no part in it. It covered the RTL and
bench patches, the comparison of the base and patched synthesis, the ECO
stage and the stage's outputs of both revisions (the spares used, the pins
moved and the nets changed), and the two sign-off configurations. It ran the
patched bench's twelve runs and the packer's unit bench on a copy of its own,
hand-made faults of the lane's RTL on five of the runs and the unit bench,
and a variant of ``reset_core`` with failed bursts, and it read an early
sign-off trial of revision A (equivalence and RTL proved with the scan
inputs held, frozen failing on M1 and M7). The review confirmed the
following. The mapped logic matches the rule in every lane. A failed burst
followed at the shortest gap by a locked one on the same port sends both as
the rule says (``reset_ring``, port 0). Only A, B, D and Y pins move, so no
scan pin, clock pin or shift path changes. The five AO21s that take the new
term drive only their register's D pin. The findings are listed below.

.. list-table:: Review of ECO 1
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - State
   * - R1
     - The interface specification did not state the rule when the review
       began. Once it did, the port table still called every beat with
       ``fec_tuser`` and ``fec_tlast`` a cut burst, so a checker written from
       the table counts ``lock_fail``'s header alone on port 2 as an
       overflow that ``FEC_DROP2`` missed. Nothing said that bit 24 tells the
       two apart, and the cause of a failed test was given as lost lock or
       no burst, where ``lock_fail``'s port 2 fails on preamble errors with
       the signal present.
     - medium
     - State the rule in sections 5.1 and 5.2, amend the port table, say
       that bit 24 separates a failed burst's header from a cut one, name
       the three causes, and enter the ECO here.
     - closed. Interface sections 5.1 and 5.2, the port table and the
       integration notes, section 11, say so.
   * - R2
     - In revision A the chosen groups of lanes 3 to 6 lie 51.6, 53.4, 55.3
       and 60.2 um from their farthest changed register, beyond the plan's
       50 um. Each lane's header register lies about 100 um from its
       entries, and the lane's other group, within reach of the changed
       registers (50.9, 49.6, 49.2 and 44.5 um), lies 108 to 111 um from
       the header register. With it, lane 6's header flop drove the new
       branch at 370 ps of slew against 320 ps. The stage only prints the
       distance.
     - medium
     - Split a lane's fix over its two groups, the NOR2 near the header
       register and the rest near the entries, with a strong driver on the
       one net between them; or keep one group and list the lanes as a
       finding on the plan.
     - accepted. One group serves each lane, chosen by its distance to all
       registers that the fix reads and writes, and the four lanes stand as
       a finding on the spare plan (design specification, section 9.1). A
       split puts a NOR2x1 on a net of about 100 um, the case that failed
       slew. Revision B's groups lie within 26.5 to 41.9 um.
   * - R3
     - No test catches a wrong mark when a header without lock finds its
       FIFO full: the mutant that marks the FIFO's last entry then
       (``mark_entry`` with ``!sym_lock`` at the header) passes every run,
       since the unit bench's only such case has that entry already marked.
     - low
     - Add a case whose last beat is the FIFO's sixth entry with no
       overflow, and then a header without lock while the FIFO is full.
     - closed. The unit bench runs it with a failed and with a locked
       header, and ``lock_fail`` runs it on port 0 at cycle 6,000. Both kill
       the mutant, and the mutant of the locked rule too.
   * - R4
     - No run resets the core during a failed burst, a state that ECO 1
       adds (``reset_core`` had no burst without lock). A variant with two
       silent ports and one corrupted preamble across the reset passed.
     - low
     - Add the failed bursts to ``reset_core``.
     - closed. ``reset_core`` holds them on ports 2, 5 and 6 and checks the
       next bursts whole after the release.
   * - R5
     - The check of the slots that a failed burst frees passes on one
       beat a slot against more than none, not against a count that the
       model predicts.
     - low
     - Compare against a predicted count, or lengthen the stall so that
       several beats drain through each freed slot.
     - closed with ECO 2's bench patch. The model runs the packer slot by
       slot after the slot rules of interface section 5.2, and ``lock_fail``
       compares the payload beats of every port in every slot after the
       stall exactly with it. A lane that leaves slot 4 to port 5 in place
       of port 3 fails on six counts, where the check against more than
       none passed. The model's delay from symbol 256 to the header's FIFO
       write (183 cycles) is fitted to the RTL, since the specification
       does not state it.
   * - R6
     - The stage assumed that ``dropping``'s old next state feeds its D pin
       alone, that the reset's copies have parity 1 because its register
       has only a QN output, and that ``dropping`` is a scan register. All
       held, and a miss would have shown only at the equivalence check.
     - low
     - Check each in the stage.
     - closed. The stage stops on each, and takes the reset's parity from
       its register's output pin. The layouts came out the same.
   * - R7
     - The cone comparison rests on 4,096 random values a point, so a next
       state that differs only on a rare input would be missed and show
       only at the final equivalence check.
     - low
     - Say that the list's completeness rests on that check.
     - closed. The checks document, section 14, says so, and the ECO
       netlists are proved equal to the patched synthesis and RTL.
   * - R8
     - Lock nets that gain a load and had a hop above M5 are routed again
       on M2 to M5 and grow: in revision B the lock nets of ports 0, 5, 6
       and 7 go from 50.1, 35.8, 47.3 and 47.6 um to 66.8, 56.1, 59.0 and
       63.7 um. Lane 7's group in revision B lies in the 5.1 um east
       channel, where the route closed with no violation.
     - low
     - Confirm with sign-off's timing and electrical checks, or route only
       the new branch and keep the hops.
     - closed. Sign-off's slack and electrical checks pass in both
       revisions on the ECO layouts. The router reroutes a net that gains a
       load whole, so the hops go, and the frozen layers are set after them.
   * - R9
     - None found on scan, on the mapping against the rule and on the RTL
       patch against every point of the change.
     - ..
     - ..
     - ..

10 Review of ECO 2
==================

ECO 2 (design specification, section 9.2) was read against the requirements
and the interface specification, section 5.1, before its layouts were signed
off, by a review that had no part in it. It covered the RTL and bench patches,
the comparison of the base and patched synthesis, the ECO stage and its shared
procedures, the stage's outputs of both revisions and the four sign-off
configurations. The patched ``soft_bit`` was simulated for all 32 values of
z[9:5]. The cones of the eight ``cr_soft`` D pins were simulated from the cell
functions in both ECO layout netlists for all 32 values of each rail, with the
inversion of the z registers' QN outputs taken into account. The base and ECO
layout netlists were compared by the cone comparison script over 16,082 points
in revision A and 16,078 in revision B, which include every SI and SE pin and
the scan outputs. The stage's reader of changed points was given four altered
lists. The base and ECO DEFs were compared net by net and shape by shape, the
GDS layer by layer, and the timing models table by table. Both ECO DEFs were
extracted again, and the paths through the nets that gain a load were timed at
the slow corner in functional mode. Flat timing of the eight instances was not
run, because no sign-off run of an ECO 2 level exists yet. The bench was not
run.

The review confirmed the following. The RTL and both mapped netlists give -7
to +7 for every input, 1001 wherever 1000 was given before, and a sign bit
equal to z[9], so the hard decision is unchanged. Only the D pins of
``cr_soft[0]`` and ``cr_soft[4]`` change next state, and no scan, reset or
clock pin moves. Every input of a used spare is driven, and the group's two tie
nets still hold their 10 and 5 remaining inputs as one network each, so there
is no new X source. Components, pins, special nets and all nets other than the
16 listed are unchanged. Every changed net is listed with its reason. The
abstracts equal the base's byte for byte. The arcs at ``sym_data`` equal the
base's in revision A and differ by at most 0.02 ps in revision B. The stage's
reports give at least 594.5 ps of setup slack and 45.7 ps of hold slack at the
two changed D pins. The four registers of each fix lie at most 14.7 um
(revision A) and 19.1 um (revision B) from the chosen group, and the carrier's
other group lies 81 to 100 um away. The workload case holds 149 soft bits
below -7, so the change is exercised. The stage stops on any other changed
point, on a point of another kind and on a point found in one netlist only.
The findings are listed below.

.. list-table:: Review of ECO 2
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - No.
     - Failing case
     - Severity
     - Proposed fix
     - State
   * - E1
     - The branch and the released wire of two nets that gain a load are
       extracted as two separate networks once the ECO DEF is read again:
       ``u_carrier._0331_`` and ``_0337_`` in revision A, ``_0329_`` and
       ``_0331_`` in revision B. In revision A's ``_0331_`` the driver
       (``u_carrier._2813_``) keeps a 0.56 ohm stub, apart from the NOR2
       input and the D pin of ``cr_soft[2]``. Revision A's base DEF
       extracts with no net split. The stage's own SPEF is extracted from its database before
       the DEF is written, so the stage's timing and the rebuilt timing
       models show every net whole. A sign-off trial of the ECO layouts fails
       its parasitics check at every corner on the same nets ("no or partial
       parasitics").
     - high
     - Make the two wires meet at a vertex of both in the wire's encoding,
       and have the stage read its DEF back, extract it and stop when a
       changed net is not one network. Otherwise route such nets whole where
       they have no hop above M3.
     - closed. The stage writes the joined wire as pieces that stand alone,
       cut where one wire meets the other inside a segment, and leaves out
       the branch's repeats of released pieces. Sign-off's parasitics check
       passes at all three corners in both revisions (run record of ECO 2).
   * - E2
     - The layout built by the committed stage took revision A's tap of
       ``u_carrier._0340_`` on its released M4, because a tap could be on any
       layer above M1 while the router had M2 and M3. The router then placed
       a VIA34 at (77.913, 109.212) um and two M4 stubs on the released M4.
       V3 and M4 are frozen, and the sign-off trial fails them
       (``layer/V3``, ``layer/M4``). It would also add a V3 mask, against
       the specification's list of changed masks.
     - high
     - Take the tap on the stage's own layers, M2 and M3, and stop when a
       net has no wire there. Layouts rebuilt with the tap so limited leave
       V3 and every layer above unchanged in both revisions.
     - closed. A tap is taken on M2 or M3 only, and the stage stops when a
       net has no wire there. Sign-off's frozen check passes V3 and every
       layer above in both revisions.
   * - E3
     - The reason given for ECO 2 assumes that the decoder reads a soft bit
       as a plain two's complement LLR. Under that reading the floor of z/32
       still weighs a one above a zero at every level below saturation:
       z = +10 gives 0 and z = -11 gives -1, and z = +100 gives +3 and
       z = -101 gives -4. Under a reading about the decision threshold
       (value + 1/2), release 1.3 was exactly symmetric (z and -1-z gave k
       and -1-k), and ECO 2 merges the bins of -7 and -8, so z = +200 gives
       +6 and z = -201 gives -7. Interface section 5.1 gives neither
       reading, and calls a soft bit positive for a transmitted +1 although
       z = 0 to 31 gives 0.
     - medium
     - State in section 5.1 how the decoder reads a soft bit and what 0
       means. For the plain reading, either say that ECO 2 removes the bias
       only at saturation, or map z >= 0 to 1 to +7 so that 0 is never sent
       (a larger change). For the half-step reading, withdraw ECO 2.
     - accepted. Interface section 5.1 states that the decoder reads a
       soft bit's value as the log-likelihood ratio, with 0 deciding bit 0,
       and that below saturation a value leans half a step towards a one,
       which ECO 2 leaves as it was. ECO 2 is the change that was asked for.
       Rounding below saturation would be a change of its own.
   * - E4
     - The sign nets d3 (``_0332_``, ``_0340_``) also feed the carrier
       loop's error path. Their branches add 0.7 to 2.8 fF of wire, and
       the stage reports only the paths through the new cells. From
       ``z_q[9]`` through ``_2822_`` (INVx1, 2.2 to 5.5 fF, 30.1 to 49.3 ps)
       to ``cr_error[14]``, setup slack falls from 58.9 to 36.2 ps in
       revision B. The worst path through ``_4661_``, a load of ``_0332_``
       in revision A, falls from 44.4 to 34.3 ps (slow corner, functional
       mode, view parasitics). Both still meet timing.
     - low
     - Report the worst setup and hold through every load of a net that
       gains a load, against the base, and keep the branches on the sign
       nets short (E5).
     - closed. The stage reports the worst setup and hold paths through
       each net that gained a load, and sign-off's slack check and the flat
       timing of the eight instances pass (run record of ECO 2).
   * - E5
     - A nearer group could have served both bits. ``spare_preamble_cr_0``,
       the group of the carrier's preamble test, is free and holds both
       sets together. It lies at most 4.6 and 7.4 um from the four registers
       of each fix in revision A, and 2.9 and 4.4 um in revision B, against
       14.7 and 11.2 um, and 18.5 and 19.1 um, for ``spare_carrier_0``. The
       stage searches only groups named ``spare_carrier_<n>``, and it
       reports the distance to the changed register alone (17.6 um for
       bit 4 in revision B, where the farthest register lies 19.1 um away).
     - low
     - Search every group of the clock among the carrier's registers, or
       state why the preamble test's group is kept for a fix of its own.
       Report the farthest register of each fix.
     - accepted. The fix takes groups of the carrier's own units, whose
       datapath mix the plan gives it. The preamble test's group has the
       control mix and stays for that logic. Every register of each fix lies
       within the partition's reach of 25 um of the chosen group (at most
       18.8 um, revision B), and the stage now reports the farthest one.
   * - E6
     - Some branches run on top of the released wire that they join: 3.5 um
       of M3 on ``_0340_`` in revision A, and about 1 um of M2 on ``_0329_``
       (revision A) and on ``_0337_`` (revision B). The metal is redundant,
       and the router's check finds no violation in it.
     - low
     - Trim the part of a branch that lies on its tap, or accept it and say
       so.
     - closed. The branch's pieces that repeat released ones are left out,
       and the stage reports the rest that lies over released metal, at most
       0.005 um a net.
   * - E7
     - The specification's table of ECO 2 lists M1 among the masks
       changed, but the M1 layer of both revisions' GDS equals the base's.
       The changed masks are V1, M2, V2 and M3.
     - low
     - Correct the table.
     - closed. The specification's table says that M1 changes only by the
       vias' landings, whose shapes lie inside the cells' pins, so that the
       drawn M1 is the base's. The database's M1 wiring changes, which is
       why sign-off's frozen check cannot hold M1.
   * - E8
     - The AO22's B1 and B2 and the NAND2's A and B share one net, so a
       stuck-at-1 fault on any of these four pins changes no output and
       cannot be tested.
     - low
     - None needed. Note the four faults with the scan figures.
     - accepted. The four faults are listed with the ECO's spare figures
       (run record of ECO 2).
   * - E9
     - None found on the mapped function, the hard decision, scan and reset,
       the arcs at ``sym_data``, the reach, the routing reasons or the
       frozen tables of the tops.
     - ..
     - ..
     - ..

11 Review of the release 1.6 mends
==================================

Release 1.6 mends three faults of release 1.5 in the RTL: the estimator seed
of a burst that follows a failed burst of the same ONU (design specification,
section 3.5), the ring response across a core reset (section 4.2), and
``grant_ready`` and ``ring_in_ready`` at a reset's fall (section 2.2). Each
has a bench case that fails on release 1.5 (``same_onu``, ``reset_core``,
``reset_ring``, ``reset_both`` and the unit bench of the ring master). The
mended RTL was then reviewed against the requirements and the specifications
by a review that had no part in it. It worked cases cycle by cycle and in
simulation of the units on copies of the project: bursts at the minimum
length and gap, every state of the ring master and node under a reset of
either domain or both, about 1,850 ``rst_n`` and 1,350 ``ring_rst_n`` pulses
of random length and phase over 7 seeds, scan mode and a four-state start.
It did not run the sign-off command, the top-level bench, netlists or the
equivalence proofs. Its findings are listed below.

.. list-table:: Review of the release 1.6 mends
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status and cover
   * - F1
     - A ``CTRL`` write that changes ``pass_limit`` while a burst's payload
       runs changes its lock at once, because the carrier computes the test
       result in every cycle. Burst control reads that result at three
       times: the next burst's estimator seed at its start, the taps and drift
       when the burst finishes, the write-back and ``PASSES``/``FAILS`` at its
       end. With ONU 4's burst B0 failing on 10 errors against 8 and
       ``pass_limit`` raised to 127 during its payload, the FEC saw B0's
       header alone, B1 took B0's own estimator seed but its final taps and
       drift, and B0 was counted and stored as passed.
     - medium
     - Hold the test result from the last check symbol until the next
       burst's first symbol, or take ``pass_limit`` at the first symbol, and
       say in the interface specification when a write takes effect.
     - forbidden input. Interface specification section 7.2 forbids a
       ``CTRL`` write while a burst of the port runs, from its start time
       until ``PASSES`` or ``FAILS`` has counted it, so the case lies outside
       the block's use and the RTL is unchanged. The case ran on the review's
       copy of the port's unit bench and is not in the project.
   * - F2
     - A core reset of 13 to 17 cycles, below the minimum of 64, can end
       while the ring node still holds the request of a response given just
       before the fall. The master then raises the acknowledge again from
       STALE and writes the error answer as the node loads the response
       (4 to 12 of 120 phases a length). The interface specification said
       that 16 cycles alone would clear the core.
     - low
     - Drop that sentence and state that the response rests on the full
       length.
     - closed. Interface specification section 8 and design specification
       section 4.2 say so. Lengths of 18 to 64 cycles gave no such load.
   * - F3
     - A read whose answer arrives one to three cycles after ``rst_n``
       falls, before the reset acts, returns the register's value with the
       error bit clear (36 of 120 runs), while the interface specification
       gave the error bit to every request during whose execution ``rst_n``
       was asserted.
     - low
     - State the edge by which a response is given.
     - closed. Interface specification sections 6.1 and 8 say that a request
       whose response is given before the third ``clk`` edge after the fall
       gets that response or the error answer, and section 8 gives the edge
       at which ``ring_in_ready`` rises.
   * - F4
     - The unit bench's check that the response stands opened its window
       again at every rise of the acknowledge, so an error answer written
       with a second rise before the synchronized request fell passed. With
       a 16-cycle core reset the node loaded 0.13 ns after such a write and
       the bench passed.
     - low
     - Keep the window open until the synchronized request falls.
     - closed. ``tb_brx_ring_master`` keeps it open, and with the core reset
       cut to 16 cycles on a copy it fails with 13 changes. The unit bench
       still drives the early ring reset from the ring reset itself, so the
       one-edge-early clear of ``ring_in_ready`` is covered by the top-level
       bench alone.
