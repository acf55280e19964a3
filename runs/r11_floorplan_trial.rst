R11: the data-flow floorplan, placed, with its tree and global routes
=====================================================================

The first run of the new floorplan (plan, Floorplan): the macros in three edge columns
facing one logic region, the channels soft-blocked, the capture flops moved beside
their read-data pins after global placement, a placement density of 0.45, and global
routing adjustments of 0.45, 0.35, 0.20 and 0.20 on met1 to met4. It ran on the netlist
of commit 453faba (before the RTL change of run R10), 8 threads, from a copy of the
scripts as they stood before commit 76438ac.

Rows cut out of the channels
----------------------------

The first version cut the rows out of every channel, so that no cell could land there.
The power grid stage then stopped:

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (549.240um, 13.360um) - (2549.780um, 13.840um), layer: met1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The met4 straps run north to south only, so the met1 rails are the only horizontal
joins of the grid, and with the rows gone from the channels of the west and east
columns the logic region's rails and straps formed an island of their own. With the
rows under the columns kept, both nets were in one piece again. The committed version
keeps every row whole and puts soft blockages over the channels, which also lets repair
place the drivers of the macros' address and control pins beside them (review case F1).

Placement, tree and global routes
---------------------------------

======================  ====================================================
Stage                   Result
======================  ====================================================
placement               setup +0.234 ns at ss_100C_1v60, hold +0.050 ns at
                        ff_n40C_1v95 (estimated parasitics, ideal clocks)
capture flops           320 moved beside their pins, with 120 buffers that
                        the timing-driven placement had put in front of them
clock tree (built)      leaf arrivals 3.04 to 7.56 ns at ss before balancing,
                        6.87 to 7.71 ns after (spread 0.84 ns)
clock tree (repaired)   setup +0.086 ns at ss, hold +0.247 ns at ss and
                        +0.058 ns at ff
global routing          486 overflows (met3 140, met4 345, met2 1), usage
                        29.7%, before repair setup -2.261 ns at ss
======================  ====================================================

The overflow is not spread over the logic. A second global route of the same tree with
reports every ten rounds (``-congestion_report_iter_step 10``) left 27 congested tiles
after ten rounds and 5 after forty, 443 overflows in all. The tiles of round ten sit on
the top edges of the lower macro of each pair (u_sym0, u_chan0, u_bgcov0, u_imcov0 at
y = 734.78, 1480.06 and 2225.34 um), plus a few in the logic east of u_sym1; the five
left at the end are all on the top edge of u_bgcov0:

::

   violation type: Vertical congestion
     srcs: net:net12
     comment: capacity:0 usage:1 overflow:1
     bbox = (1538.7000, 1476.6000) - (1545.6000, 1483.5000) on Layer -

The global router's tiles are 6.9 um (15 met2 pitches) from the die's origin, and each
of those edges lies 3.4 um above a tile line, so the tile that holds the pins is half
macro and has no vertical capacity. The fix puts every macro's top edge 0.8 to 1.6 um
above a tile line (commit 4318156); the macro is exactly 99 tiles tall. Run R14 judges
it. The same placement on the netlist of commit aeb25ed (run R12's database) gave 517
overflows and -0.945 ns before repair.

The repair at global routing gave no result: after about 70 minutes of repair_design,
repair_timing started from -1.121 ns at ss (TNS -51.0 ns), and the run was then
terminated from outside before it ended. No detailed routing was started, since the
global routes still overflow.
