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
   grid DRC of a window      ``scripts/drc_window.py``     a GDS and a window                no marker of the V5 to V8
                                                                                             spacing and M5 to M9 width
                                                                                             rules
   estimate and extraction   ``scripts/estimate_vs_        the top's route stage             a comparison, no limit
                             extraction.tcl``
   mutant proofs             ``make mutant-proofs``        RTL of the proved units, the      see section 10
                                                           mutants in ``tests/cases/``
   spare cells               ``scripts/spare_cells.py``    a placed or final DEF, the spare  see section 11
                                                           plan and the layout's report of
                                                           its groups
   ========================  ============================  ================================  =========================

The window check runs the kit's own DRC deck on a clipped window of a GDS.
It was seen to fail on the power grid of commit 512af25 (32 markers in the
north channel window) and passes on the present grid (run record of the
closure, section 2). The comparison of estimate and extraction is a
diagnostic and judges nothing. The make targets are defined in
``tools/sim.mk``. The two Tcl scripts run in
``sta`` or ``openroad``, and take their inputs from the environment.
``make own-checks`` runs every check above but the unit benches and lint on
the final layouts of both revisions (``own-A``, ``own-B``): the four-state
reset simulation and the scan shift simulation of both final netlists, the
SLVT share of each level, clock
insertion and skew of the partition and of the block, flat timing, the
floorplan check of each level, the revision B pin check and the spare cell
check of the four layouts. ``make signoff`` runs it after the sign-off runs. A target stops at its first failing check.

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
   1      ``rst_n`` for 64 ``clk``, ``ring_rst_n`` for    1,000 ``clk`` cycles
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

The layout stitches 43 chains through the block, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 run through the partitions, four in each, and
chains 32 to 42 through the top's own registers, chain 35 on ``ring_clk`` and
the other ten on ``clk``.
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

The run of release 1.2 on revision A's final netlists, with the 36 chains of
that release, passed in 8.2 s, about 4 s of which were spent tracing. Chains 0
to 31 hold 1,297 flops each, and 1,298 for the fourth chain of each partition.
The top's ten ``clk`` chains hold 1,287 or 1,288 flops and chain 35 holds 79
by the layout's scan reports (build of e6adef1).
Three chains of the partition pass through 20, 4 and 2 inverters, always two
between the same pair of flops, so no step of a chain changes polarity.

``make scan-shift-test`` runs the bench on its own cases in
``tests/cases/scan_shift/``: a model with the block's ports and two to six
flops a chain, and three expectation files. The good file must pass all 43
chains, the file of the 36 chains before the ports were widened must stop on
the seven chains without an expectation, and the file that puts the ring
chain on bit 36 must fail chains 35 and 36 on their clocks. Each case is held
to its exit code and to the line that names the outcome. CI and ``make
signoff`` run it; it was added after the release 1.3 run, whose ``make
signoff`` did not run it. With the good expectation copied over the ring case
the target fails on that case.

``make scan-shift-break`` runs the two faulty copies of revision A's final top
netlist that ``tests/cases/scan_shift/break_netlist.py`` writes through ``make
scan-shift``, and passes only when the check fails on each with the fault
named: a scan flop on no chain for the moved ``SI``, and an unknown chain for
the clock gate whose test enable follows its functional enable. ``make
signoff`` runs it once the layouts exist; CI has no final netlist and does not.
On the release 1.3 build (layouts of a3b3076) the moved ``SI`` left
``onu_pipe[71]`` on no chain, and the joined enable left chain 42 unknown in
all 1,298 comparisons. It was added after that release's ``make signoff``,
which did not run it.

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
specification defines it in its clock tree section. The limits are listed
below.

.. table:: Clock limits, slow corner

   ===================  ===========  =========  =============
   ``CLOCK_SCOPE``      Insertion    Skew       Skew budget
   ===================  ===========  =========  =============
   ``partition``        350 ps       80 ps      60 ps
   ``block``            595 ps       100 ps     100 ps
   ===================  ===========  =========  =============

A skew over the budget and within the limit is printed as a note. The
specification takes the spread over every register pin of the scope, and
bounds the insertion to any register. The registers are the flip-flops. An
SRAM is a macro with its own setup, hold and access times, which the timing
runs check with its clock arrival, so its clock pin is not a register pin and
the SRAMs are left out of both figures. They are known by their Liberty cell,
which is a memory, because ``sta`` reads no LEF and knows no macro. The output
gives the number of SRAM clock pins left out and the latest arrival among
them.

At the block scope the check also prints the spread of the partitions'
clock branches against the 10 ps branch mismatch of the specification's
budgets. Each branch is read as the late arrival at the first cell behind the
partition's clock pin, which stands at the same place in every copy. A
spread over the budget is printed as a note and does not fail the check,
since the block skew is the limit and the mismatch one of its budgets.

Every edge-triggered register of the design must be reached by a clock of the
SDC. A register that no clock reaches would drop out of the measurement
unseen, so the check names it and fails. A register on the clock without a
clock-to-output arc or without an arrival stops the check with an error. The
inputs are listed below.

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
warnings only. An output pin left open is on no net and is passed over. In
``openroad`` a flat block leaves nets of the partition copies bare, so the
check refuses it, and a flat block is measured in ``sta``.

``make clock-tree-test`` runs the check at the partition scope on three small
cases in ``tests/cases/clock_tree/`` with ``tree.sdc``. The netlist
``tree.v`` holds a buffer at the root, three flops and one SRAM behind a
second buffer, so the SRAM would set the insertion if it were counted. Each
case must end with the exit code and print the line listed below.

.. table:: Cases of the clock tree check

   ==========  =================================  ====  =========================================================
   Case        Netlist, parasitics                Exit  Line printed
   ==========  =================================  ====  =========================================================
   tree        ``tree.v``, ``tree.spef``          0     ``3 registers, 1 SRAM clock pin left out``
   untraced    ``untraced.v``, ``untraced.spef``  1     ``no clock reaches 1 of 4 register clock pins``, such as
                                                        ``third/CLK``
   bare        ``tree.v``, ``bare.spef``          1     ``1 drivers without parasitics``, such as ``second/QN``
   ==========  =================================  ====  =========================================================

In ``untraced.v`` the clock pin of the flop ``third`` is on an undriven net,
and ``bare.spef`` lacks the net ``n1``. The previous version of the script
counted the SRAM in the first case as the latest register (237.9 ps) and
measured the second case on two flops without a word.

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

As in the clock check, every driver with a load must have parasitics, an
output pin left open is on no net and is passed over, and an unannotated name
that is neither a pin nor a net stops the session.

8 Revision B outline and pins
=============================

``scripts/revb_pins.py`` reads the DEFs of revisions A and B of one level. Its
rules are listed below. Coordinates are compared in database units, without a
tolerance.

.. table:: Revision B rules

   ================================  ===========================================
   Item                              Rule
   ================================  ===========================================
   die width                         B at most 0.93 of A (100 B <= 93 A)
   die height, south-west corner     unchanged
   north, south and west pins        every port at A's origin and orientation,
                                     with A's layers and shapes
   east pins                         as A's, moved west by exactly the width
                                     change
   north and south pins              whole shape west of the eastern 7% of A's
                                     edge, in both revisions
   pin set                           the same signal pins in both
   ================================  ===========================================

Supply pins are left out. A pin belongs to the edge of A's die nearest its
shape. A DEF without units, die area or signal pins, a pin without a placed
shape and a pin with a polygon or a via stop the check with a failure. Every
fault is printed on a line of its own, headed by its kind: ``width``,
``height``, ``corner``, ``pins``, ``north``, ``south``, ``west``, ``east`` or
``strip``.

``make revb-pins-test`` runs the check on the cases in
``tests/cases/revb_pins/`` listed below. The good pair must pass, and every bad
case must fail with the faults of the kinds given and no others.
``make_cases.py`` in the same folder writes the single-fault cases from the good
pair, one edit each.

.. table:: Revision B check cases

   ==============  ====================================  =============================================  ================
   Case            Files                                 Edit from the good pair                        Faults
   ==============  ====================================  =============================================  ================
   good            ``rev_a.def``, ``rev_b.def``          none (100 um wide, B 93 um)                    none
   north_moved     ``rev_b_north_moved.def``             ``grant_valid`` one row step (54 nm) east      north
   too_wide        ``rev_b_too_wide.def``                die one database unit wider, east pins with    width
                                                         it
   east_unmoved    ``rev_b_east_unmoved.def``            ``ring_in_valid`` left at A's coordinates      east
   strip           ``rev_a_strip.def``,                  ``fec_tvalid`` at 95 um in both, inside the    strip, twice
                   ``rev_b_strip.def``                   eastern 7% of A
   several         ``rev_b_bad.def``                     width 0.935 of A, one north, one south and     width, north,
                                                         both east pins moved                           south, east
   ==============  ====================================  =============================================  ================

The run of 2026-12-25 passed all six cases. The script as it stood before
accepted ``rev_b_too_wide.def``, since it allowed one row step either side of
0.93, and reported ``rev_b_east_unmoved.def`` as a pin moved to the south edge.

On the same day the top's pin plan passed: ``build/brx/pins.def`` against
``build/brx_revb/pins.def`` and against ``build/brx_revb/final.def``. B is
725.136 um wide against 779.760 um, 0.92995 of A and 0.041 um under the limit,
with 219 north, 256 south and 98 east pins and an east shift of 54.624 um.

9 Equivalence of final netlists
===============================

The final netlist of every level and revision is proved equal to the RTL, and
revision B's to revision A's. All proofs compare in functional mode, with
``scan_en`` and ``scan_mode`` held at 0 and ``scan_out`` taken off the
reference and off a copy of the netlist, since the layouts stitch the chains by
location. Registers need not pair one to one. The outputs and the pins of the
boxes are compared, which are the SRAMs in the partition and the eight
partitions at the top. The checker drops fill, tap and decap cells, and in
every run below the count dropped equals the count of those cells in the
netlist. Only a verdict of equal passes, and a proof that ends without an
answer within its wall budget (3,000 s) fails. At the top, where two clocks
meet, glitches and crossings are left to the crossing check of sign-off. The
checker's settings are given in Conegliano-BRX tools, section Equivalence.

The proofs are listed below. ``make equiv-final`` runs all six, and
``make equiv-revb`` the two of revision B against revision A.

.. table:: Proofs of the final netlists

   ==================================  ==========================  ==================================
   Job folder                          Reference                   Netlist
   ==================================  ==========================  ==================================
   ``build/brx_port/eq_final``         RTL of ``brx_port``         ``build/brx_port/final.v``
   ``build/brx_port_revb/eq_final``    RTL of ``brx_port``         ``build/brx_port_revb/final.v``
   ``build/brx_port_revb/eq_revb``     ``build/brx_port/final.v``  ``build/brx_port_revb/final.v``
   ``build/brx/eq_final``              RTL of ``brx``              ``build/brx/final.v``
   ``build/brx_revb/eq_final``         RTL of ``brx``              ``build/brx_revb/final.v``
   ``build/brx_revb/eq_revb``          ``build/brx/final.v``       ``build/brx_revb/final.v``
   ==================================  ==========================  ==================================

A proof passes when its folder gets the file ``pass``.

Both revisions are laid out from the level's synthesized netlist, so the proofs
of either revision read the level's reference (``build/LEVEL/ref.v``) and take
the inner stages of the level's synthesis (``build/LEVEL/stages``) as hints.
The revision B folders hold no stages of their own. The checker believes
nothing in the hints, so stages of a later synthesis can slow a proof but never
pass it. On the partition's final netlist the hints took the proof from 32 s to
14 s. The proofs of
revision B against revision A compare two netlists and take no hints.

``make equiv-selftest`` shows that the proofs fail on a bad netlist.
``scripts/invert_gate.py`` copies revision B's final partition netlist with one
gate inverted: the first two-input AND or OR gate or buffer that drives the
data pin of a register becomes a NAND, NOR or inverter of the same pins. In the
runs below this was ``_2193_``, an ``OR2x2`` turned ``NOR2x1`` in front of the
``reg_out_resp`` register. The copy is proved against the RTL and against
revision A's netlist, and the target passes only when both proofs end as not
equal. A proof that passes, or one that ends without an answer, fails it.

The runs of 2026-12-25 at two threads are listed below, with the checker's own
wall time, or the whole target's in the last two rows. The partitions were laid
out after commit 99e27ce and revision B's top from the working tree after it,
while revision A's top was the layout from before it. The recipes marked by hand were run outside make, line by line,
because layouts were being rebuilt beside them.

.. table:: Equivalence runs, 2026-12-25

   =================================  ====================================  ================================  =======
   Target                             Proof                                 Verdict                           Wall
   =================================  ====================================  ================================  =======
   ``equiv-final``                    ``brx_port`` A against the RTL        equal                             13.6 s
   ``equiv-final``                    ``brx_port`` B against the RTL        equal                             14.5 s
   ``equiv-final``                    ``brx_port`` B against A              equal                             3.4 s
   ``equiv-final``                    ``brx`` A against the RTL             equal                             9.0 s
   ``equiv-final``, by hand           ``brx`` B against the RTL             equal                             6.5 s
   ``equiv-final``, by hand           ``brx`` B against A                   equal                             6.0 s
   ``equiv-selftest``, by hand        inverted copy against the RTL         not equal at ``reg_out_hop[0]``   50.2 s
                                                                            in frame 4
   ``equiv-selftest``, by hand        inverted copy against revision A      not equal, ``_2193_`` named       4.7 s
   ``equiv-selftest EQCHECK_WALL=1``  both proofs with a 1 s budget         no answer, target fails           4 s
   ``equiv-selftest``                 both proofs on an unchanged copy      equal, target fails               19 s
   =================================  ====================================  ================================  =======

A proof needed under 1 GB. The last two rows check the self-test itself. Before
the layouts of commit 99e27ce the self-test passed through make on the previous
revision B partition, and the partitions' previous final netlists and two
netlists of revision B's unfinished top route were proved equal as well, the
latter in a scratch build folder.

10 Mutant proofs
================

A survivor of the sign-off command's mutant draw that no stimulus at the ports
can tell from the design gets no bench case. It is proved equal to the design
at the ports of the unit that holds it, and ``make mutant-proofs`` keeps the
proof. Each proof is a miter of two copies of the unit's RTL
(``tb/proofs/``). The gate copy has the mutant applied as a patch from
``tests/cases/mutants/`` and its modules renamed. Both copies take the same
inputs, each from a register on ``clk`` as inside the partition, and every
output is compared in every step. Both start from zeros, memories included,
as the draw's own proofs do, and the reset input is free, so every reset
sequence after that is covered. The concurrent assertions of the RTL are
left out of both copies, as the draw leaves them out. ``clk`` toggles in every
step of the solver, so the clock gates' latches and a write on the falling
edge behave as they simulate.

The replay buffer (``prebuf.sby``) and the replay tag counter of burst control
(``burst_ctrl.sby``) are proved with every input free. SBY checks the first 80
steps with ABC's bounded check and writes the model. ABC then folds each clock
period into one step (phase abstraction) and proves the rest with
``dprove``: retiming, register correspondence, induction, interpolation and
property-directed reachability. Folding starts once a ternary simulation of
the model has settled, after 20 steps for the replay buffer and 40 for burst
control, and the proof fails when that is not within the steps checked first.

The finish and forward logic of burst control is equal to its mutants only
inside the partition. With every input free, ABC finds both mutants unequal
(``cr_done_stuck_free``, ``forward_wait_kept_free``). Their proofs
(``burst_induct.sby``) take the inputs that the neighbouring units give burst
control, each of which a proof of its own shows at that unit's ports:

.. table:: Environment of burst control

   ==================================================  ===========================
   Rule                                                Proof
   ==================================================  ===========================
   ``sh_tag`` is ``pb_tag`` of 4 cycles before         ``shifter_tags``
   ``eq_tag`` is ``sh_tag`` of 6 cycles before,        ``equalizer_tags``
   ``eq_done`` marks the last tag 13 cycles after
   ``sh_tag``, ``eq_taps`` change only after a load
   at ``sh_tag.first`` or an update by the tag 12
   cycles behind it, and the taps above the fourth
   are zero
   ``cr_tag`` is ``eq_tag`` of 3 cycles before,        ``carrier_tags``
   ``cr_done`` marks the last tag 4 cycles after
   ``eq_tag``, and ``cr_drift`` changes only after a
   load at ``eq_tag.first`` or a step by ``cr_tag``
   the record read answers in the cycle after its      ``records_read``
   request
   a burst takes the replay set only once the          ``replay_order``
   previous one has finished, with the invariants
   that show it
   ==================================================  ===========================

Every tag register in this chain is cleared by the reset. The grant rules are
taken as well: a burst is at least 512 symbols long, and the next starts no
earlier than 64 cycles after its end (interface specification, section 4.4).
``replay_order`` (``burst_order.sby``) proves the replay order on burst
control by induction under them. Its invariants follow one burst through its
entry, move, tags and the 17 cycles of its last tag, and with a 20-cycle gap
the induction does not close. The induction tasks assume the same invariants,
which hold in every state that the rules reach. The grant rules themselves
are not proved here. The bench's ``grants`` run checks them at the block's
ports.

The seeds leave burst control only for the equalizer's load of its four taps
at ``sh_tag.first`` and the carrier's load of the drift at ``eq_tag.first``,
so the miter compares them in those cycles and every other output in every
step. Both mutants are then proved by induction over invariants that pair the
two units' registers: every register is equal but those that the mutant
changes. With ``forward_wait`` kept high, the mutant's flag equals
``enter_forward``, and the seeds differ only while no burst replays and before
the next start has loaded them again. With ``cr_done`` stuck at 1, only
``cr_seen`` differs, which the mutant no longer reads, because ``eq_done``
comes only with a last tag 17 cycles down the trail, when ``cr_seen`` is set.
SBY proves each by induction of 24 steps (12 clock cycles) on ``smtbmc``
with Yices, since no sum in burst control is wider than 17 bits.

``scripts/mutant_proof.py`` runs one proof and passes it only on its expected
verdict: proved, a counterexample, or for the order proof's bad case an
induction that does not close. A patch that does not apply without fuzz, an
SBY error, an undecided proof and a time-out of 1,800 s fail. The proofs are
listed below. A bad case is a mutant of the same unit, and must give a
counterexample. ``est_count_late`` moves ``est_start`` one cycle later, so it
changes the ports within the induction's 24 steps. The other bad cases of the
induction tasks break a paired register first.

.. table:: Mutant proofs

   ==========================  =================  ==========================  ==============================  =============
   Proof                       Model and task     Mutant                      Unit and inputs                 Expected
   ==========================  =================  ==========================  ==============================  =============
   ``wclk_inverted``           ``prebuf``         partition 19                replay buffer, free             proved
   ``rdata_bit0``              ``prebuf``         read data bit 0 inverted    replay buffer, free             counterexample
   ``replay_index_bit4``       ``burst_ctrl``     partition 94                burst control, free             proved
   ``replay_index_bit7``       ``burst_ctrl``     bit 7 of ``replay_index``   burst control, free             counterexample
   ``forward_wait_kept``       ``burst_induct``,  partition 109               burst control, environment      proved
                               ``forward``
   ``forward_wait_always``     ``burst_induct``,  ``forward_wait`` set at     burst control, environment      counterexample
                               ``forward``        every start
   ``est_count_forward``       ``burst_induct``,  ``est_count_late``          burst control, environment      counterexample
                               ``forward``
   ``forward_wait_kept_free``  ``burst_ctrl``     partition 109               burst control, free             counterexample
   ``cr_done_stuck``           ``burst_induct``,  top 93                      burst control, environment      proved
                               ``finish``
   ``eq_done_stuck``           ``burst_induct``,  ``eq_done`` stuck at 1      burst control, environment      counterexample
                               ``finish``
   ``est_count_finish``        ``burst_induct``,  ``est_count_late``          burst control, environment      counterexample
                               ``finish``
   ``cr_done_stuck_free``      ``burst_ctrl``     top 93                      burst control, free             counterexample
   ``replay_order``            ``burst_order``,   none                        burst control, grant rules      proved
                               ``rules``
   ``replay_order_short_gap``  ``burst_order``,   none, 20-cycle gap          burst control, grant rules      not closed
                               ``short_gap``
   ``shifter_tags``            ``tag_pipeline``   none                        shifter, free                   proved
   ``equalizer_tags``          ``tag_pipeline``   none                        equalizer, free                 proved
   ``carrier_tags``            ``tag_pipeline``   none                        carrier loop, free              proved
   ``carrier_tags_early``      ``tag_pipeline``   ``cr_done`` a cycle early   carrier loop, free              counterexample
   ``records_read``            ``tag_pipeline``   none                        ONU state, free                 proved
   ==========================  =================  ==========================  ==============================  =============

Note that the order proof's bad case shows only that its induction does not
close with a 20-cycle gap, not a trace that breaks the order, because such a
trace is longer than a burst of 512 symbols. ``make mutant-proofs`` runs
outside CI, with four jobs, and ``make signoff`` runs it.

11 Spare cells
==============

``scripts/spare_cells.py`` holds one level's placed or final DEF to the spare
plan of the layout scripts and to the layout's own report of the groups it
placed (``spares.rpt`` in the layout's build folder), and at the top also to
the placement regions (``regions.rpt``). It lists every spare cell with its
group, kind (register, gate, buffer or tie), master and location, and prints
by unit the mix, clock, registers, groups, spare cells, their area and the
reach found. It also prints the spare area as a share of the placed cell area
and the utilization with and without the spares, both over the core (the
rows' bounding box, macros counted, as the specification defines the
partition's) and as cell density over the rows. A fault is printed on a line
of its own, headed by its kind, as listed below.

.. table:: Spare cell faults

   ==========  ================================================================
   Kind        Fault
   ==========  ================================================================
   missing     a group of the report has no cell in the DEF, or a unit with
               functional registers has no group
   mix         a group's cells differ from its mix in the plan plus its tie
               cells, a cell is unplaced, the group has fewer ties than its
               inputs need or more than filling them in the plan's order
               gives, or the report gives the group another mix, clock or
               cell count
   unplanned   a ``spare_`` cell belongs to no group of the report
   untied      an input of a spare is not on a tie net of its own group
   tie         a tie net reaches anything but its group's spare inputs, or
               one cell's inputs are spread over two ties
   fanout      a tie net holds more inputs than the plan's tie fanout
   output      an output of a spare reaches any other pin
   clock       a spare register's ``CLK`` is not on a clock net, its net does
               not come from a clock port through buffers and inverters, or
               the net clocks no functional register
   root        after the clock tree, a spare register's ``CLK`` is on the
               clock port's own net
   domain      a spare register's clock comes from another port than its
               unit's clock in the plan
   gated       a spare register's clock passes a clock gate
   scan        a spare register is a scan register or has ``SI`` or ``SE``
               connected
   reach       a functional register is beyond the level's reach from every
               group of its unit's mix and clock
   region      a lane or queue region holds no group of its own unit
   ==========  ================================================================

The clock of a spare register is traced from the driver of its net up
through clock buffers and inverters to an input port, which must be the clock
named by its unit in the plan. After the clock tree the net must be a leaf,
one with ``USE CLOCK`` that a tree buffer drives and that also clocks
functional registers. A placed layout is checked with ``--before-tree``,
where the spare registers must still be on the port's own net. Functional
registers are the ``SDF`` cells of each unit, found by the plan's patterns
once the DEF's backslash escapes are removed, the first matching pattern in
the plan's order winning. The reach is measured from a register's origin to
the mean of the cell centres of a group. A line of the plan, report, regions
or DEF that it cannot read, a section whose count differs from its header, a
master without a LEF view, a clock port without a net, a mix cell with more
inputs than a tie takes or a region that names no unit stops the check with
exit code 2. Faults give exit code 1.

``make spare-cells`` runs the check on the final DEFs of the four layouts
and is part of ``make own-checks``. ``make floorplan-check`` in CI runs it on
the placed partition, before the tree. ``make spare-cells-test``, in CI and
in ``make signoff``, runs it on the cases in ``tests/cases/spares/`` listed
below, with a plan of cut-down mixes whose ties take three inputs each, so
that every group has two. Each case must end with its exit code and print the
faults of the kinds given and no others. ``make_cases.py`` in the same folder
writes the bad cases from the two good layouts, one edit each.

.. table:: Spare cell check cases

   ========  ======================  ==================================================  =========
   Case      Layout                  Edit from the good layout                           Faults
   ========  ======================  ==================================================  =========
   good      ``port.def``            none (two groups beside a clock gate)               none
   placed    ``port_placed.def``     both spare registers on the root net, checked        none
                                     before the tree
   top       ``top.def``             none (a group in each of two lane regions, one      none
                                     for the descriptors, one on ``ring_clk``)
   missing   ``port_missing.def``    group ``spare_ctrl_1`` left out                     missing
   untied    ``port_untied.def``     input B of a spare NAND left open                   untied
   output    ``port_output.def``     a spare inverter drives a state register            output
   reach     ``port_reach.def``      a register 30.0 um from the nearest group           reach
   gated     ``port_gated.def``      a spare register behind the clock gate              gated
   clock     ``port_clock.def``      a spare register clocked from a data net            clock
   root      ``port_root.def``       a spare register on the clock port's net            root
   leaf      ``port_leaf.def``       a spare register alone behind a buffer of its own   clock
   scan      ``port_scan.def``       a scan register in a group, ``SE`` connected        mix, scan
   tie       ``port_tie.def``        a tie net that also reaches a function gate         tie
   fanout    ``port_fanout.def``     four inputs on one tie, the second tie idle         fanout
   region    ``top_region.def``      lane 1's group 15 um east of its region             region
   domain    ``top_domain.def``      the ring's spare register on a leaf of ``clk``      domain
   mixclock  ``top_reach.def``       the ring's group 59.7 um from the ring register,     reach
                                     30 um from a lane group on ``clk``
   garbled   ``port_garbled.def``    a placement without its y                           exit 2
   ========  ======================  ==================================================  =========

The check passed on the trial layout of revision A's partition after the
clock tree, on the placements of both levels of both revisions, checked
before the tree, and on the final layouts of the same build, as listed below.
The worst reach is the check's own, from a register's origin to a group's
centre. The specification, section 5.6, gives the groups by unit.

.. table:: Spare cell check on the trial layouts

   ==========================  ===========  ======  ===========  ===========  ======
   Layout                      Stage        Groups  Spare cells  Worst reach  Result
   ==========================  ===========  ======  ===========  ===========  ======
   partition, revision A       clock tree   36      568          19.9 um      pass
   partition, revision A       final        36      568          19.9 um      pass
   partition, revision B       placement    34      534          21.0 um      pass
   partition, revision B       final        34      534          21.0 um      pass
   top, revision A             placement    45      765          47.8 um      pass
   top, revision A             final        45      765          48.3 um      pass
   top, revision B             placement    49      833          48.7 um      pass
   top, revision B             final        49      833          48.7 um      pass
   ==========================  ===========  ======  ===========  ===========  ======

12 Proof
========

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

13 Failures seen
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
   revision B              the bad cases of ``make revb-pins-test``             each fails with its own faults, see
                                                                                section 8
   revision B              the front end's DEFs                                 pins in the eastern 7%, fails
   scan shift              ``moved_si.v`` of ``scan_shift/break_netlist.py``,   one scan flop on no chain, fails before
                           one ``SI`` moved to the ``SI`` net of the flop       the simulation
                           before it
   scan shift              ``test_enable.v`` of the same script, one clock      chains 33 and 34 unknown in all 4,293
                           gate's ``SE`` joined to its ``ENA``                  comparisons, fails (release 1.2's three
                                                                                top chains); chain 42 unknown in all
                                                                                1,298 comparisons on the release 1.3
                                                                                build, fails
   scan shift              ``make scan-shift-break`` with a script that copies  both cases exit 0, the target fails
                           the netlist unchanged as both faulty copies
   scan shift              an expectation file without chain 17                 the bench stops before the shift
   scan shift              ``make scan-shift-test``, the good expectation       the ring case exits 0 where 1 is expected,
                           copied over the ring case                            the target fails
   scan shift              revision B, whose top has no final netlist           no such file, fails in the tracing script
   equivalence             ``make equiv-selftest``, one gate inverted           not equal against the RTL and revision A,
                                                                                see section 9
   mutant proofs           the bad cases of ``make mutant-proofs``              each gives a counterexample, or the order
                                                                                proof's induction does not close, see
                                                                                section 10
   mutant proofs           a model that the prover could not open (a relative   every miter proof fails, none passes
                           path, since corrected)
   spare cells             the bad cases of ``make spare-cells-test``           each fails with its own faults, or stops,
                                                                                see section 11
   spare cells             the top's trial placement without the partition's    no LEF size for ``brx_port``, stops
                           abstract
   spare cells, ECO        the ``eco_*`` cases of ``make spare-cells-test``     a listed spare still tied, of another kind,
                                                                                on another net or absent fails ``used``; a
                                                                                connected spare not listed fails
                                                                                ``untied`` and ``output``
   ======================  ===================================================  ===========================================

``revb_pins/rev_b.def`` against ``rev_a.def`` passes.

14 ECO checks
=============

The metal-only ECOs of releases 1.4 and 1.5 had checks of their own: the cone
comparison of two syntheses, the ECO netlist comparison, the timing arcs of the
ECO partition against its base, and the router's check of the joined wiring,
each with cases that fail. They hold an ECO to its base layout, and release 1.6
is laid out anew, so ``make`` no longer runs them. Their scripts and cases stay
in the tree and run at the commit that the README names, where this document
describes them in full. The spare cell check keeps its ECO cases (section 11).
