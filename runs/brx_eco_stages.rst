..
   ----------------------------------------------------------------------------
   brx_eco_stages.rst : the top's ECO in two sessions, on fresh extraction
   ----------------------------------------------------------------------------

=========================================================
Run record: the top's ECO in two sessions
=========================================================

1 Purpose
=========

The layout of ``brx_route_repair.rst`` reported +0.3 ps of setup and no slew
failure at the end of its ECO stage, but the first whole sign-off run of the
top on it read otherwise:

.. code-block:: text

   OPEN  electrical   0 of 13 items passed
           fail slew/func/SS: 134 pins over; worst rebuffer9330/A 1.128 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
           fail setup/func/SS: -0.47211 ns (at least 0), onu_pipe[125]$_DFF_P_/QN to
             u_port7/burst_onu[5]; 60 of 26853 endpoints miss

2 Diagnosis
===========

The nets that sign-off named carry the same load and resistance in the ECO
stage's own extraction (``u_clock_reset._11_``: 81.0 fF in the stage's SPEF,
83.0 fF in sign-off's). The stage's figures were wrong, not its extraction:
after the repair of its first round, timing kept the repair's estimates for
the nets that it had changed, and the extraction that was read afterwards did
not replace them. The second round therefore saw nothing to repair.

3 Change
========

The ECO is now two stages, each in a session of its own: ``repair``, which
repairs the route on its extraction and routes every net again, and ``eco``,
which reads that layout afresh, extracts it, repairs it and routes the
changes. Extraction also gives each cut layer the platform's resistance; it
moved no figure here. The layout is saved before the last extraction.

4 Figures
=========

.. table:: Stage figures, slow corner for setup, fast for hold

   ========================  =======  =======  ======  ==========  ====================
   Stage                     WNS ps   Hold ps  Slew    Violations  Buffers added
                                               misses
   ========================  =======  =======  ======  ==========  ====================
   repair, on extraction     -533.5   -8.9     ..      ..          3,243, hold 1,510
   repair, new route         ..       ..       ..      1,951       ..
   eco, on extraction        -348.9   +0.6     133     ..          838, hold 522
   eco, its route            ..       ..       ..      1,037       ..
   eco, extracted afresh     -219.8   ..       38      ..          ..
   ========================  =======  =======  ======  ==========  ====================

The last line was read in a session of its own from the ECO stage's database
and SPEF. Its worst paths run from the burst pipeline registers in the north
channel to the partitions' ``burst_onu`` and ``burst_length`` pins:

.. code-block:: text

   u_port4/burst_onu[3] (brx_port)      1222.56 1442.37 -219.81 (VIOLATED)
   u_port7/burst_length[13] (brx_port)  1188.45 1393.75 -205.30 (VIOLATED)
   u_packer.gen_lane[5].u_lane.fec_drop$_DFF_P_/D   -196.22 (VIOLATED)

The router of the ECO stage stopped at 1,037 violations (924 to 877 in 16
passes), most over the grant pins, between x = 350 and 450 um and above
y = 140 um.

5 Outcome
=========

This layout is revision A's final layout of the first full pass, and its
whole sign-off run is recorded in ``brx_signoff.rst``. The misses stand in
``signoff/pending``. The next steps are to place each burst pipeline register
by its partition's pins, and to give the grant scheduler's corner of the
north channel more room before the ECO's buffers come in.
