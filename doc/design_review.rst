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
Each finding was accepted, and the
plan and the specifications were changed as listed. The last column names the
bench run, script or layout run that shows the case. A run name such as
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
