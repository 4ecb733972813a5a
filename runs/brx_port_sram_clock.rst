..
   ----------------------------------------------------------------------------
   brx_port_sram_clock.rst : SRAM clock buffers, leaf clusters, port buffers
   ----------------------------------------------------------------------------

==================================================
Run record: SRAM clock buffers and port buffers
==================================================

1 Cause
=======

The first routed partition failed the clock pin slew at the typical corner
(74.7 ps against 60 ps on 36 pins) and had 60.4 ps of skew with OCV against the
60 ps budget. The latest and slowest clock edges were all on one leaf net:

.. code-block:: text

       25   62.55   53.34   27.16 1116.96 ^ clkbuf_leaf_10_clk/Y (BUFx12f_ASAP7_75t_L)
                    61.10    9.78 1126.74 ^ u_ifest.u_cordic.y[3][2]$_DFF_P_/CLK

That leaf also fed the preamble buffer's ``wclk`` and ``rclk``. The flow takes
the SRAMs' clock pins off the net while the tree is built and joins each to the
nearest leaf afterwards, and every SRAM clock pin loads 25 fF. The sign-off
also found three ports that meet logic with no buffer (``burst_start``,
``reg_in_valid``, ``scan_out[0]``).

2 Fix
=====

Each SRAM clock pin now gets a buffer of its own, a twin of the nearest leaf
buffer and fed from that buffer's input, so the SRAM is clocked like the flops
around it without loading their net. The leaf clusters are held to 30 sinks
and 15 um, which gave about 4 ps less skew in a trial on the same placement.
Every port that switches gets a buffer after the scan chains are stitched
(109 inputs, 87 outputs). The trials that decided this, each routed and
extracted, are listed below.

.. table:: Trials on the same placement

   ==================================  ========  ============  ==========
   Clock tree                          Skew ps   TT slew ps    Setup ps
   ==================================  ========  ============  ==========
   SRAMs on a leaf net (first route)   60.4      74.6          12.6
   SRAMs on a leaf, small clusters     55.3      63.6          15.6
   SRAM buffers                        43.8      28.4          17.2
   SRAM buffers, small clusters        39.9      33.7          30.6
   ==================================  ========  ============  ==========

Skew is the spread of register clock arrival at the slow corner with 5% OCV,
late against early, and setup is the router's own extraction.

3 Result
========

The whole sign-off run passed every layout, timing and deck check. Its only
failures were pending rows that no longer match (clocks, electrical, coverage),
which were removed, and two open checks: gate simulation, which fails on the
top's ``u_grant`` queue assertion from random start states, and the record of a
whole run.

.. table:: Before and after

   ==============================  ============  ============
   Figure                          First route   This run
   ==============================  ============  ============
   setup slack, SS, sign-off       18.5 ps       37.0 ps
   hold slack, FF, sign-off        11.7 ps       10.1 ps
   skew with OCV, SS               60.4 ps       41.9 ps
   insertion, SS                   198 ps        179 ps
   clock pin slew, TT              74.7 ps       37.8 ps
   IR drop                         ..            0.67%
   global route overflow           0             0
   router violations               0             0
   cells                           29,860        29,636
   cell area                       4,533 um2     4,550 um2
   SLVT share                      6.1%          7.3%
   ==============================  ============  ============

A second whole run on the same layout, with the pending rows removed, gave
SIGNOFF OPEN: 26 checks pass, and gate simulation and the record stay open.
The SLVT share is 7.3% of 29,636 cells. The SRAM timing views are typical only,
so every figure on a path through an SRAM is an estimate. Skew and insertion
after the fix come from the project's clock script on the sign-off run's slow
parasitics, SRAM clock pins included. The sign-off command's own skew figure
(13.3 ps) has no OCV.
