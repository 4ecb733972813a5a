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
   SLVT share                ``scripts/slvt_share.py``     one netlist a level               32% of standard cells
   clock insertion, skew     ``scripts/clock_tree.tcl``    netlist and SPEF, or LEF and DEF  see section 5
   flat timing               ``scripts/flat_timing.tcl``   top and partition netlists and    no negative slack
                                                           SPEFs, both SDCs
   revision B outline, pins  ``scripts/revb_pins.py``      DEFs of revisions A and B         see section 7
   floorplan and scan        ``check_floorplan.py``        a placed or final DEF and the     see the description of
                                                           layout settings                   the layout scripts
   lint                      ``make lint``                 RTL and benches                   no warning
   ========================  ============================  ================================  =========================

The make targets are defined in ``tools/sim.mk``. The two Tcl scripts run in
``sta`` or ``openroad``, and take their inputs from the environment.
``make own-checks`` runs every check above but the unit benches and lint on
the final layouts of both revisions (``own-A``, ``own-B``): the four-state
reset simulation of both final netlists, the SLVT share of each level, clock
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

4 SLVT share
============

``scripts/slvt_share.py`` takes one netlist for each level and counts the
standard cells below its top module, each submodule as often as it is
instantiated. A cell is SLVT when its name ends in ``_SL``. Tap, filler and
decap cells are left out, because they would dilute the share. Macros and
hardened partitions are listed as not counted, since each level counts its own
cells. A level fails above 32%.

5 Clock insertion delay and skew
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

6 Flat timing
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

7 Revision B outline and pins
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

8 Proof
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

9 Failures seen
===============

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
   ======================  ===================================================  ===========================================

``revb_pins/rev_b.def`` against ``rev_a.def`` passes.
