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
P5. Each finding was accepted, and the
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
