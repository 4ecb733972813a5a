..
   ----------------------------------------------------------------------------
   brx_placement.rst : top placement, channel load and packer region
   ----------------------------------------------------------------------------

==========================================
Run record: top placement and channel load
==========================================

1 Purpose
=========

The first placements of the top ``brx`` with its real netlist, from the RTL of
commit f9ea6c9 with local changes to the top's layout scripts. The partition
stands in its abstract from its routed layout and its timing views. The die is
779.760 x 166.000 um, from the partition's width of 90.720 um. All runs used
four threads.

2 Scan ports
============

The first run stopped before stitching. The scan inputs of port 0 read as free:

.. code-block:: text

   Error: place.tcl, 27 scan: 4 chains planned, free ports {scan_in[0]} {scan_in[1]}
     {scan_in[2]} {scan_in[3]} {scan_in[32]} ... / {scan_out[32]} ...

Global placement's repair buffers the long nets from the east edge to port 0,
so those ports no longer reach a partition pin. The free ports are now found
before global placement.

3 Channel load
==============

Synthesis gives the top 26,328 own cells (5,039 um2) against the plan's 14,000.
After placement and its repair there were 6,380 um2 of cells. The core area of
the north channel is about 8,900 um2, so the north channel alone would stand at
72% before the clock tree and the hold buffers, which added about 2,000 and
2,600 to 9,400 cells in the runs below. The own logic therefore uses every
channel. The cells of the first placement, with no region, lay as follows.

.. table:: Cell area by channel, first placement

   ==================  ======  ========
   Channel             Cells   um2
   ==================  ======  ========
   north               16,452  3,435
   between partitions  10,186  1,885
   south               3,962   679
   east                1,616   380
   ==================  ======  ========

4 Congestion
============

Global routing of that placement failed. Partitions block M1 to M6 and M7
runs vertically, so only the north and south channels carry horizontal
wires across the die:

.. code-block:: text

   [WARNING GRT-1285] 1573 nets must cross the edge of the area from (478.8, 0.0)
     to (582.5, 166.0) um, but at these settings the router counts 1224 tracks
     across it

The packer's eight FIFOs lay beside their partitions, so the 133-bit heads of
all ports crossed the die to the 8:1 read multiplexer at the FEC pins. The
packer was then held to a region at the east end during global placement only,
and the south channel was given a soft keep-out. The region was released before
repair, since buffers of the tree and of repair join no group: with the region
kept, clock buffers were legalized outside it and the tree reached 1,074 ps of
latency and 570 ps of slew. Each region below was placed and globally routed
(the overflow is the router's total after its rounds).

.. table:: Packer region against global-route overflow

   ===================================  ==========  =========  =========  ========
   Region (channels east of ports,      Layer       Overflow   Worst      WNS at
   north channel from port)             adjustment  (tracks)   gcell      place ps
   ===================================  ==========  =========  =========  ========
   none                                 0.25        failed     166%       -913
   3 to 7, from 3                       0.25        248,044    401%       -1,104
   4 to 7, from 4                       0.25        146,299    368%       -873
   5 to 7, from 5                       0.25        60,612     183%       -534
   6 and 7, from 6                      0.25        55,346     203%       -260
   6 and 7, from 6                      0.10        18,434     153%       -260
   4 to 7, from 7                       0.10        17,719     183%       -767
   5 to 7, from 6                       0.10        29,159     295%       -283
   ===================================  ==========  =========  =========  ========

A compact packer is better, but none of the regions routes. The remaining
overflow is horizontal, in the north channel over the packer and at the mouths
of its channels, where the 128-bit beats of eight ports meet in one
multiplexer. The region over ports 6 and 7 with an adjustment of 0.10 was kept.

5 Outcome
=========

The top did not route in this outline with this packer. The packer was rebuilt
as a lane beside each port and one registered bus along the north channel
(commit d1cfae8), which needs about 133 horizontal tracks. The top then grew to
27,178 own cells, and its first placement, with no packer region and the soft
keep-out of the south channel, left only 262 tracks of global-route overflow
at an adjustment of 0.10:

.. code-block:: text

   M4              604742        258115           42.68%             1 /  0 /  3
   M6              479219        186276           38.87%             1 /  0 / 10
   Total          6016000       1073014           17.84%             3 /  6 / 262

The packer region is therefore left out (``packer_ports`` empty), and the
setting stays for a packer that must be held to the east end. Revision B's
south-channel jogs were not tried.
