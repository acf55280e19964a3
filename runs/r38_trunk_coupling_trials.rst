R38: the causes of R37's failures, and trials of the trunk stage on R33's tree
==========================================================================

Run R37 (``r37_release_1_1.rst``) ended in SIGNOFF FAIL on one slew pin and one
minimum-area polygon, and the project's skew check failed at ss. This record gives
what was read on R37's databases to find the causes, the checks of each fix on them,
and three trials of the trunk stage on run R33's tree database (``5_cts.odb``, a clean
clone of commit c30207a; R37 used the same one), each taken through global and
detailed routing. No trial was taken through the ECO rounds. The trials ran from
copies of the working tree in build folders of their own, at 8 flow and 10 router
threads (R38a, R38b) and 6 and 6 (R38c).

The fixes, each checked on R37's databases
-------------------------------------------

* Size round (commit 0063b74): ``flow/eco.tcl`` in size mode on R37's split-round
  database (``5_7_eco.odb``) with buf_8, buf_12 and buf_16 the only buffers for its
  ``repair_design``: 3 fanout violations, 2 buffers inserted, both buf_8 (R37:
  clkdlybuf4s15_1 and buf_8); sizing took setup at ss from -0.014 to +0.063 ns, hold at
  ff to +0.054 ns, with two dlygate4sd3_1 hold buffers. The round's routing was not
  run.
* Antenna repair (commit 9b8b8f7): ``flow/eco.tcl`` in repair mode on R37's routed
  database (``5_route.odb``): 389 pins over the ratio, 16 buffers beside inputs of
  signal nets with diodes, 9 diodes beside the 3 leaf clock pins that R37 buffered
  (clk_leaf_150, clk_leaf_354 and clk_leaf_434's nets), no buffer on a clock net, 370
  pins left to the antenna repair. Only the repair session was run.
* Minimum area (commit 1acc383): ``patch_trunk_min_area`` on R37's trunk database
  (``5_clock_route.odb``) found one polygon of the 530 trunks under the minimum, the
  met3 polygon of clk_region_623_net at (2540.43, 1110.63) um (0.218 um2 by its own
  measure; sign-off's deck read 0.231 um2), and patched it to 0.274 um2 in 6 s. So the
  check failed on the bad input that R37 gave it.

The skew
--------

R37's final sinks at ss (nominal extraction of ``6_final.spef``, func SDC) ran from
6.025 to 6.756 ns. The leaves' inputs, 4.964 to 5.133 ns apart at the trunk stage
(0.169 ns), came 5.654 to 6.246 ns (0.59 ns) in the final layout: routing added 0.60 ns
to the leaves in the east (u_imcov1's six leaves, clk_leaf_52 to clk_leaf_57, least)
and up to 1.18 ns in the west (clk_leaf_468 and clk_leaf_469, most), while the leaf
level itself changed by 0.02 ns at the median. On the kit's maximum rules the 530
trunks' capacitance rose from 17.10 pF at the trunk stage to 25.47 pF after detailed
routing (``5_route_max.spef``: a trunk 1.00 to 2.26 times, median 1.52). Of one trunk
read in full, clk_trunk_547_net, 38 fF of its 111 fF after routing is coupling to 58
other nets, none above 6 fF, and its capacitance to ground rose from 51 to 73 fF.

R37's routed database read 0.722 ns of skew at ss on its maximum extraction, before
any ECO round (earliest u_imcov1.u_mem/clk1, latest
u_whiten_qr.delay_line[49].taps[15]). The trials below are read the same way.

Trials
------

==========  ===============================  ==========  ===========  ===========  ==========
Trial       Trunk stage                      Global rt.  Detailed rt. Trunks (max) Skew at ss
==========  ===============================  ==========  ===========  ===========  ==========
R37         as in R37 (for comparison)       -0.165 ns   0 viol.      25.47 pF     0.722 ns
R38a        keep-outs, a side left out       -0.193 ns   0 viol.,     24.58 pF     0.617 ns
            whole beside any other shape                 382 antenna
            (3,793 made)                                 nets
R38b        keep-outs cut round other        -0.162 ns   0 viol.      24.15 pF     0.584 ns
            shapes (6,026 made, 69% of
            258 mm of long wire sides)
R38c        R38b with the coupling offsets   --          --           --           --
            of R38b, two balance rounds:
            stopped on its spread check
R38d        R38c with up to six rounds       -0.313 ns   0 viol.,     24.88 pF     0.474 ns
                                                         407 antenna
                                                         nets
==========  ===============================  ==========  ===========  ===========  ==========

Global routing ended without overflow in each trial (met3 and met4 resources 1% and 2%
below R37's). Skew is ``scripts/clock_skew.tcl`` at ss on each trial's ``5_route.odb``
with ``5_route_max.spef`` (the kit's maximum rules), over 9,810 register and 18 SRAM
clock pins.

In R38b the earliest sinks were still u_imcov1's: its SRAM clock pin at 6.014 ns and
its capture flops at 6.069 to 6.073 ns, while 1% of the sinks came before 6.134 ns and
the latest at 6.598 ns (u_whiten_qr.delay_line[26].taps[11]). The keep-outs took a
sixth of what routing added to the trunks, since most of it comes from many small
crossings rather than from long runs on the next track.

A uniform scale does not model the coupling: the trunk stage's reading of R37's trunks
with every capacitance scaled by 1.45 (OpenRCX ``adjust_rc``) left the leaves' inputs
0.52 ns apart from R38b's routed ones, against 0.48 ns unscaled. What routing adds to
each leaf is smooth over the die (in 200 um squares it varies by 0.027 ns about the
square's mean), so ``make clock-leaf-offsets`` (commit of the offsets) took it per leaf
from R38b, as the latest sink of each leaf at ss after routing (nominal rules, every
net extracted) less the trunk stage's reading, less the mean of 0.803 ns: -0.365 ns
(clk_leaf_57, u_imcov1's SRAM clock) to +0.146 ns (clk_leaf_468).

R38c is the trunk stage of commit 0191cb8 with that table on R33's tree. The balance
took the spread of the latest sinks, counted with the offsets, from 0.550 to 0.457 ns
in its two rounds; the stage ended at 0.346 ns of latest-sink spread and 0.366 ns
(nominal) and 0.373 ns (maximum) at the leaf inputs, over its 0.28 ns, and stopped. The
earliest leaves were those of large negative offsets whose gates had taken their stub
limit in each round (clk_leaf_57 and clk_leaf_117 behind sdlclkp_2 gates, and the
leaves of u_detect_gate's gate copies).

R38d is the same stage with up to six balance rounds while any trunk gets wire (commit
4c6a7c9): the latest-sink spread went 0.550, 0.457, 0.361, 0.289, 0.234 and 0.237 ns
over the six rounds, and the stage ended at 0.174 ns (nominal) and 0.178 ns (maximum)
for the latest sinks and 0.233 and 0.235 ns at the leaf inputs, with 6,385 keep-outs and
2,622 trunk cells (R38b: 2,407). The stage took 35 minutes at 6 threads. After global
and detailed routing the skew at ss on the maximum extraction read 0.474 ns, from
6.284 ns (u_ingest.buffer_data[9]) to 6.758 ns (u_bgcov0.port0_read_data[20]); the
u_imcov1 group is no longer at the early end. The insertion rose by about 0.2 ns, and
setup at ss after global-route repair fell to -0.313 ns (R38b: -0.162 ns), which the
ECO rounds must recover.

R38d was then taken on through the ECO rounds in its own folder (6 flow and 6 router
threads, beside run R39). The three repair rounds closed setup at ss to +0.032,
+0.052 and +0.058 ns after their repairs, and the split round's input read +0.051 ns.
The split round put 160 repeaters on 47 nets, and its routing left -0.298 ns on 15
endpoints (worst clk_open_gate_80/SCE). The size round's ``repair_design`` found
nothing to repair, and its first sizing move then stopped OpenROAD with a segmentation
fault in ``grt::GlobalRouter::addDirtyNet`` (from ``odb::dbInst::swapMaster``), the
crash that R37's first size round met. So ``repair_design`` ahead of the sizing sets
the resizer up only when it changes something; in R39 the size round found no setup
violation and sized nothing, so it did not meet the crash. R38d ended there, without a
final database.

One session of the size round was then run on R38d's split-round database with
``global_route -start_incremental`` ahead of the sizing and ``global_route
-end_incremental`` after the hold repair (a copy of ``flow/eco_size.tcl``, not
committed): it did not crash, sized 18 cells and took setup at ss from -0.298 to
-0.213 ns (RSZ-0062, not all repaired), and wrote its placed database; its routing was
not run. So the incremental global route holds the crash off, but sizing alone does not
close what R38d's split round left.
