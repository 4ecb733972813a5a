..
   ----------------------------------------------------------------------------
   brx_route_repair.rst : top repair against the extracted channel nets
   ----------------------------------------------------------------------------

=========================================================
Run record: repair of the top's long nets before routing
=========================================================

1 Purpose
=========

The first clean route of the top (``brx_grant_push.rst``) read -457.5 ps of
setup slack and about 125 slew failures once extracted, against +6.0 ps on the
global router's estimate. This record covers the runs that followed, all on
the RTL of commit f3b22f6 with six threads.

2 Runs
======

.. table:: Repair settings and their outcome

   ======================================  ========  ========  ===========  ============
   Setting                                 Buffers   Overflow  Router       Extracted,
                                           added                violations   before ECO
   ======================================  ========  ========  ===========  ============
   repair on extraction, in the ECO        4,019     ..        9,137 left   -9.6 ps after
   stage (first round)                                         after 20     its repair
                                                               rounds
   wires cut at 80 um with 40% slew and    2,857 at  867       8,086 left   +45.5 ps,
   20% load margin after placement and     place,                           hold -26.0
   after global routing                    7,798 at
                                           global
                                           route
   ======================================  ========  ========  ===========  ============

Repair on the extracted wires in the ECO stage found 564 slew and 938
wire-length failures, and its buffers left the router 9,137 violations that it
could not clear in 1,200 s. Cutting the wires and keeping margins before
routing brought the extraction in line with the estimate (+45.5 ps), but the
same margins on the global routes found 2,655 slew failures and added 7,798
buffers, and detailed routing then stopped at 8,086 violations.

3 Padding of the grant scheduler
================================

The first two runs' router violations lay mostly over the grant pins: of the
8,311 that the ECO's full reroute left, 5,000 stood between x = 350 and 400
um and above y = 140 um, where the grant scheduler's shared logic fills the
channel between ports 3 and 4 and the north channel above it. Its 6,873 cells
now keep two free sites on each side during placement, and the ECO stage's
first round routes every net again on the repaired placement, its second
round the changes alone.

.. table:: Stage figures of the kept run, slow corner for setup, fast for hold

   ===============  =======  =======  ========  ===========  =====================
   Stage            WNS ps   Hold ps  Overflow  Violations   Buffers added
   ===============  =======  =======  ========  ===========  =====================
   place            +58.5    ..       ..        ..           3,039
   clock            +51.3    +7.2     ..        ..           4,275 hold
   route (GR)       -0.2     +0.1     991       1,000        10,632 hold at GR
   eco, extracted   -533.5   -8.9     ..        ..           ..
   eco round 1      +0.3     +6.5     ..        1,951        3,243 and 1,510 hold
   eco round 2      +0.3     +6.5     ..        0            8 and 156 hold
   ===============  =======  =======  ========  ===========  =====================

The router of the route stage stopped itself at 1,000 violations (the count
fell from 4,512 to 1,739 in 16 passes); the ECO's full reroute reached 1,951
and its second round none. After round 2 no net breaks the slew, load or
fanout limits on the extracted wires. The hold repair on the global routes
added 10,632 buffers against a miss of 67.8 ps that extraction did not
confirm (-8.9 ps); that repair is the next place to save cells and tracks.

4 Outcome
=========

The wires are cut at 80 um with the margins after placement only, the grant
scheduler is padded, and the route stage repairs timing alone. The ECO stage
repairs slew, load, setup and hold on extracted wires in two rounds, the
first with a full reroute. The run above, on the scripts of this record's
commit, gave the top's final layout of revision A.
