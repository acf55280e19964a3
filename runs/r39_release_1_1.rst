R39: release 1.1, make signoff from a clean checkout
====================================================

R39 is ``make signoff`` in a clean clone of commit dda41b1, with an empty build folder
(a link to an empty cache folder) and an empty home folder, started at 22:38 UTC with
``env -i HOME=... PATH=... make signoff``, at the pinned thread counts (the flow 8, the
detailed router 10, sign-off 8). It ran without a stop and ended at 01:58 UTC with exit
0: 3 hours 20 minutes. ``make handoff`` and ``make handoff-compare`` then ran in the
same clone (01:59 to 02:06 UTC). Nothing in the clone was changed before or during the
run; ``signoff run --record`` wrote the clone's ``runs/signoff.csv``, which is committed
as release 1.1's. Sign-off read the pending list of dda41b1, whose goal rows gave R37's
figures; the committed rows now give R39's, with the same items.

The placed and tree databases equal those of run R33 byte for byte (``4_place.odb``,
``5_cts.odb``), as the flow files of those stages are the same.

Stages
------

==================  ===========  ===================================================
Stage               Ended (UTC)  Result
==================  ===========  ===================================================
synthesis, grid     22:39        86,835 cells with the macros; the released outline
placement           23:19        97,871 cells; +0.036 / +0.051 ns
clock tree          23:23        as R33
trunk stage         23:36        530 trunks, 0 violations, 27 trunk diodes; 1
                                 polygon under the minimum area patched
                                 (clk_region_623_net, met3, 0.218 to 0.274 um2);
                                 6,013 signal keep-outs (69% of 258 mm of long wire
                                 sides); spread 0.169 / 0.180 ns at the leaf inputs
global routing      23:42        no overflow at the first route; -0.172 / +0.124 ns
detailed routing    23:58        0 violations
ECO round 1         00:25        routed -0.212 ns, 1,007 slew pins; 436 antenna pins:
                                 23 buffers, 6 diodes at 2 leaf clock pins; after
                                 repair +0.044 ns
ECO round 2         00:42        routed -1.063 ns; after repair +0.072 ns; 0
                                 antenna nets after its routing
ECO round 3         00:55        routed -0.248 ns; after repair +0.053 ns
split round         01:02        126 repeaters on 40 nets, no antenna net
size round          01:09        routed +0.053 ns, no pin over a limit; one fanout
                                 violation found and no cell changed
final stage, GDS    01:15        108,479 cells, 950,245 um2; 6,013 keep-outs removed
sign-off            01:48        SIGNOFF OPEN, 24 passed
own checks          01:58        all pass (below)
==================  ===========  ===================================================

The ECO readings are the rounds' own, on the parasitics extracted from their input at
the kit's max (setup) and min (hold) rules, func mode of the flow SDC.

Sign-off's lines (signoff 1.6d)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        15 of 15 items passed, 10 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  coverage     3 of 3 items passed, 17 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  equiv        6 of 6 items passed, 100 s
  PASS  crossings    9 of 9 items passed, 106 s
  PASS  placement    4 of 4 items passed, 113 s
  PASS  antenna      1 of 1 items passed, 159 s
  OPEN  grid         5 of 7 items passed, 284 s
  PASS  gatesim      22 of 22 items passed, 301 s
  PASS  mutants      2 of 2 items passed, 343 s
  OPEN  macros       6 of 7 items passed, 345 s
  PASS  parasitics   3 of 3 items passed, 447 s
  PASS  electrical   19 of 19 items passed, 474 s
  PASS  slack        45 of 45 items passed, 495 s
  PASS  corners      12 of 12 items passed, 496 s
  PASS  power        4 of 4 items passed, 504 s
  OPEN  ir           0 of 2 items passed, 510 s
  PASS  constrained  19 of 19 items passed, 615 s
  PASS  clocks       16 of 16 items passed, 615 s
  PASS  exceptions   3 of 3 items passed, 615 s
  PASS  sdc          21 of 21 items passed, 616 s
  PASS  rtl          7 of 7 items passed, 766 s
  PASS  routing      6 of 6 items passed, 787 s
  OPEN  lvs          9 of 10 items passed, 1024 s
  PASS  drc          3 of 3 items passed, 1862 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        3 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN mersey_nsd (not signed off): 24 passed; open: macros, grid, ir, lvs, goals; not applicable: frozen, rebuilt, levels, faults, record

The open rows are the four 'tool:' rows of the SRAM supplies (grid, macros, ir, lvs)
and the three goals of release 1.1 (``signoff/pending``). Sign-off's figures: setup
+0.053 ns and hold +0.054 ns; 86,835 synthesized and 82,972 logic cells; 108,479
placed cells and 950,245 um2 of cell area; 188.48 mW on the workload, of which
111.95 mW is the macros', 76.531 mW the standard cells' and 19.67 mW the clock
network's; 0 router and 0 DRC violations.

The goals against release 1.0 (run R28):

==========================  ==========  ==========  =======================
Goal                        1.0 (R28)   1.1 (R39)   Bound
==========================  ==========  ==========  =======================
placed_cells                145,746     108,479     102,000 (0.70): missed
cell_area_um2               1,011,093   950,245     890,000 (0.88): missed
standard-cell power (mW)    90.0        76.531      76.5 (0.85): missed by
                                                    0.031 mW
==========================  ==========  ==========  =======================

The project's own checks in ``make signoff``, on ``6_final.odb`` with ``6_final.spef``
(the platform's nominal extraction model):

=====================  ======  ====================================================
Check                  Result  Reading
=====================  ======  ====================================================
manufacturability      pass    0 exceptions: 530 trunks on met3 and met4 (2,937
                               trunk pins with their via stacks), 15,876 padded
                               cells, 821 reserved tracks
clock-skew             pass    ss 0.441 ns (5.853 to 6.294), tt 0.268, ff 0.193,
                               over 9,810 register and 18 SRAM clock pins; limit 0.6
clock-slew             pass    0.405 ns at ss, over 13,861 clock network pins
utilization            pass    44.4% starting, 45.2% at the floorplan, 47.8% final
ir-drop                pass    0.49 mV (0.027%) on VDD, 0.68 mV (0.038%) on VSS
scan-shift             pass    all eight chains (1401, 1401, 1402, 1401, 1402,
                               1401, 1402, 86) in Verilator and Icarus
latency                pass    8 cycles in all six slot phases, budget 9
four-state             pass    739 clk edges after the release, 0 failures
=====================  ======  ====================================================

``make clock-skew`` on the hand-off's maximum-extraction SPEF
(``build/handoff/mersey_nsd_max.spef``, the kit's max rules) read 0.596 ns at ss (6.004
to 6.601 ns, earliest u_imcov1.u_mem/clk1, latest
u_whiten_qr.delay_line[26].taps[3]), 0.365 ns at tt and 0.255 ns at ff: all within
0.6 ns, at ss by 4 ps. On the same extraction R39's routed database, before the ECO
rounds, read 0.590 ns at ss (R37: 0.722 ns).

Hand-off (``make handoff``, then ``make handoff-compare``): every view was built and
read back; the comparison found the LEF abstract and pin order equal to release 1.0's
(outline, 321 pins in their order, 236 strap rectangles, 36 ring bars, obstructions,
821 reserved tracks). The Liberty models' clk insertion at ss is 5.637 to 6.205 ns
(1.0: 6.469 to 7.007 ns), at tt 3.166 to 3.470 ns and at ff 2.098 to 2.301 ns
(``doc/integration.rst``). ``make handoff-cases`` was not run on R39's views.

What was not done in R39: ``signoff run --release`` (its bars allow nothing open); no
stop, restart or touch of any file.
