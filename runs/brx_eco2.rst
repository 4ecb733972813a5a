..
   ----------------------------------------------------------------------------
   brx_eco2.rst : ECO 2, soft bits saturated at -7 as at +7
   ----------------------------------------------------------------------------

=========================================================
Run record: ECO 2, metal-only change of the partition
=========================================================

1 Change and cones
==================

ECO 2 is the second late change of function on release 1.3 (a3b3076) and the
first inside the hardened partition, so one metal-only fix of ``brx_port``
reaches all eight instances. A soft bit was bits 9:5 of the rotated sample,
saturated to -8 to +7. It now saturates at -7 as at +7, so 1000 is never sent
and every value that gave it gives 1001 (interface specification, section
5.1, design specification, section 9.2). In ``brx_carrier`` bit 0 of the
saturated value is set when its bits 3:1 are 100 (``eco/eco2/rtl.patch``,
applied after ECO 1's patches). The top's own RTL is ECO 1's, and the patched
top synthesis equals ECO 1's byte for byte.

The base and patched synthesis of the partition were compared point by point
on 4,096 random values (``make eco2-cones``). Of 5,654 compare points exactly
2 changed, the D pins of ``u_carrier.cr_soft[0]`` and ``cr_soft[4]``, with
cones of 7 and 5 cells and 1,101 and 1,153 of 4,096 values differing. The
comparison first stopped on the partition's netlist (``net _0941_ has no
driver``), whose instance names hold an unescaped ``$``, and was corrected.

2 Spares used
=============

With d0 to d3 the next states of bits 0 to 3 of a soft bit, bit 0 becomes
d0 | d3 & !(d1 | d2). A datapath group of the carrier holds one NOR2 and one
AO22, so bit 0 takes those two and bit 4 takes the group's inverter, its
NAND2 with both inputs on d0, its OR2 and its OAI21. Both bits take the
carrier's group ``spare_carrier_0``, the nearest, by query. The carrier's
other group lies 81 to 100 um away. The table lists each used cell with its
distance from the group's centre to the farthest of the four registers that
its fix reads and writes.

.. table:: Spare cells used

   ===  ==========================  ===============  ===============  ===============  ===============
   Bit  Cell                        Place, A (um)    Reach, A         Place, B (um)    Reach, B
   ===  ==========================  ===============  ===============  ===============  ===============
   0    spare_carrier_0_NOR2x1_0    78.5, 102.7      14.4 um          70.8, 122.7      17.8 um
   0    spare_carrier_0_AO22x1_0    78.7, 103.3      14.4 um          70.7, 121.9      17.8 um
   4    spare_carrier_0_INVx1_0     78.8, 103.5      11.3 um          70.7, 122.2      18.8 um
   4    spare_carrier_0_NAND2x1_0   78.8, 103.0      11.3 um          70.9, 122.2      18.8 um
   4    spare_carrier_0_OR2x2_0     79.4, 103.0      11.3 um          70.7, 121.1      18.8 um
   4    spare_carrier_0_OAI21x1_0   79.0, 102.5      11.3 um          71.2, 122.4      18.8 um
   ===  ==========================  ===============  ===============  ===============  ===============

Every distance lies within the partition's reach of 25 um. The spare check
with the used list passes in both revisions and leaves 490 of 496 spare
cells free in revision A (36 groups) and 460 of 466 in revision B (34
groups), ties aside. Group ``spare_carrier_0`` keeps its register, AND2,
AOI21, XNOR2, both XOR2 and BUFx4. The AO22's two B inputs and the NAND2's
two inputs each share one net, so a stuck-at-1 fault on any of these four
pins changes no output (review finding E8).

3 Routing, branches and layers
==============================

The stage reads release 1.3's routed partition database of its revision
(stage eco), moves 22 pins, holds every other net as special wiring of its
own shapes (33,308 nets in A, 33,274 in B) and routes on M2 and M3. Of the 16
changed nets, 6 are new, the two old next states of bit 0 and the group's two
tie nets lost pins and are routed anew, and the six next states d1 to d3 of
both bits gain a load and keep their released wires. For each of those the
released wire is taken off while the router draws only the branch, which ends
on the wire's metal on M2 or M3 nearest the new pin, and the wire is then
written again as the released pieces and the branch's. The stage checks that
every released shape is covered (11 to 58 shapes a net). Both detailed routes
end with 0 violations, and the router's check of the joined wiring, with
every net held, finds 0 in both revisions.

.. table:: Nets and layers

   ================================  ==========================  ==========================
   Figure                            Revision A                  Revision B
   ================================  ==========================  ==========================
   pins moved, cells changed         22, 8                       22, 8
   nets changed                      16: 6 new, 4 anew, 6        16: 6 new, 4 anew, 6
                                     branched                    branched
   branch pieces added               6 to 19 a net               12 to 29 a net
   branch over released metal        at most 0.005 um a net      at most 0.005 um a net
   layers changed                    M1 (via landings only),     M1 (via landings only),
                                     V1, M2, V2, M3              V1, M2, V2, M3
   layers held                       V3 and every layer above    V3 and every layer above
   ================================  ==========================  ==========================

The first two ways of holding a branched net's released wire failed. Its
other shapes as routing obstructions gave 325 false violations of the
obstructions' spacing, and its cuts held without their enclosure gave 32
``Lef58Enclosure`` violations, so the cuts are not held and the router's
check of the joined wiring covers them. The stage as first committed let a
branch tap a released M4 hop of ``cr_soft[7]``'s next state, which put a
VIA34 on a frozen layer, and wrote the branch after the released wire
without cutting either, which left two nets a revision in two parts for
sign-off's extraction (review findings E1 and E2). Both were corrected
before the ECO layouts were signed off.

4 Views
=======

The abstract, the timing models of three corners (each in a session of its
own), the GDS and the netlist were written again from each ECO layout
(``make eco2-layout``). ``make eco2-views`` compares them with the base's.

.. table:: Views against the base

   ==========================================  ===================  ===================
   Figure                                      Revision A           Revision B
   ==========================================  ===================  ===================
   abstract (LEF)                              equal, byte for      equal, byte for
                                               byte                 byte
   ``sym_data`` tables differing, each corner  0 of 64              20 of 64, at most
                                                                    0.02 ps
   tables differing over every pin, slow       9 of 1,144           28 of 1,144
   largest difference, slow                    0.12 ps              0.02 ps
                                               (``scan_out[2]``)
   ==========================================  ===================  ===================

The fix changes only the D side of two soft bit registers, so the arcs at
``sym_data`` keep their values. The small differences elsewhere come from the
coupling of the new wires in the extraction.

5 Sign-off before and after
===========================

The figures below are those of the sign-off runs of release 1.3 (a3b3076, as
rebuilt by release 1.4) and of the recording runs of the four ECO 2
configurations (``signoff run --record``, on the layouts of 009d2da with the
bench of 87761a0), which the release 1.5 run repeats.

.. table:: Release 1.3 against ECO 2, partition

   ===============================  ===========  ============================  ============================
   Figure                           Limit        Revision A                    Revision B
   ===============================  ===========  ============================  ============================
   sign-off verdict                 PASS         PASS, PASS                    PASS, PASS
   setup, func, SS                  >= 0 ps      +37.4, +37.4 ps               +28.4, +28.4 ps
   hold, func, FF                   >= 0 ps      +10.1, +10.1 ps               +10.5, +10.5 ps
   setup, shift, SS                 >= 0 ps      +6,656, +6,656 ps             +6,657, +6,657 ps
   slew at SS                       <= 320 ps    201.3, 201.3 ps               200.5, 200.5 ps
   supply drop                      <= 0.8%      0.773, 0.773%                 0.573, 0.573%
   clock skew, sign-off             ..           10.8, 10.8 ps                 15.5, 15.5 ps
   clock insertion, sign-off        ..           163.6, 163.6 ps               161.0, 161.0 ps
   power, workload                  ..           33.94, 34.02 mW               33.75, 33.84 mW
   wire length                      ..           150,081, 150,165 um           146,846, 146,980 um
   vias                             ..           267,465, 267,527              267,270, 267,372
   router violations                0            0, 0                          0, 0
   DRC, judged windows              0            0, 0 (36 of 150)              0, 0 (36 of 135)
   LVS                              PASS         PASS, PASS                    PASS, PASS
   placed cells, cell area          ..           30,217, 4,614.7 um2 (same)    30,152, 4,598.8 um2 (same)
   frozen, goals                    ..           .., 18 of 18 held, 0 cells    .., 18 of 18 held, 0 cells
                                                 changed, 16 nets rerouted     changed, 16 nets rerouted
   ===============================  ===========  ============================  ============================

.. table:: ECO 1 against ECO 2, top

   ===============================  ===========  ============================  ============================
   Figure                           Limit        Revision A                    Revision B
   ===============================  ===========  ============================  ============================
   sign-off verdict                 PASS         PASS, PASS                    PASS, PASS
   setup, func, SS                  >= 0 ps      +37.2, +37.2 ps               +36.3, +36.3 ps
   hold, func, FF                   >= 0 ps      +11.7, +11.7 ps               +8.6, +8.6 ps
   setup, shift, SS                 >= 0 ps      +642.5, +642.5 ps             +490.0, +490.0 ps
   slew at SS                       <= 320 ps    274.1, 274.1 ps               236.1, 236.1 ps
   supply drop                      <= 1.2%      0.72, 0.72%                   0.71, 0.71%
   power, workload                  ..           287.8, 288.3 mW               285.9, 286.4 mW
   DRC, judged windows              0            0, 0 (266 of 1,326)           0, 0 (249 of 1,241)
   levels (partition's run)         PASS         PASS, PASS                    PASS, PASS
   mutants, all / control           >= 85 / 70%  100 / 95%, 100 / 95%          100 / 95%, 100 / 95%
   frozen against release 1.3       ..           12 of 12 held, 107 nets       10 of 10 held, 106 nets
   ===============================  ===========  ============================  ============================

The timing, slew and drop of the partitions are those of release 1.3 to the
last digit, since the fix lies on paths with over 590 ps of setup slack and
the branches add little load. The stage's reports show the paths through each
net that gained a load: the worst, from the sign of the quadrature sample into
the carrier loop's error, keeps +33.8 ps in A and +35.6 ps in B at the
stage's extraction. Power rises by 0.08 mW a partition, from the new cells
and wires and the workload's strong bursts, and by 0.4 to 0.5 mW at the top.
The mutant draw of the partitions' recording runs caught 96.7% of all mutants
and 85% of the control mutants: 19, 94 and 109 survived, the base's, which
are proved, and 96 (``replay_left`` bit 15 stuck at 0), which ``same_onu``
catches since 8fff2f0 through a burst of 33,000 symbols on port 0 (section
7). The tops' draws left mutant 93 alone, the base's proved survivor.

6 Checks
========

The project's own checks ran on both revisions' ECO 2 partitions and tops,
on the netlists and parasitics of the recording runs (``make eco2-own``,
``eco2-equiv``, ``eco2-views``, ``eco2-diff``, ``eco2-spares``,
``eco2-top-same``, ``eco2-unit``). All passed.

.. table:: Own checks on the ECO 2 layouts

   ================================  ======================================  ======================================
   Check                             Revision A                              Revision B
   ================================  ======================================  ======================================
   scan shift, top with partitions   43 of 43 chains, 1,298 compared each    43 of 43 chains
   four-state reset                  0 unknown                               0 unknown
   SLVT share, partition / top       7.1% / 5.3%                             4.6% / 3.5%
   partition clock insertion, skew   184.5, 39.2 ps (<= 350, 80)             187.3, 45.5 ps
   block clock insertion, skew       441.4, 93.0 ps (<= 595, 100)            452.5, 98.1 ps
   partition branch spread           3.4 ps (<= 10)                          6.6 ps
   flat setup / hold, func           +37.2 / +10.1 ps, 8 copies              +28.4 / +8.6 ps, 8 copies
   flat setup / hold, shift          +642.5 / +10.1 ps                       +490.0 / +9.6 ps
   floorplan, partition and top      PASS, PASS                              PASS, PASS
   equivalence                       ECO partition equal to the patched      equal to the patched RTL and to A's
                                     RTL                                     ECO partition
   netlist against the base          8 cells, 22 pins, 16 nets, 0 faults     8 cells, 22 pins, 16 nets, 0 faults
   spare cells with the used list    6 used, 0 faults, 490 of 496 free       6 used, 0 faults, 460 of 466 free
   top against ECO 1                 DEF and netlist equal                   DEF and netlist equal
   revision B pin confirmation       ..                                      PASS against A's ECO 2 top
   carrier and packer unit benches   PASS (30,145 comparisons), PASS         same benches, one copy
   ================================  ======================================  ======================================

The sign-off command's equivalence and RTL checks proved both ECO partitions
against the patched synthesis and the patched RTL (5,189 registers), and both
tops against the patched top synthesis (12,966 registers), with the scan
inputs held at 0. The patched bench's new checks failed on the ECO 1 RTL
(54 errors, soft bits of 1000 sent and none sent at -7) and pass on the
patched RTL. On every port the workload sends 15 to 23 soft bits whose value
lay below -7 and 5 to 19 above +7, all at the clip. ``lock_fail`` compares the
beats of every port in every slot after its stall with the model's packer
(review finding R5 of ECO 1), and fails on a lane that leaves slot 4 to port 5
(6 errors). The carrier's unit bench with the patched model gives 617
mismatches on the ECO 1 RTL and none on the patched RTL.

7 Not run or open
=================

- The sign-off command's frozen check does not take a start that equals the
  final layout ('frozen.start is the final layout itself'), and it cannot read
  the layout tool's database (schema revision 0.139 against its 0.129). The
  ECO 2 tops are ECO 1's tops byte for byte, so their configurations hold them
  against release 1.3 with ECO 1's frozen table, and ``make eco2-top-same``
  stands in for ECO 2's table of every layer held and no net rerouted. The item
  stands in ``signoff/pending`` with a reason that starts 'tool:'.
- The recording runs' partition draw kept mutant 96, caught since 8fff2f0 by
  the long burst of ``same_onu``. The release 1.5 run gives the draw on the
  final bench (run record *Release run of make signoff, release 1.5*).
- The slot-level reference of ``lock_fail`` rests on a delay from symbol 256
  to the header's FIFO write of 183 cycles, fitted to the RTL, which the
  specification does not state. It covers ``lock_fail``'s window only, with
  no reset or stall that a beat starts.
- The beyond-clip counts come from one noise seed, with 5 to 23 soft bits a
  port, and the strong bursts' payload is 2.5 times their preamble, a stress
  case and not a typical channel.
- Review findings E3, E5 and E8 are accepted (design review, section 10):
  below saturation a soft bit still leans half a step towards a one, the
  preamble test's group was not considered for the fix, and four stuck-at-1
  faults of the shared inputs cannot be tested.
- Revision A's spare reach for ECO 1's fix (51.6 to 60.2 um in lanes 3 to 6)
  stays a finding of the spare plan, stated for the next tapeout base in
  design specification, section 9.3.
- Revision B's block skew keeps 1.9 ps of margin (98.1 ps against 100 ps),
  as at ECO 1. The base layouts' global-route overflow stays in
  ``signoff/pending``.

.. image:: ../doc/images/brx_port_eco2_spares.png
   :width: 480
   :alt: ECO 2 partition, revision A, the used spares ringed and the changed nets drawn

The picture shows revision A's ECO 2 partition coloured by unit, with the six
used spares ringed in magenta and the wires of the 16 changed nets in yellow
(``make eco2-pictures`` at 489f2b7).
