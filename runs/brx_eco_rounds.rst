..
   ----------------------------------------------------------------------------
   brx_eco_rounds.rst : scan by leaf, burst stages and routed repair
   ----------------------------------------------------------------------------

===================================================
Run record: scan by leaf, burst stages, routed repair
===================================================

1 Starting point
================

The first full pass left the top of revision A with SIGNOFF OPEN
(``brx_signoff.rst``): setup -237.9 ps at SS from the burst pipeline
registers to the partitions' ``burst_*`` pins, 82 slew misses, and 1,297
router markers that the ECO stage's router left over the grant pins. Its
stages had added 4,275 hold buffers at the clock stage, 10,632 on the global
routes and 2,032 more in the two ECO stages. Each run below was made with the
scripts of this record's commits on the RTL of commit f3b22f6, eight threads
unless named.

2 Hold buffers and scan order
=============================

Of the loads that the global-route repair had given a hold buffer, 6,156 were
scan inputs (``SI``) and 617 data inputs. The chains were stitched by
location before the clock tree existed, so half of the scan links joined
flops under different leaves of the tree, and every such link fails hold by
the skew between the leaves. The clock stage now stitches each clock's flops
again once the tree is built: flops of one leaf follow each other, and the
leaves follow a nearest-neighbour tour from the scan ports. The chains keep
their ports and equal lengths, and buffers that served only the old links are
removed (477 and 27 in the run of section 4).

.. table:: Hold buffers by stage

   ===================================  ===========  ===========  ===========
   Stage                                Before       Scan by      Section 4
                                        (ba773dd)    leaf         run
   ===================================  ===========  ===========  ===========
   clock stage, placement estimate      4,275        454          383
   route stage, global routes           10,632       5,224        4,653
   ===================================  ===========  ===========  ===========

The global router's estimate still reads the clock late: at the route stage
the partitions' clock pins read 326 to 380 ps and the top's registers 485 to
622 ps, against 257 ps and 384 to 418 ps at the clock stage and 248 to
277 ps of extracted latency at the pins in the first pass. Its hold repair is
left in, since the route closed with it, and the extraction that follows
showed 4 failing hold ends.

3 Burst stages and the grant pins
=================================

The burst pipeline registers of ports 4 to 7 stood between x = 288 and
387 um, up to 400 um west of their partitions' pins, because both of their
nets are point to point and the placer may put such a register anywhere on
the way. A first try moved each register to its pins after global
placement, but the timing-driven placer had already buffered those nets, and
the trace stopped at the buffers. The place stage now puts each register and
its inverter just north of the pins before global placement and holds them
there (FIRM) until it ends. In the run of section 4 the registers of port 7
stand at x = 716 to 718 um, by its pins.

The global routes overflowed most in the north channel under the grant pins
(x = 350 to 400 um), in both revisions, so the channel there is kept free of
cells, 15 um either side of the pins. The layout tool's crosstalk buffers
(2,642 nets at the first extraction), which no limit asks for, were turned off
by a hook in ``tools/``.

Overflow of the global routes varies more between runs than these changes
move it. Four runs at three threads, each with one change on the scan-by-leaf
scripts, read as follows.

.. table:: Global route overflow, revision A, three threads

   ===========================================  ==========
   Scripts                                      Overflow
   ===========================================  ==========
   scan by leaf alone                           986
   with the grant keep-out                      698
   with the burst stages at their pins          448
   with the crosstalk buffers off               693
   all three, eight threads (section 4)         1,636
   ===========================================  ==========

The same scripts at eight threads read 187 without the three changes. The
detailed router closed the route of section 4 without a violation in about
900 s, despite the 1,636 tracks.

4 Routed repair
===============

On the route of section 4, extraction read setup at -535.3 ps and hold at
-32.1 ps, where the global routes had read +24.6 ps and +7.2 ps. Three ways of
repairing it were tried on the same route.

.. table:: Repair of the routed top, revision A

   ===========================================  ==========  ==========  ===========
   Repair                                       Setup ps    Hold ps     Router
                                                                        violations
   ===========================================  ==========  ==========  ===========
   own repair, every net routed again           ..          ..          1,812
   own repair, changed nets routed (2 stages)   -332.1      ..          731, 1,861
   routed repair in rounds, setup margin 10 ps  -304.7      +5.1        0
   routed repair in rounds, no setup margin     +4.3        +5.1        0
   ===========================================  ==========  ==========  ===========

The routed repair is the layout tool's own command, called from a hook in
``tools/``: each round repairs on extracted wires, routes the changes,
extracts again and is kept only if it gains. Without a margin its first round
closed setup and its second the slew limits; with 10 ps of margin each round
brought new router violations and was undone. The figures are the tool's
full extraction of the saved layout; sign-off's are in section 5. The eco
stage is now this repair alone, and the repair stage is gone.

5 Sign-off's reading and the eco stage's passes
===============================================

A run of sign-off's slack, electrical and routing checks on that layout read
setup at -5.8 ps (``fec_tready`` to ``u_packer.u_queue.fec_tdata[80]``), hold
in the shift mode at -36.7 ps (``scan_in[32]`` to its chain's first flop), 14
pins over the slew limit and one port without a buffer (``grant_valid``).
The repair had not seen the last three: the functional SDC holds ``scan_en``
at 0, so the enable's nets carry no slew, and cuts the paths from the scan
inputs, which only the shift mode times. The eco stage now frees ``scan_en``,
times the scan inputs for hold (their setup budget belongs to the shift
clock, and timed on the functional clock it read -3.3 ns), and buffers each
input port that lacks a buffer before it repairs.

.. table:: Eco stage variants on the route of section 4

   ===============================================  ==========  =========  ===========
   Variant                                          Setup ps    Hold ps    Outcome
   ===============================================  ==========  =========  ===========
   ``scan_en`` and ``scan_mode`` free, scan inputs  -2,951      ..         stopped
   timed for setup and hold, port buffers kept in
   every stage (route: 677 violations)
   ``scan_en`` free, scan inputs for hold, pass 1   +4.2        +5.0       kept
   the same, pass 2 with 10 ps of setup margin      +14.3       +5.0       kept
   a first pass aiming at 240 ps of slew            -322.7      +5.1       stopped
   ===============================================  ==========  =========  ===========

Sign-off read the 10 ps margin back as +3.3 ps of setup and +5.9 ps of hold,
with two pins still over the slew limit (348 and 342 ps), each at the end of
about 190 um of wire from a CKINVDCx20, where the router's timer read 256 and
250 ps. A third pass therefore aims at 240 ps of slew; asked of the first
pass, that aim brought router violations that undid every round.

6 Whole sign-off run
====================

The layout of commit 512af25 had a whole run of the sign-off command, six
threads. 28 checks passed, drc and record failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  drc          3 of 6 items passed, 2550 s
     fail rule/M6.W.2: 253 of 'Max. vertical width of M6 : 640nm' at (476.74, 158.54) ...
     fail rule/M7.W.2: 443 of 'Max. horizontal width of M7 : 640nm' at (390.19, 151.27) ...
     fail rule/V6.S.1-2-3: 4263 of 'Min. spacing between V6 : 45nm' at (389.87, 151.27) ...
     note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   FAIL  record       13 of 16 items passed
   figures: setup_slack_ns=0.003867 hold_slack_ns=0.005859 cell_area_um2=7520
     power_mw=288.24 wire_length_um=6.3586e+05
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: drc, record

.. table:: Top of revision A, whole sign-off runs

   ====================  ==============  ==============
   Figure                ba773dd         512af25
   ====================  ==============  ==============
   setup, SS             -237.9 ps       +3.9 ps
   hold, FF              +5.2 ps         +5.9 ps
   router markers        1,297           0
   slew misses, SS       82              0
   judged DRC markers    5,129           4,959
   IR drop               1.01%           1.14%
   placed cells          58,698          41,155
   ====================  ==============  ==============

The record check failed because the figures moved from the first pass, and
they were recorded afresh with ``--record`` on slack, size, exceptions,
placement and routing.
The drc markers lie in the power grid, not in the routed wires. The core
grid's M5 to M8 stacks and the partition grid's M6 to M9 stacks pass through
M6 and M7 pads as wide as the 1.6 um M8 and M9 straps, over the 640 nm that
those layers allow, and their V6 cuts stand closer than 45 nm. The first
pass's 5,129 markers were put down to its unfinished route; the grid has not
changed since, so these were likely among them. They stay open in
``signoff/pending``. The deck judged a fifth of the windows.

The project's own checks on this layout: four-state reset, scan shift through
all 36 chains, SLVT (3.6%), the partition's clock and the floorplan checks
pass. Block clock skew fails (148.1 ps against 100 ps, the packer lanes'
gated entries at 474.6 ps late against their input registers at 326.5 ps
early), and flat setup at SS misses by 1.6 ps on two ends from
``fec_tready``, where sign-off's own reading of the same path passes. The
unshared top latency (239.0 ps against 200) and the branch mismatch (28.8 ps
against 10) stay over their budgets.

7 Clean checkout and revision B
===============================

``make -j3 signoff`` ran twice on a clean clone with an empty build folder.

.. table:: Runs of make signoff on a clean checkout

   ==========  =============================================  ==================================
   Commit      Reached                                        Stopped
   ==========  =============================================  ==================================
   ed492be     both levels synthesized, GDS of brx_port,      during the top's sign-off run,
               brx_port_revb and brx; brx_port and            which a stray command ended with
               brx_port_revb SIGNOFF PASS; the top's route    a duplicate run; brx_revb in its
               and eco figures equal to the working tree's    route stage
               (0 router violations, +4.25 / +5.08 ps)
   ac9e4b5     brx_port and brx_port_revb SIGNOFF PASS;       the top's eco stage, ended by a
               brx routed with 0 violations; brx_revb to      stray command; make then stopped
               GDS                                            with an error
   ==========  =============================================  ==================================

The clone of the second run was then brought to commit 7440c16 and ``make
-j3 signoff`` went on in it: make redid only the top's eco stage, and every
sign-off run. Both partitions passed again. The top's run read the figures of
section 6 to the picosecond (setup +3.9 ps, hold +5.9 ps) and the same drc
markers, but its levels and record checks failed: it started beside the
partitions' runs, which empty their folders as they start, so it found no
judged partition GDS and read 17.1 mW of power without the partitions'
271 mW. The tops' runs now wait for their partitions' (commit 3ee4720).

Both levels of revision A thus reached GDS from a clean checkout at commit
ed492be; the eco stage has changed since (commits e05833e to 512af25), and
its layout was built by make in the working tree from committed files. The
top of revision B routed globally with 1,579 tracks of overflow (254 in the
south channel, at its west end) and its detailed route left 31,967
violations after 13 rounds, so its eco stage repaired nothing.

The same continued run gave revision B's top its first whole sign-off run, on
its unfinished route: SIGNOFF FAIL with routing, lvs (160 shorts), drc,
slack (setup -42.6 ps, hold -1.8 ps), electrical (77 slew misses), clocks,
ir and record open, and its other checks passing. Its pending rows now give
these figures, and the rows of the checks that pass were removed.
