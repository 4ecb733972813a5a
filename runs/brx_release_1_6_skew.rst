..
   ----------------------------------------------------------------------------
   brx_release_1_6_skew.rst : block clock skew and release run, release 1.6
   ----------------------------------------------------------------------------

=====================================================
Run record: release 1.6, block clock skew and release
=====================================================

1 Fault
=======

The project's block clock check read 111.6 ps of skew against the limit of
100 ps on release 1.6's first tops (recording run of b2d3453). The run record
*Release 1.6, three mends and new layouts* first gave that result to revision
B. Both revisions' checks wrote to one log without naming the layout, and the
register counts show that the failing result was revision A's (54,849
registers, against 54,839 in revision B), which a run of the check on revision
B's files alone confirmed at 94.6 ps. The check now names the layout in its
result line.

.. code-block:: text

   clock_tree clk      block, 54849 registers, 24 SRAM clock pins left out
     insertion   473.2 ps  limit  595 ps  latest   u_port1/u_burst_ctrl.seed_drift[8]$_DFF_P_/CLK
     skew        111.6 ps  limit  100 ps  earliest u_packer.gen_lane[5].u_lane.gen_entry[5].stored[120]$_DFF_P_/CLK (361.5 ps)
     branches     15.7 ps  budget  10 ps  u_port7 289.4 ps, u_port1 305.2 ps

The latest registers lie in the partitions behind the latest clock pins, and
the earliest are the top's packer entries. The ECO stage had brought the
partition clock pins within 6.2 ps of each other on the layout tool's
extraction, but sign-off's extraction, by OpenROAD with the same rules and
cut resistances, reads the top's clock trunk 10 to 15% heavier
(``clknet_0_clk``: 33.8 fF against 29.8 fF) and put the first cells behind
the pins 15.8 ps apart. Ports 0 to 3, whose branches the ECO stage had
delayed by 27 to 34 ps to meet port 5 on its own extraction, came out the
latest on sign-off's.

2 Mend
======

The top's patch stage (commit 6a7f18d) reads OpenROAD's parasitics of the ECO
stage's layout and sizes each partition pin's driver, and the buffer ahead of
it where that buffer drives nothing else, among the buffers of every flavor,
to bring each pin to 8 ps before the earliest pin. The layout is then
legalized and the patch stage's routed repair routes and repairs it as
before. The stage's log gives the pins on those parasitics.

.. table:: Partition clock pins on sign-off's extraction, patch stage, before and after, ps

   ==========  ===================  ===================
   Pin         Revision A           Revision B
   ==========  ===================  ===================
   earliest    286.2 to 277.4       222.9 to 214.4
   latest      302.1 to 278.8       234.0 to 217.4
   ==========  ===================  ===================

Each pin's figure after the step is read as it is sized, and a later pin's
sizing can move it a little. In revision B the buffer of ``u_port7`` came
within 2.5 ps of the aim. The own clock check, on the finished layouts, puts
the first cells behind the pins within 3.0 ps in both revisions (section 3).

The routed repair that follows mended 14.8 ps of hold that the earlier
partition clocks had opened in revision A, on the layout tool's extraction,
and ended at +25.3 ps of setup and +12.7 ps of hold in revision A and
+28.8 and +10.1 ps in revision B.

3 Results
=========

The own clock checks on the recording runs' netlists and parasitics are
listed below against the first tops'.

.. table:: Block clock check, first tops against the patched tops

   ==============================  ===================  ===================
   Figure                          Revision A           Revision B
   ==============================  ===================  ===================
   block skew, limit 100 ps        111.6 to 87.6 ps     94.6 to 96.7 ps
   insertion, limit 595 ps         473.2 to 448.9 ps    395.3 to 397.6 ps
   partition branch spread         15.7 to 3.0 ps       11.9 to 3.0 ps
   ==============================  ===================  ===================

In revision B the latest and earliest registers are both the top's own, in
packer lanes 7 and 2, so the balance of the partition pins does not change
its skew, and the 2.1 ps that it loses comes with the routed repair's changes
at the top's leaves. It keeps 3.3 ps to the limit.
