..
   ----------------------------------------------------------------------------
   brx_port_first_route.rst : first routed partition and its sign-off
   ----------------------------------------------------------------------------

==============================================
Run record: first route of brx_port
==============================================

1 Run
=====

The partition was taken from the synthesized netlist at ``TAPS`` = 4 through
placement, clock tree, routing and the ECO stage, with 4 threads, and then
signed off whole. The netlist has 26,589 cells. Placement ends 2.3 ps short of
setup with ideal clocks, at the CORDIC of the IF estimator, and the clock stage
closes it (slack 22 ps on estimated wires). Global routing ends without
overflow and detailed routing without violations.

2 Hold in shift mode
====================

The router's own extraction of the routed layout, one session for each mode and
corner, found four hold misses in shift mode and two in functional mode at the
fast corner:

.. code-block:: text

   u_frontend.u_hilbert1.product[3][16]$_DFF_P_/SI  194.97  146.45  -48.52 (VIOLATED)
   u_prebuf.write_hold[31]$_DFF_P_/SI               191.82  149.84  -41.97 (VIOLATED)
   ring_addr_q[5]$_DFF_P_/D                         122.69  120.81   -1.88 (VIOLATED)

The shift misses are the paths from ``scan_in`` to the first flop of each
chain, which the functional SDC cuts and the clock stage therefore never
repaired. The ECO stage now times both modes at both corners in one session on
the extracted wires and repairs hold for all four. It added 330 hold buffers
and routed them without violations.

3 Sign-off
==========

The whole run passed slack (setup 18.5 ps, hold 11.7 ps), routing, DRC, LVS,
grid and IR drop. Three layout checks failed:

.. code-block:: text

   fail slew/func/TT: 74.653 ps (at most 60), u_ifest.u_cordic.y[4][1]$_DFF_P_/CLK; 36 of 5189 pins over
   fail port_buffers: 3 ports meet logic with no buffer or pad between: burst_start, reg_in_valid, scan_out[0]

The skew between registers, measured on the same parasitics with 5% OCV, was
60.4 ps against the budget of 60 ps. Both the slew and the skew came from one
leaf net. The flow had joined the SRAMs' clock pins to the nearest leaf of the
register tree, and each of these pins loads 25 fF, so the leaf that fed the
preamble buffer's two pins carried 62 fF and gave its 25 CORDIC flops the latest
and slowest edges of the partition. The tree builder does not see this load,
and reported a skew of 11.7 ps. The fixes are in the run record of the SRAM
clock buffers.

4 Figures
=========

The figures of this run are listed below.

.. table:: First route

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   setup slack, SS, sign-off       18.5 ps
   hold slack, sign-off            11.7 ps
   skew with OCV, SS               60.4 ps
   insertion, SS                   198 ps
   clock pin slew, TT              74.7 ps
   global route overflow           0
   router violations               0
   cells                           29,860
   cell area                       4,533 um2
   SLVT share                      6.1%
   ==============================  ==========

The bench, gate simulation and coverage failed on the top's RTL in this run and
are not the partition layout's. The ECO stage and the views were scripted in
this run and had not been signed off before.
