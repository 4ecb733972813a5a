..
   ----------------------------------------------------------------------------
   brx_signoff.rst : whole sign-off runs of the first full pass
   ----------------------------------------------------------------------------

============================================
Run record: whole sign-off runs, first pass
============================================

1 Runs
======

Each level of revision A had one whole run of the sign-off command on its
final layout, six threads for the top and four for the partition. The
partition's layout comes from the scripts of commit c154e87, the top's from
commit ba773dd, both on the RTL of commit f3b22f6. Revision B's partition
had a whole run too; revision B's top has no routed layout
(``brx_revb_route.rst``).

.. table:: Verdicts

   ==================  ===================  ================================
   Configuration       Verdict              Checks
   ==================  ===================  ================================
   ``brx_port``        SIGNOFF PASS         28 passed
   ``brx_port_revb``   SIGNOFF PASS         27 passed, record written
   ``brx``             SIGNOFF OPEN         23 passed; open: routing, drc,
                                            lvs, slack, electrical,
                                            constrained
   ==================  ===================  ================================

2 Top, lines from the report
============================

.. code-block:: text

   OPEN  slack        41 of 42 items passed
     fail setup/func/SS: -0.23793 ns (at least 0), length_pipe[253]$_DFF_P_/QN to
       u_port7/burst_length[13]; 52 of 26853 endpoints miss, by 5.354 ns in all
   OPEN  electrical   0 of 13 items passed
     fail slew/func/SS: 82 pins over; worst load_slew35055/A 0.9576 ns (at most 0.32)
     fail capacitance/func/SS: 1 pins over; worst load_slew12588/Y 92.78 fF (at most 92.16)
   OPEN  lvs          6 of 7 items passed
     fail shorts: 151 shorts: adc6_data[15] to net33194, grant_data[32] to grant_data[37], ...
   OPEN  routing      4 of 39 items passed
   OPEN  drc          3 of 14 items passed
     fail rule/M4.S.2: 156 of 'Min. horizontal spacing between M4 : 40nm' at (368.88, 162.26) ...
   OPEN  constrained  18 of 19 items passed
     fail crossings/func: clk to ring_clk: no bound on the paths to
       u_ring_master.u_node.msg[4][1]$_DFFE_PP_/SI
   PASS  clocks, ir, power, gatesim, mutants, equiv, crossings, levels, goals and 14 more
   figures: synth_cells=27193 die_area_um2=1.2944e+05 cell_area_um2=9094.7
     power_mw=289.26 setup_slack_ns=-0.23793 hold_slack_ns=0.00523
     ir_drop_pct=1.012 router_violations=1297 drc_violations=5129

3 Diagnosis
===========

- Routing, DRC and LVS: the ECO stage's router stopped at 1,037 violations
  over the grant pins (``brx_eco_stages.rst``); the router's own checker reads
  1,297, and they include 151 shorts.
- Setup and slew: the burst pipeline registers stand in the north channel
  away from the partitions' ``burst_*`` pins, and long channel nets keep
  slews up to 958 ps after repair.
- Constrained: the functional SDC gives ``scan_in[35]`` and ``scan_out[35]``,
  the ports of the ring_clk chain, delays on ``clk``. The shift SDC puts them
  on ``ring_clk``. The same change in the functional SDC moves the top's
  placement, so it waits for the next layout run.

An earlier whole run of the top, on the layout of ``brx_route_repair.rst``,
read -472.1 ps of setup and 134 slew failures where its ECO stage had
reported +0.3 ps; it led to the two ECO sessions of ``brx_eco_stages.rst``,
and its structure and crossing misses led to commit 907cff9.

4 Own checks on revision A
==========================

.. code-block:: text

   reset_x: 1750 clk and 175 ring_clk samples, 0 unknown          PASS
   brx_port  29636 cells  SLVT 7.3%                               pass
   brx       58698 cells  SLVT 4.7%                               pass
   clock_tree partition  insertion 180.0 ps (350)  skew 41.2 ps (80)   PASS
   clock_tree block      insertion 460.0 ps (595)  skew 130.7 ps (100) FAIL
   flat_timing func slow setup -221.7 ps  FAIL   hold +25.5 ps  pass
   flat_timing func fast setup +183.8 ps  pass   hold  +5.4 ps  pass
   flat_timing shift slow setup +401.4 ps pass   hold +25.5 ps  pass
   flat_timing shift fast setup +703.7 ps pass   hold  +8.9 ps  pass
   check_floorplan brx_port, brx on the final DEFs                 PASS

The block's skew runs from the grant queues' gated entry registers (329.3 ps)
to the packer lanes' entry registers (460.0 ps): the tree builder balances
the branches behind clock gates coarsely. Revision B's own checks did not run,
since its top has no final layout.
