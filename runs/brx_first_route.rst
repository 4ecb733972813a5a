..
   ----------------------------------------------------------------------------
   brx_first_route.rst : first route of the top, ECO and sign-off
   ----------------------------------------------------------------------------

==================================
Run record: first route of brx
==================================

1 Run
=====

The top was taken from its synthesized netlist of commit f9ea6c9, before the
packer was rebuilt, through every stage, with the packer region over ports 6
and 7, port buffers and the clock settings of
``brx_clock.rst``, on the partition's abstract, views and GDS from its routed
layout. Four threads were used. The clock stage ended with 34 ps of setup
slack and -15 ps of hold on estimated wires.

2 Global routing
================

Global routing ended with overflow on every horizontal layer, worst at the
mouth of the channel between ports 6 and 7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              568788        322347           56.67%            14 /  0 / 91567
   M4              604742        409488           67.71%            11 /  0 / 96131
   M6              479219        324557           67.73%            13 /  0 / 92585
   Total          6021599       2145463           35.63%            38 / 19 / 339172
   [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill,
     up to 2223% near (670.3, 149.3) um.

The same placement had 18,434 tracks of overflow before the clock stage. The
tree and about 8,000 hold buffers, most of them in the packer's channels, made
it eighteen times worse. Timing repair on these global routes added thousands
of hold buffers against detours and undid itself (hold -1,069 ps at the top's
symbol pipeline), so the route stage now leaves repair to the ECO stage.

3 Detailed routing and ECO
==========================

The router gave up after its first start:

.. code-block:: text

   [WARNING DRT-9910] 359596 violations are left after 0 rounds; this layout does not close.
   [INFO DRT-9984] Why: 45561 nets met in far more places than rounds can part.

The extraction of the ECO stage stops on the shorts (RCX-0577, 32,325 faults)
unless faults are allowed, and the incremental global route stops on the
congestion (GRT-0232) unless it is allowed. With both allowed, the ECO stage
timed func and shift at both corners on the faulty extraction, repaired setup
and hold (1,496 hold buffers) and routed the changes within its time limit.
Its figures rest on shorted wires and are not a measure of the design.

.. table:: Stage figures

   ========  ======  =========  =======  ========  ==========  =======  ======
   Stage     WNS ps  TNS ps     Hold ps  Overflow  Violations  Area     Cells
                                                               um2
   ========  ======  =========  =======  ========  ==========  =======  ======
   place     -192    -5,448     ..       ..        ..          6,732    35,188
   clock     34      0          -15      ..        ..          7,752    44,354
   route     ..      ..         ..       339,172   359,596     ..       ..
   eco       -91     -1,895     -64      ..        673,864     7,875    45,850
   ========  ======  =========  =======  ========  ==========  =======  ======

SLVT cells are 5.3% of the top's cells. The merged GDS was written from the
ECO stage's DEF.

4 Outcome
=========

This layout was not signed off. Its extraction leaves nets without
connections, and sign-off's timing stopped on them:

.. code-block:: text

   error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef
     line 1191854, syntax error

The packer was rebuilt as a bus along the north channel (``brx_placement.rst``),
and the top was laid out again from the new netlist.
