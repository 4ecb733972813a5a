..
   ----------------------------------------------------------------------------
   checks.rst : the project's own checks beside sign-off
   ----------------------------------------------------------------------------

===================================
Conegliano-BRX own checks
===================================

1 Checks
========

The sign-off command judges the testbench, equivalence, crossings, timing per
level, the layout and the decks. The checks below cover the rest. Each exits
non-zero on a miss and on any input that it cannot read or that leaves it
nothing to measure, so a check that cannot run fails. The checks, their inputs
and their limits are listed below.

.. table:: Own checks

   ========================  ============================  ================================  =========================
   Check                     Run by                        Reads                             Limit
   ========================  ============================  ================================  =========================
   unit benches              ``make unit``                 ``tb/unit/tb_*.sv``, RTL,         every bench passes
                                                           generated vectors
   four-state reset          ``make reset-x``              RTL, or the top and partition     no unknown control output
                                                           netlists                          after reset
   scan shift                ``make scan-shift``           top and partition netlists        every chain shifts at its
                                                                                             traced length
   SLVT share                ``scripts/slvt_share.py``     one netlist a level               32% of standard cells
   clock insertion, skew     ``scripts/clock_tree.tcl``    netlist and SPEF, or LEF and DEF  see section 6
   flat timing               ``scripts/flat_timing.tcl``   top and partition netlists and    no negative slack
                                                           SPEFs, both SDCs
   revision B outline, pins  ``scripts/revb_pins.py``      DEFs of revisions A and B         see section 8
   floorplan and scan        ``check_floorplan.py``        a placed or final DEF and the     see the description of
                                                           layout settings                   the layout scripts
   lint                      ``make lint``                 RTL and benches                   no warning
   ========================  ============================  ================================  =========================

The make targets are defined in ``tools/sim.mk``. The two Tcl scripts run in
``sta`` or ``openroad``, and take their inputs from the environment.
``make own-checks`` runs every check above but the unit benches and lint on
the final layouts of both revisions (``own-A``, ``own-B``): the four-state
reset simulation and the scan shift simulation of both final netlists, the
SLVT share of each level, clock
insertion and skew of the partition and of the block, flat timing, the
floorplan check of each level and the revision B pin check. ``make signoff``
runs it after the sign-off runs. A target stops at its first failing check.

2 Unit benches
==============

``make unit`` builds and runs every bench in ``tb/unit/`` in the simulator,
four-state, with seed 1. The benches of the front end, the IF estimator and
the shifter read the vectors of the acquisition model, and the equalizer and
carrier bench reads those of its own generator at the ``TAPS`` of the shared
package. Vectors are generated once into ``build/sim/vectors/`` and again when
a generator or its model changes. Every bench runs even after another has
failed, and the target fails if any bench fails. A bench fails on its exit
code, on a time-out of 600 s, and on a vector file that the simulator could
not open, because such a bench can otherwise end with nothing compared.

The last run took 2 s for twelve benches, none over 0.2 s.

3 Four-state reset simulation
=============================

``tb/reset_x_tb.sv`` instantiates ``brx`` and starts it from power-up with
every register unknown. Every data input (ADC buses, ``grant_data``,
``ring_in_data``, ``scan_in``) stays unknown for the whole run, so that a
control output cannot hide an unknown that comes from data. The valid and ready
inputs are known, ``fec_tready`` and ``ring_out_ready`` high, and scan is off.
The run goes through three resets, each at its minimum length:

.. table:: Reset sequence

   =====  ==============================================  =====================
   Step   Resets                                          Checked after it
   =====  ==============================================  =====================
   1      ``rst_n`` for 16 ``clk``, ``ring_rst_n`` for    1,000 ``clk`` cycles
          8 ``ring_clk``, together from power-up
   2      ``rst_n`` alone                                 300 ``clk`` cycles
   3      ``ring_rst_n`` alone                            300 ``clk`` cycles
   =====  ==============================================  =====================

From the release of both resets in step 1 to the end, the outputs listed below
are sampled at every falling edge of their clock and must never be unknown.
The partition outputs are reached through the partitions' ports, which a
netlist keeps.

.. table:: Sampled outputs

   ============  ================================================================
   Clock         Outputs
   ============  ================================================================
   ``clk``       ``grant_ready``, ``fec_tvalid``, ``fec_tlast``, ``fec_tuser``,
                 ``fec_tkeep``, ``fec_tid``, and of every partition
                 ``sym_valid``, ``sym_first``, ``sym_last``, ``reg_out_valid``
   ``ring_clk``  ``ring_in_ready``, ``ring_out_valid``, ``ring_out_first``
   ============  ================================================================

``make reset-x`` runs the RTL. With ``RESET_X_NETLIST`` set to the top's and the
partition's netlists it runs them with the kit's cell models and the SRAM
models, without timing. The kit models only its R cells, so copies renamed to
the L and SL flavours are made in ``build/sim/cells/``. A run takes under 2 s.

4 Scan shift simulation
=======================

The layout stitches 36 chains through the block, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 run through the partitions, four in each, and
chains 32 to 35 through the top's own registers, chain 35 on ``ring_clk``.
``make scan-shift`` traces every chain in the netlists given in
``SCAN_SHIFT_NETLIST`` (the top's and the partition's) and then shifts random
data through all of them at once in the simulator. The expected length of a
chain is taken from the same netlists, since every layout run may stitch the
chains in another order.

``scripts/scan_chains.py`` walks back from each scan output through buffers,
inverters and scan flops (``QN`` to ``SI``), and through each partition copy
from its ``scan_out`` to its ``scan_in`` bit, until it reaches the scan input
of the same index. For every chain it counts flops, buffers and inverters, and
follows each flop's clock back through buffers, inverters and clock gates to a
clock port and its ``SE`` pin back to ``scan_en``. The chains are written to
``scan_chains.txt`` beside the simulation log, one line a chain with its index,
flops, inverters and clock. The script fails, and writes no file, on any of the
faults listed below.

.. table:: Faults found by the tracing script

   ==================================  =========================================
   Fault                               Seen as
   ==================================  =========================================
   open chain                          a constant, an undriven net or a net with
                                       two drivers on the path
   chain through logic                 any cell on the path other than a buffer,
                                       an inverter or a scan flop
   loop                                a net reached twice on one walk
   crossed chain                       a chain that starts at another scan input
   branch                              a flop on two chains, or a scan flop on
                                       none
   missing chain                       no scan port, or a chain without a flop
   clock                               flops of two clocks, or an inverted clock,
                                       on one chain
   shift enable                        an ``SE`` pin not driven by ``scan_en``
                                       through buffers
   ==================================  =========================================

``tb/scan_shift_tb.sv`` reads the file given as ``+chains=FILE`` and stops at
once if it is missing, if a line cannot be parsed or if a chain has no line.
``scan_mode`` and ``scan_en`` are held high for the whole run, and the
functional inputs are held at rest. Both resets are asserted for 16
``ring_clk`` cycles and released before the shift begins. ``clk`` runs at
100 MHz and ``ring_clk`` at a period of 13 ns with an offset of 3.3 ns, so
that a chain that mixes the two clocks falls out of step. Each chain shifts on its own clock. A new random bit is driven at every
falling edge, and at the same edge the scan output must equal the bit driven
as many shifts earlier as the chain has flops, inverted when flops and
inverters together are odd. Once a chain is full, it is compared for as many
shifts as the longest chain holds. The run fails on any wrong or unknown bit,
and on a chain compared fewer times.

The netlists run from the kit's cell models without timing, like the
four-state reset simulation. Clock-tree depths differ between flops (8 to 11
cells at the top, 4 to 5 in the partition), and in a zero-delay simulation a
flop clocked a few events early can change before a later flop samples it, so
that a chain shifts twice in one cycle. The simulator was seen to order the
kit's register models safely, even with 60 buffers and a clock gate between
the clocks of two flops, where Icarus Verilog shifted twice at eight buffers.
The check does not rely on that ordering. The kit's register and latch models
are copied into ``shift_cells/`` with a clock-to-output delay of 20 ps
(``SCAN_SHIFT_DELAY``), and the copy fails unless every model but the clock
gates was changed once. Clock gates and logic stay without delay.

The last run on revision A's final netlists passed in 8.2 s, about 4 s of
which were spent tracing. Chains 0 to 31 hold 1,297 flops each, and 1,298 for the
fourth chain of each partition, chains 32 to 34 hold 4,292, 4,292 and 4,293,
and chain 35 holds 79. The lengths agree with the layout's scan reports.
Three chains of the partition pass through 20, 4 and 2 inverters, always two
between the same pair of flops, so no step of a chain changes polarity.

5 SLVT share
============

``scripts/slvt_share.py`` takes one netlist for each level and counts the
standard cells below its top module, each submodule as often as it is
instantiated. A cell is SLVT when its name ends in ``_SL``. Tap, filler and
decap cells are left out, because they would dilute the share. Macros and
hardened partitions are listed as not counted, since each level counts its own
cells. A level fails above 32%.

6 Clock insertion delay and skew
================================

``scripts/clock_tree.tcl`` reads the slow corner's Liberty, the design and its
parasitics, and the level's functional SDC, propagates the clocks and sets a
derate of 0.95 early and 1.05 late. For every edge-triggered register on the
clock, the latency of its active edge is the arrival at its clock pin less the
arrival at the clock port. Insertion delay is the largest late latency, and
skew is the largest late latency less the smallest early one, as the design
specification defines it in its clock tree section. SRAM clock pins are macro
pins and are left out, as sign-off leaves them out. The limits are listed
below.

.. table:: Clock limits, slow corner

   ===================  ===========  =========  =============
   ``CLOCK_SCOPE``      Insertion    Skew       Skew budget
   ===================  ===========  =========  =============
   ``partition``        350 ps       80 ps      60 ps
   ``block``            595 ps       100 ps     100 ps
   ===================  ===========  =========  =============

A skew over the budget and within the limit is printed as a note. The inputs
are listed below.

.. table:: Inputs of the clock tree check

   ==================  =========================================================
   Variable            Contents
   ==================  =========================================================
   ``CLOCK_SCOPE``     ``partition`` or ``block``
   ``NETLIST``         netlists, the top's and the partition's for a block
   ``DESIGN``          top module
   ``SPEF``            slow-corner SPEF of the top module
   ``PARTITION``       partition module, read flat in every copy (block only)
   ``PARTITION_SPEF``  the partition's slow-corner SPEF, read into every copy
   ``DEF``, ``LEFS``   a placed design and extra LEFs in place of ``NETLIST``,
                       in ``openroad`` only
   ``SDC``             the level's functional SDC
   ``CLOCKS``          clocks to measure, ``clk`` unless set
   ==================  =========================================================

A DEF without a SPEF, such as a tree before routing, is timed on wires
estimated from the placement, and the output says so. Every driver with a load
must have parasitics, because a SPEF of another layout leaves nets bare with
warnings only. In ``openroad`` a flat block leaves nets of the partition copies
bare, so the check refuses it, and a flat block is measured in ``sta``.

7 Flat timing
=============

``scripts/flat_timing.tcl`` links the top's netlist with the partition's, reads
the top's SPEF and the partition's SPEF into each of its eight copies with
``read_spef -path``, and reports the worst setup and hold slack in both modes
(``FUNC_SDC``, ``SHIFT_SDC``) at both corners (``TOP_SPEF_SLOW``,
``TOP_SPEF_FAST``, ``PARTITION_SPEF_SLOW``, ``PARTITION_SPEF_FAST``), with the
same derate as the clock check. Each mode and corner runs in a session of its
own, because a session with several corners mixes their clock latencies. The
first call starts the four sessions and collects their lines. Any negative
slack fails. The 20 worst paths of each go to ``OUT_DIR``
(``build/flat_timing`` unless set), with each session's log.

8 Revision B outline and pins
=============================

``scripts/revb_pins.py`` reads the DEFs of revisions A and B of one level. Its
rules are listed below.

.. table:: Revision B rules

   ================================  ===========================================
   Item                              Rule
   ================================  ===========================================
   die width                         B is 0.93 of A within one placement grid
                                     step (the row step)
   die height, south-west corner     unchanged
   north, south and west pins        same coordinates, layer and orientation
   east pins                         moved west by exactly the width change
   north and south pins              whole shape west of the eastern 7% of the
                                     edge, in both revisions
   pin set                           the same signal pins in both, each on the
                                     same edge
   ================================  ===========================================

Supply pins are left out. A pin belongs to the die edge nearest its shape.

9 Proof
=======

No routed layout of either level existed when the checks were written. The two
Tcl scripts were proven on a small hierarchy built for the purpose outside the
repository: the front end (``brx_frontend``, 1,162 cells) synthesized, placed,
given a clock tree and globally routed on its own, and a top of 97 registers
holding two copies of it as a hardened block. SPEFs came from global-route
estimates, the same at both corners. The clock check gave the same latencies as
the timing tool's own latency report (164.5 and 134.7 ps in the front end,
284.2 and 215.0 ps flat), and the flat check agreed between ``sta`` and a second
reader within 0.3 ps. The revision B check was proven on two DEFs of the
front end, whose revision B outline and pins were placed by OpenROAD's
commands from revision A's pin plan.

10 Failures seen
================

Each check was seen to fail once on a bad input, as listed below. The inputs
that the project keeps are in ``tests/cases/``, named by check.

.. table:: Failures seen

   ======================  ===================================================  ===========================================
   Check                   Bad input                                            Outcome
   ======================  ===================================================  ===========================================
   unit benches            one vector word changed, one vector file removed     two benches fail, ten pass, target fails
   four-state reset        the RTL as it stood                                  ``fec_tkeep``, ``fec_tlast``, ``fec_tuser``
                                                                                unknown while ``fec_tvalid`` is low
   four-state reset        the synthesized netlists                             as above, and ``reg_out_valid`` of the
                                                                                partitions unknown until the second reset
   SLVT share              ``slvt_share/over_limit.v``                          50.0% of 6 cells, fails
   SLVT share              ``slvt_share/no_cells.v``                            no standard cell, fails
   clock insertion, skew   the proof top without its clock tree                 skew 296.4 ps against 100 ps, fails
   clock insertion, skew   ``clock_tree/reset_as_clock.sdc``                    no register on ``clk``, fails
   flat timing             ``flat_timing/short_period.sdc`` as ``FUNC_SDC``     negative setup and hold in ``func``, fails
   revision B              ``revb_pins/rev_b_bad.def`` against ``rev_a.def``    width 0.935 of A, four pins moved, one
                                                                                pin in the eastern strip
   revision B              the front end's DEFs                                 pins in the eastern 7%, fails
   scan shift              ``moved_si.v`` of ``scan_shift/break_netlist.py``,   one scan flop on no chain, fails before
                           one ``SI`` moved to the ``SI`` net of the flop       the simulation
                           before it
   scan shift              ``test_enable.v`` of the same script, one clock      chains 33 and 34 unknown in all 4,293
                           gate's ``SE`` joined to its ``ENA``                  comparisons, fails
   scan shift              an expectation file without chain 17                 the bench stops before the shift
   scan shift              revision B, whose top has no final netlist           no such file, fails in the tracing script
   ======================  ===================================================  ===========================================

``revb_pins/rev_b.def`` against ``rev_a.def`` passes.
