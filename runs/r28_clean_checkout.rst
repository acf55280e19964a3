R28: make signoff from a clean checkout (release 1.0)
=====================================================

R28 is ``make signoff`` in a clean clone of commit f2fd43f, with an empty build folder
and an empty home folder (``env -i HOME=... PATH=... make signoff``), at the flow's
pinned thread counts (8, the detailed router 10, sign-off 8). It ran every stage from
the committed files to GDS, then ``signoff run --record`` and the project's own checks;
``make handoff`` ran in the same clone beside the sign-off step.

How it was run. The clone was made at 21:51 UTC. At 00:30 UTC, while the second ECO
round ran, the clone was fast-forwarded to commit a666273, so that sign-off would read
the current pending list. The commits between change only ``signoff/pending`` (the
antenna and slew rows removed), ``README.md``, ``doc/`` and ``runs/``; no flow script,
constraint, RTL file or own check (``git diff --stat f2fd43f a666273``). No stage reads
those files, and the running make saw no change of a prerequisite.

Stages
------

Every database equals, byte for byte (``cmp``), the one of the earlier run that it
repeats: R25's up to the third ECO round, R29's from the split round on. The GDS differs
from R29's only in the dates of its 353 library and structure headers (a record-by-record
comparison found no other difference).

==================  ===========  ===================================================
Stage               Ended (UTC)  Database
==================  ===========  ===================================================
synthesis           21:53        1_synth.v equal to R25's
floorplan, grid     21:54        2_floorplan.odb, 3_pdn.odb equal to R25's
placement           22:45        4_place.odb equal to R25's
clock tree          22:51        5_cts.odb equal to R25's
trunk stage         23:12        5_clock_route.odb equal to R25's
global routing      23:19        5_1_grt.odb equal to R25's
detailed routing    23:42        5_route.odb equal to R25's
ECO round 1         00:11        5_4_eco.odb equal to R25's
ECO round 2         00:49        5_5_eco.odb equal to R25's; two attempts stopped on
                                 a pin without an access point, as in R24
ECO round 3         01:10        5_6_eco.odb equal to R25's
split round         01:24        5_7_eco.odb equal to R29's
final stage, GDS    01:30        6_final.odb equal to R29's
sign-off            02:08        SIGNOFF OPEN, 25 passed; open: macros, grid, ir,
                                 lvs; every figure and status equal to R29's second
                                 run (but the bench's simulation time)
own checks          02:25        all pass (below); make signoff exited 0
hand-off            01:41        make handoff (beside sign-off): every view built
                                 and read back; each equals R29's, the SPEF and
                                 GDS but for their dates; make handoff-cases
                                 passes (02:16)
==================  ===========  ===================================================

Sign-off's lines (signoff 1.6d, ``signoff run --record``, both modes, three corners)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        15 of 15 items passed, 9 s
  PASS  coverage     3 of 3 items passed, 10 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 44 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  placement    4 of 4 items passed, 129 s
  PASS  mutants      2 of 2 items passed, 215 s
  PASS  antenna      1 of 1 items passed, 398 s
  PASS  gatesim      22 of 22 items passed, 483 s
  PASS  crossings    9 of 9 items passed, 590 s
  PASS  parasitics   3 of 3 items passed, 628 s
  PASS  electrical   19 of 19 items passed, 629 s
  PASS  slack        45 of 45 items passed, 630 s
  PASS  corners      12 of 12 items passed, 632 s
  OPEN  grid         5 of 7 items passed, 635 s
  PASS  power        4 of 4 items passed, 701 s
  OPEN  ir           0 of 2 items passed, 702 s
  PASS  rtl          7 of 7 items passed, 784 s
  OPEN  macros       6 of 7 items passed, 829 s
  PASS  clocks       16 of 16 items passed, 887 s
  PASS  constrained  19 of 19 items passed, 887 s
  PASS  exceptions   3 of 3 items passed, 887 s
  PASS  sdc          21 of 21 items passed, 887 s
  PASS  routing      6 of 6 items passed, 1162 s
  OPEN  lvs          9 of 10 items passed, 1200 s
  PASS  drc          3 of 3 items passed, 2226 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF OPEN mersey_nsd (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.0640 ns (func, ss_100C_1v60), hold +0.0571 ns (func,
ff_n40C_1v95), 202.0 mW on the workload, 0 router and 0 DRC violations, 121,608
synthesized cells, 99.64% lines and 98.99% branches, 28 of 30 mutants and 19 of 20 in
control. ``runs/signoff.csv`` as written by the run equals the committed one, which R29's
second sign-off run wrote.

The project's own checks, as ``make signoff`` ran them on R28's final database and
``6_final.spef``::

  rule                            checked       exceptions    result
  clock trunks on met3 and met4   759 nets      0             pass
  clock trunk via stacks at pins  2212 pins     -             11051 shapes allowed
  one site of padding             15407 cells   0             pass
  reserved met4 tracks, supplies  821 tracks    0             pass
  reserved met4 tracks, signals   138221 nets   0             pass

  corner   registers  macro_pins  min_latency  max_latency  skew   limit  result
  slow     9810       18          6.704        7.284        0.580  0.6    pass
  typical  9810       18          3.826        4.185        0.359  0.6    pass
  fast     9810       18          2.603        2.862        0.259  0.6    pass

  clock slew, func and shift: worst 0.603 ns (slow), 0.405 (typical), 0.318 (fast)
  over 16,095 clock network pins, limit 0.75, 0 over, at clk_trunk_77/A

  stage     cells_um2  macros_um2  l_core_um2  utilization
  starting  730842     2560846     7348475     44.8%
  final     1011093    2560846     7348475     48.6%

  VDD  0.48 mV  0.027%  limit 3.0%  pass
  VSS  0.57 mV  0.032%  limit 3.0%  pass

  SCAN SHIFT PASS (eight chains, Verilator and Icarus)
  LATENCY PASS (8 cycles in all six slot phases, budget 9)
  FOUR-STATE PASS (739 clk edges after the release, 0 failures)

The clock-skew, clock-slew, utilization and IR lines are cut to their columns that
matter here; the full tables are in ``build/phys/`` of the run.

Open in the release: the 'tool:' rows of grid, macros, ir and lvs (the SRAM rings reach
the grid only through the chip's met5; ``make ir-drop`` stands in for the drop).
``signoff run --release`` was not run, since its bars allow nothing open.
