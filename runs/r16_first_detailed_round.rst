R16: first round of the detailed router on the R14 global routes
=================================================================

One round of ``flow/route.tcl`` (``ROUTE_END_ITER=1``, 8 threads) on the global routes
of run R14, from a copy of its database, to see whether the global router's map with
adjustments of at least 0.2 predicts the detailed router.

====================================  ==================  ==================
Figure                                R07 (R05 routes)    R16 (R14 routes)
====================================  ==================  ==================
global overflow before the route      450                 3
adjustments met1 to met4              0.15 to 0.00        0.45 to 0.20
violations after the first round      118,809             25,423
time of the first round               about 11 minutes    6.4 minutes
====================================  ==================  ==================

The router's report lists 17,317 of the 25,423: 9,314 met1 shorts, 5,813 met1 spacing,
522 met2 shorts, 418 met2 spacing, 413 met4 non-sufficient metal overlaps, 344 met4 and
286 met3 spacing, 124 met3 and 40 met4 shorts, 40 mcon cut spacing and two others. They
are spread over the logic region (the densest 500 um squares hold about 2,000 each),
and only 81 involve a held clock trunk. This is the usual state after a first round,
and the R14 routes start at a fifth of R07's count.

The stage then stopped with a segmentation fault at the end of the router's run,
before it wrote anything:

::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    5# drt::TritonRoute::endFR()

This is the crash that the trunk stage's sample met (run R13), and the sign-off notes
describe it for nets held as special in a session read from a database rather than
from a DEF. With the trunks held this way, the routing stage therefore cannot finish
as committed. The next step is to route from the DEF, as those notes describe, or to
hold the trunks by another means; until then no routed database of the new floorplan
exists, and the trunk release in ``flow/route.tcl`` has not run.
