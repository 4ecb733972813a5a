..
   ----------------------------------------------------------------------------
   brx_clock.rst : top clock tree against the partition's insertion
   ----------------------------------------------------------------------------

=============================
Run record: top clock tree
=============================

1 Purpose
=========

The top's clock stage builds the ``clk`` and ``ring_clk`` trees on the placement
of the packer region (``brx_placement.rst``). The partition's slow view gives
123.8 to 169.3 ps of insertion to its earliest register and 169.3 to 209.8 ps
to its latest, over its table of input slews. The tree builder reads these, so
the top's registers are balanced against the partition's. Figures are at the
slow corner on estimated wires, latest arrivals, derates included.

2 Tree settings
===============

Each setting below was built on the same placement, without timing repair.
"Registers" are the top's own.

.. table:: Tree builder settings

   ==========================  =========  ========  =========  =========  ===========
   Skew limit, other options   Registers  Register  Partition  Unshared   Largest
                               ps         spread    pins ps    latency    register
                                          ps                   ps         slew ps
   ==========================  =========  ========  =========  =========  ===========
   100                         446 - 543  97        28 apart   198        135
   40                          393 - 458  65        16 apart   210        104
   40, slew aim 45 ps          421 - 633  212       31 apart   247        115
   25                          436 - 510  74        29 apart   256        124
   ==========================  =========  ========  =========  =========  ===========

A limit of 40 ps was kept. The slew aim made the tree worse. The skew limit
also decides the latency, because the builder pads every branch to the slowest.

3 Partition branches
====================

The builder leaves the eight partition clock pins up to 40 ps apart. The clock
stage then brings each pin to the latest one, trying every size of its driver
and each buffer in front of the pin, up to four times a pin. Timing repair
moves and resizes the buffers above these pins, and stops with ODB-0368 on any
that is marked dont_touch, so the pins are balanced again after repair.

.. code-block:: text

   clock: u_port0/clk        265.8 ps to   291.7 ps (size BUFx2_ASAP7_75t_R)
   clock: u_port2/clk        268.2 ps to   292.9 ps (insert BUFx8_ASAP7_75t_L)
   branch_mismatch                   3.1
   unshared_latency                231.1

4 Result
========

The figures after the clock stage are listed below against the budgets of the
specification's clock tree section, first for the packer of commit f9ea6c9 in
its region, then for the rebuilt packer on its bus, which is the layout that
went on to routing.

.. table:: Clock figures after repair, slow corner

   =============================================  ======  ===========  ===========
   Quantity                                       Budget  Old packer   Packer bus
   =============================================  ======  ===========  ===========
   latency at the partition clock pins            ..      324 - 330    256 - 258
   mismatch between the top's branches            10 ps   5.4 ps       2.6 ps
   top latency that partitions do not share       200 ps  280 ps       222 ps
   partition registers, pin plus view             ..      448 - 540    379 - 468
   top registers                                  ..      411 - 601    384 - 424
   insertion from the block pin to any register   595 ps  601 ps       468 ps
   setup slack, estimated wires                   0       34 ps        32 ps
   hold slack, estimated wires                    0       -15 ps       6 ps
   hold buffers                                   ..      about 8,000  5,380
   =============================================  ======  ===========  ===========

With the packer bus the top's registers (mean 404 ps) lie inside the
partition's range and the spread over both is about 89 ps before derates.
The unshared latency still misses its budget by 22 ps, because the tree
splits right after its root and the far pins lie 340 um away. The 5% derate
on the unshared 222 ps costs about 22 ps of skew across the block. Most hold
buffers sit on the scan chains, whose neighbours hang on different leaves of
the tree. ``ring_clk`` reaches its 85 registers at 457 ps, within 2 ps.

5 Open
======

A trunk of its own along the north channel, with the split made later, would
cut the unshared latency. The scan chains should be stitched again after the
tree, in the order of its leaves, which would remove most of the hold buffers
that now crowd the packer's channels. Neither was tried.
