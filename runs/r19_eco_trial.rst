r19: the ECO stage in sessions of its own, trial on the base route
==================================================================

r19 tried the reworked ECO stage (commit e5ed557) on the detailed route of
r18 (``5_2_route.odb``), while r18 went on through the base's route ECO.
It ran the placement session with 2 threads and the route session with 4,
from a working folder outside the checkout, and was stopped in the second
route iteration so that r18's route ECO, which shared the machine, could
finish sooner. It decided the placement and showed that the route starts
without the error of runs r15 and r17.

Cause of r17's count
--------------------

r17 called the router three times in one session: the first call stopped
at 70% of its first iteration on a pin without an access point (DRT-1231),
the second routed the changed nets, and the third routed every net again
after the stage had removed every signal wire. OpenROAD's router builds its
own copy of the design at the first call of a session and only updates it
at later calls. The third call began at 25,166 violations, routed every
net, and still converged to the same 586 markers as the second, in a
report identical byte for byte. Two different routes that end on the same
markers at the same coordinates point to markers that neither route could
clear, held in the router's copy from an earlier call, and not to the
wires: sign-off's routing check, run afresh on the written database, found
none. 324 of the markers name a new cell's net and 464 lie in the box of
the new cells, where the failed first call had routed before it stopped.
We did not find which object of the router's copy holds them.

We read this from the router's source and from r17's reports. We did not
repeat r17 to compare its markers with a fresh check marker by marker,
because that stage takes 1 hour 43 minutes. The reworked stage
calls the router once in each session and writes its database before the
routing check reads it in a session of its own (flow/eco_check.tcl), so
the two counts now come from the same wires.

Placement
---------

The new cells go to the mean of their nets' centroids, without the lattice
and without a window of removed spacers, and the legalizer places them
with every base cell locked. The base is routed but not yet filled, so
sites are free near every target. Nets of more than 16 pins (the flag's
48 selects, the scan enable and the clock) pull nothing. The targets
settled after 13 passes::

   eco: targets settled after 13 passes, last step 0.07 um
   eco: new cells placed within (5.1, 35.4) to (33.5, 91.5) um, moved 1.15 um on average and 12.91 um at most from their targets
   eco: 0 new cells within 2.4 um of the core's edge
   eco: 207 nets changed pins (1 clock nets), listed in eco_nets.txt

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r17 (lattice)
     - r19 (centroids)
   * - box of the new cells (um)
     - (2.3, 73.7) to (18.5, 93.4)
     - (5.1, 35.4) to (33.5, 91.5)
   * - new cells within 2.4 um of the core's edge
     - a column along the west edge
     - 0
   * - spacers removed
     - 5,369
     - none (fill comes after the route)
   * - nets that lose their wires
     - 207, then every net
     - 207
   * - router stops on a pin without access point
     - yes, DRT-1231 at 70% of the first iteration
     - no
   * - violations after the first iteration
     - 1,464
     - 621

Route
-----

The route session read the placed database and made one router call. Pin
access passed without an error, and the first iteration, which routes only
the nets without wires, ended at 621 violations. The second iteration had
reached 30% at 494 when the run was stopped, after 1 hour 35 minutes on 4
threads beside r18's 12. No database of the route was written, so the
routing check and the comparison of nets were not run on r19.
