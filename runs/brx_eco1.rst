..
   ----------------------------------------------------------------------------
   brx_eco1.rst : ECO 1, a burst without lock sent as its header alone
   ----------------------------------------------------------------------------

=======================================================
Run record: ECO 1, metal-only change of the top
=======================================================

1 Change and cones
==================

ECO 1 is the first late change of function on release 1.3 (a3b3076). A burst
whose preamble test fails (header bit 24 at 0) is sent as its header beat
alone, with ``fec_tlast`` and ``fec_tuser`` set, none of its payload enters the
lane's FIFO, and ``FEC_DROP<k>`` does not count it (interface specification,
section 5.1, design specification, section 9.1). In ``brx_pk_lane`` the
header's ``push_last`` takes ``!sym_lock``, and ``dropping`` is set from
``!sym_lock`` at the header push (``eco/eco1/rtl.patch``). The bench patch adds
the case ``lock_fail`` in place of ``silent_onu``, since the sign-off command
takes at most twelve runs, and gives ``reset_core`` three failed bursts across
the reset. ``lock_fail`` fails on the frozen RTL (70 errors, then 42 with the
full-FIFO case of review finding R3) and passes on the patched RTL.

The base synthesis and the synthesis of the patched RTL were compared point by
point on 4,096 random values (``make eco1-cones``). Of 13,942 compare points,
56 changed, and no other: the D pins of ``dropping`` and of ``entry_last[0]``
to ``[5]`` in each of the eight lanes, with cones of 16 to 36 cells in the
patched netlist, which is what the RTL patch reads as. The workload has no
burst without lock, so ``bench_symbols_per_cycle`` stays 8.000; the figure
counts payload decisions only.

2 Spares used
=============

Each lane's fix reads the lane's header register, its port's lock pin, the
core reset and the lane's existing not-``push_last`` net, and takes one cell of
each kind below from one group of the lane, by query. The table lists each
lane's group, its place and its distance to the farthest of the seven changed
registers. Lanes 1, 3 and 5, whose ``dropping`` next state is not an AO21,
take the new term at the D pin and need no AO22; revision A's lane 5 reads the
header true through the group's second inverter, since every inverted copy had
wires on M7.

.. table:: Spare groups used, revision A and B

   ====  ===============  ==============  =========  ===============  ==============  =========
   Lane  Group, A         Place, A (um)   Reach, A   Group, B         Place, B (um)   Reach, B
   ====  ===============  ==============  =========  ===============  ==============  =========
   0     spare_lane0_0    96.0, 133.8     15.6 um    spare_lane0_1    88.5, 118.7     26.5 um
   1     spare_lane1_0    193.5, 137.0    42.4 um    spare_lane1_1    179.1, 127.6    34.1 um
   2     spare_lane2_0    290.4, 138.1    46.0 um    spare_lane2_1    270.0, 126.5    36.3 um
   3     spare_lane3_0    387.0, 135.4    51.6 um    spare_lane3_1    360.5, 125.7    30.8 um
   4     spare_lane4_0    483.7, 136.2    53.4 um    spare_lane4_1    450.0, 126.0    32.2 um
   5     spare_lane5_0    580.3, 134.1    55.3 um    spare_lane5_1    540.3, 127.0    32.8 um
   6     spare_lane6_0    677.3, 134.6    60.2 um    spare_lane6_1    631.5, 127.6    41.9 um
   7     spare_lane7_1    774.3, 128.9    37.8 um    spare_lane7_0    720.3, 134.3    37.6 um
   ====  ===============  ==============  =========  ===============  ==============  =========

Revision A uses 46 spare cells and revision B 45: NOR2x1, INVx1, AOI21x1,
AND2x2 and OR2x2 in every lane and AO22x1 in the AO21 lanes. In revision A
the groups of lanes 3 to 6 lie beyond the plan's 50 um from a changed
register, a finding on the spare plan (design specification, section 9.1;
design review, finding R2). With the group nearest the ``dropping`` register
alone, lane 6 took its south group, 112 um from the header register, and the
header flop drove the new branch at 370 ps of slew against the limit of 320
ps (trial run of the ECO configuration, electrical check). The spare cell
check lists what is left: in each lane the used group keeps its two
registers, two NAND2, an XOR2, an XNOR2, an OAI21, a BUFx8, one inverter
(none in revision A's lane 5) and, in lanes 1, 3 and 5, its AO22, and the
lane's other group keeps all 15 of its cells.

3 Routing and layers
====================

The stage reads release 1.3's routed database of its revision, moves the
pins, holds every other net as special wiring of its own shapes, and routes
the changed nets on M2 to M5 (M5 for the partitions' north pins). Its global
route stored no congestion marker, and the detailed route ended with 0
violations in both revisions, lane 7's 5.1 um channel in revision B
included. A first run without the held nets moved 69 nets that the ECO did
not touch, clock nets among them, on every layer from M1 to M7.

.. table:: Nets and layers

   ================================  ==========================  ==========================
   Figure                            Revision A                  Revision B
   ================================  ==========================  ==========================
   pins moved, cells changed         208, 102                    206, 101
   nets changed (new)                107 (46)                    106 (45)
   nets rerouted, frozen check       107                    106
   layers changed                    M1 to M6, V1 to V5          M1 to M7, V1 to V6
   layers held                       V6, M7, V7, M8, V8, M9      V7, M8, V8, M9
   wire length                       593,330 um (+1,911)                    573,481 um (+1,255)
   ================================  ==========================  ==========================

M1 changes because every new via lands on a cell pin there. M6 and V5 change
where a lock net that gains a load had a hop on M6 (ports 0, 6 and 7 in A;
0, 2, 4, 5 and 7 in B), since the router routes a net that gains a load anew
below the ECO's top layer. M7 and V6 change in revision B for the lock net of
port 7, which had a hop on M7 and no copy to read instead.

4 Sign-off before and after
===========================

The figures below are those of the sign-off runs of release 1.3 and of the
ECO configurations (release 1.3 runs of a3b3076, and the recording runs of 939471c on the layouts of 8212730, ``signoff run --record``).

.. table:: Release 1.3 against ECO 1

   ===============================  ===========  ============================  ============================
   Figure                           Limit        Revision A                    Revision B
   ===============================  ===========  ============================  ============================
   sign-off verdict                 PASS         PASS, PASS                    PASS, PASS
   setup, func, SS                  >= 0 ps      +36.6, +37.2 ps               +36.3, +36.3 ps
   hold, func, FF                   >= 0 ps      +11.7, +11.7 ps               +8.6, +8.6 ps
   setup, shift, SS                 >= 0 ps      +642.5, +642.5 ps             +490.0, +490.0 ps
   slew at SS                       <= 320 ps    213.7, 274.1 ps               224.6, 236.1 ps
   capacitance                      <= 23.04 fF  6.5, 17.2 fF                  12.0, 15.0 fF
   supply drop                      <= 1.2%      0.72, 0.72%                   0.71, 0.71%
   block skew (own check)           <= 100 ps    93.0, 93.0 ps                 98.2, 98.1 ps
   block insertion (own check)      <= 595 ps    441.1, 441.4 ps               452.4, 452.5 ps
   flat setup, func, SS             >= 0 ps      +36.6, +37.2 ps               +28.4, +28.4 ps
   flat hold, func, FF              >= 0 ps      +10.1, +10.1 ps               +8.6, +8.6 ps
   router violations                0            0, 0                          0, 0
   DRC, judged windows              0            0, 0 (266 of 1,326)           0, 0 (249 of 1,241)
   LVS                              PASS         PASS, PASS                    PASS, PASS
   placed cells, cell area          ..           39,222, 7,232.8 um2 (same)    36,703, 7,096.2 um2 (same)
   power, workload                  ..           287.8, 287.8 mW               285.9, 285.9 mW
   coverage, lines / branches       >= 90%       99.0 / 98.4%, same            98.7 / 97.8%, same
   mutants, all / control           >= 85 / 70%  100 / 95%, 100 / 90%          100 / 95%, 100 / 90%
   ===============================  ===========  ============================  ============================

The frozen check passed all its items in both revisions: ports, clock tree,
base layers, pins, pin order, outline and each held layer with 0 changes, and
cells added, removed, moved and resized all 0.

5 Checks
========

The project's own checks ran on both ECO layouts (``make eco1-own``,
``eco1-equiv``, ``eco1-diff``, ``eco1-spares``), on the sign-off runs' netlists
and parasitics of the trial runs of the ECO configurations, which had the same
layouts. All passed.

.. table:: Own checks on the ECO layouts

   ================================  ======================================  ======================================
   Check                             Revision A                              Revision B
   ================================  ======================================  ======================================
   scan shift                        43 of 43 chains, 1,298 compared each    43 of 43 chains
   four-state reset                  0 unknown                               0 unknown
   SLVT share, top                   5.3%                                    3.5%
   equivalence                       equal to the patched RTL                equal to the patched RTL and to A's
                                                                             ECO netlist
   netlist against the base          102 cells, 208 pins, 107 nets, 0        101 cells, 206 pins, 106 nets, 0
                                     faults                                  faults
   spare cells with the used list    46 used, 0 faults, 629 of 675 free      45 used, 0 faults, 690 of 735 free
   floorplan and chains              PASS                                    PASS
   revision B pin confirmation       ..                                      PASS against A's ECO layout
   ================================  ======================================  ======================================

The sign-off command's equivalence and RTL checks proved both ECO netlists
against the patched synthesis and the patched RTL (12,966 registers) with
the scan inputs held at 0.

6 Not run or open
=================

- The recording runs' mutant draw kept one survivor in the lanes, mutant 103
  of lane 6's position count, which ``min_gap`` caught at release 1.3 through
  a port-6 burst whose last beat held nine decisions. ECO 1 makes that burst a
  header alone, so ``lock_fail`` holds a locked burst of that shape on port 6
  since d336d3e, and the release 1.4 run caught mutant 103. That run's draw
  kept mutant 30 instead (bit 52 of the write data of port 6's ONU state
  memory stuck at 0), which ``silent_onu`` caught at release 1.3 through the
  payload of the silent burst. Since 7a83cb9 ``lock_fail`` sends that ONU a
  locked burst right after its silent one, and a run of ``brx_eco1``'s
  function checks caught both (100% of all mutants, 95% of control mutants,
  mutant 93 of the base the only survivor).
- Review finding R5 stays open: the check of the freed slots passes on one
  beat a slot against more than none.
- Revision A's groups of lanes 3 to 6 lie beyond the plan's reach of 50 um
  from a changed register (section 2), a finding on the spare plan.
- Revision B's block skew keeps 1.9 ps of margin (98.1 ps against 100 ps).
- The global-route overflow of the base layouts (70 and 491 tracks) is
  unchanged by ECO 1, whose own route stored no congestion marker; it stays
  in ``signoff/pending``.
- The ECO levels' second DRC draw (``--seed 7``) ran in the release 1.4 run
  and passed on both tops (run record *Release run of make signoff, release
  1.4*).

.. image:: ../doc/images/brx_eco1_spares.png
   :width: 480
   :alt: ECO 1 top, revision A, the used spares ringed and the changed nets drawn

The picture shows revision A's ECO 1 top coloured by unit, with the 46 used
spare cells ringed in magenta and the wires of the changed nets in yellow
(``make eco1-pictures`` at 489f2b7).
