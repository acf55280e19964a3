R40 to R42: the repairs of release 1.1 laid out again
=====================================================

The RTL of commit 253ee47 mends two bugs of release 1.1. The write-back pointer no
longer claims carrier 0 of a just-completed symbol whose lowest carriers are masked,
and the core-reset status reaches the APB side only through a two-flop synchronizer.
Both change the netlist, so the block was laid out again from synthesis.

R40 is ``make signoff`` in a clean clone of commit 253ee47, with an empty build folder
and an empty home folder (``env -i``), at the pinned thread counts (the flow 8, the
detailed router 10, sign-off 8), started at 18:05 UTC. During its clock tree stage
(19:12) the clone was fast-forwarded to commit cb49239, whose changes after 253ee47
touch no prerequisite of any flow stage (bench cases, bench, sign-off configuration,
own checks and documents), so that the sign-off step would read them. R40 stopped twice
in the trunk stage, and each stop was read and mended on main (below). R41 is ``make
signoff`` again in the same clone, fast-forwarded to commit 918e4c5, from 20:06 UTC.
Make rebuilt the clock tree and every later stage, and kept R40's synthesis, floorplan,
grid and placement, whose inputs had not changed.

Trunk stage stops
-----------------

Both stops came in the first balance round on the routed trunks, whose wire stubs are
diodes placed so far from a trunk's pins that the route to them adds the missing load.
The first route of the trunks was clean both times (0 violations); the leaf inputs were
then 0.436 ns apart on the nominal extraction, against 0.285 ns on the tree of release
1.1 (run R33, trial D), so the round gave 203 trunks wire.

=========  ==========  ======================================================
Attempt    Commit      What the router did after balance round 1
=========  ==========  ======================================================
R40        253ee47     16 shorts after 20 rounds, all on clk_trunk_588_net: two
                       stubs in the first row under u_bgcov0's south edge, beside
                       the trunks' 1 um keep-out band, and the trunk taken up
                       through the band and over the macro on met4 (its rings
                       and obstruction)
R40, 2nd   d0299b9     58 shorts on clk_trunk_587_net and clk_trunk_620_net: stubs
                       on the far side of u_bgcov0 and u_imcov1, 550 to 630 um from
                       the driver, which the old test counted as reached round the
                       macro's corner from another pin of the net
R41        918e4c5     0 violations in both rounds
=========  ==========  ======================================================

The test that the stubs had to pass allowed any pin of the net with an L to the stub
clear of the macros, but the global router joins a stub to the net's nearest point, and
it reads the macros' met3 and met4 as partly free (its usage on those layers stayed
under 2% in the stage's incremental routes, so the routes over the macros were not
forced by congestion). A debug session on R40's second tree dumped the stubs of the two
failing trunks before detailed routing: clock_stub_1454 at (1881.9, 789.1), east of
u_bgcov0, on a trunk driven from (1328.9, 789.1) west of it; clock_stub_1434 at (2999.3,
1376.6), east of u_imcov1, driven from (2366.7, 1376.6). Commit d0299b9 kept stubs 10 um
off the macros, which mended the first case but not the second. Commit 918e4c5 places a
stub only where the box from its net's nearest standard-cell pin, widened by 5 um, is
clear of every macro and the notch. The same rule applies at the clock tree stage, where
it also changed the tree's balance: the leaf inputs ended 0.107 ns apart there, against
0.244 ns with the old test.

R41 stopped by hand
-------------------

R41 passed the trunk stage: 0 violations in both balance rounds, 25 trunk diodes, 4
polygons under the minimum area patched, and the leaf inputs 0.232 ns apart on the
nominal and 0.240 ns on the maximum extraction (R39: 0.169 and 0.180 ns), inside the
stage's 0.28 ns. Its first global route had no overflow, with setup at -2.058 ns, and
-0.067 ns after the stage's repair. R41 was stopped during detailed routing (20:47 UTC),
because a CI dry run of commit d0299b9 had failed the flow's constraint check in shift
mode: ``Warning: There is 1 unconstrained endpoint. u_core_alive.first_stage$_DFF_P_/D``.
In scan test the reset bypass feeds core_rst_n from the rst_n pin, which has no input
delay, and the mended synchronizer's data input had become an endpoint of that path.
Commit 61370d8 holds that input high with test_mode. On its floorplan netlist the
check's search finds no unconstrained endpoint at u_core_alive's data input (the scan
inputs are not yet stitched there), sign-off's crossings check passes (9 of 9, one
crossing under the synchroniser entry of u_core_reset.second_stage) and ``make
reset-crossing`` passes.

R42
---

R42 is ``make signoff`` in a new clean clone of commit 61370d8, with an empty build
folder and an empty home folder, at the same thread counts, from 20:48 UTC.
R42 reached GDS at 00:19 UTC. Sign-off (signoff 1.6d): **SIGNOFF FAIL**, 23 passed;
failed electrical (slew at ss in func and shift, 4 pins over 0.75 ns, worst
ANTENNA_5992/DIODE and ANTENNA_5993/DIODE at 0.7656 ns) and goals; open grid, macros,
ir and lvs (the 'tool:' rows). Setup +0.089 ns, hold +0.065 ns, 87,043 synthesized
cells, 946,880 um2 of cell area, 187.53 mW on the workload (75.583 mW standard cells).
gatesim 24 of 24, crossings 9 of 9, drc 3 of 3, routing 6 of 6. The own checks had not
all been read when the session ended; reset-crossing passed. No ECO for the slew pins
was made, so R42 is no release.
