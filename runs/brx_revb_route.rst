..
   ----------------------------------------------------------------------------
   brx_revb_route.rst : first route of the top, revision B
   ----------------------------------------------------------------------------

======================================
Run record: first route of brx_revb
======================================

1 Run
=====

The top of revision B was taken from the synthesized top of commit f3b22f6
through placement, clock tree and routing with the scripts of commit ad7efbb,
on the abstract and views of the routed revision B partition (85.968 x 150
um). The die is 725.184 x 166 um, with 4 um channels between partitions. Six
threads were used.

2 Figures
=========

.. table:: Stage figures, slow corner for setup, fast for hold

   ===========  =======  =======  ========  ===========
   Stage        WNS ps   Hold ps  Overflow  Violations
   ===========  =======  =======  ========  ===========
   place        +7.1     ..       ..        ..
   clock        +18.8    +6.3     ..        ..
   route (GR)   +3.8     +6.9     2,012     30,655
   ===========  =======  =======  ========  ===========

Global routing left 2,012 tracks of overflow, against 1,477 for revision A.
The detailed router started from 138,189 violations (revision A: 20,327) and
stopped after 12 rounds:

.. code-block:: text

   [WARNING DRT-9910] 30655 violations are left after 12 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count falls too little from its peak (87759 to 48531 in 16 passes).

3 Where
=======

Of the last round's violations, 12,453 are of the kind Lef, 12,293 shorts,
3,698 cut spacing and 1,346 metal spacing. By height, 29,828 of the 30,655 lie
above y = 120 um, at the north edges of the partitions and in the north
channel; by width most lie between x = 200 and 400 um, over ports 2 to 4
and at the grant pins. The cause is not found yet. Two candidates stand: the
partition pitch of revision B (89.968 um) is not a multiple of the 0.048 um
M5 track pitch, while revision A's (96.720 um) is, so the copies' north pins
may sit off the top's tracks; and the north channel carries the same wires in
a die 7% narrower.

4 Outcome
=========

The run was stopped before its ECO stage. Revision B of the top has no routed
layout, and every check of its sign-off stays open in ``signoff/pending``.
