R43: release 1.1.1, the repairs of release 1.1 signed off
=========================================================

Run R42 (``runs/r40_r42_repairs_of_1_1.rst``) laid out the mended RTL of commit
61370d8 from synthesis and failed sign-off's electrical check on one net. Its size
round (5_8) had called ``repair_design``, which put fanout2 (a buf_8) 460 um away from
its driver eco_repeater_5_5_20183. No split round read the new net, and its route took
0.254 pF. At ss on the kit's max extraction its far end reached 0.766 ns against the
SDC's 0.75 ns:

::

  ANTENNA_5992/DIODE      0.750000    0.765559   -0.015559 (VIOLATED)
  ANTENNA_5993/DIODE      0.750000    0.765553   -0.015553 (VIOLATED)
  ANTENNA_5994/DIODE      0.750000    0.765545   -0.015545 (VIOLATED)
  fanout2/A               0.750000    0.765263   -0.015263 (VIOLATED)

The flow's own ECO extraction of R42's 5_8 database gives the same 0.765263 ns at
fanout2/A as sign-off's, so the split round's 0.675 ns threshold would have found the
net had it run after the size round. Commit c8c95f6 adds a last split round (5_9) on the
size round's routing, and the final stage reads its database. On R42's 5_8 database the
round found three nets over 0.675 ns and put 6 repeaters on them:

::

  _040350_: 72 um along the wire to its farthest load, 0 repeaters
  net39043: 809 um along the wire to its farthest load, 2 repeaters
  net40992: 1380 um along the wire to its farthest load, 4 repeaters

Its routing touched 8 nets and ended with 0 violations, and setup stayed at +0.089 ns.
Sign-off's goals check of R42 also failed on a pending row with nothing under it (R42
met the standard-cell power goal), and c8c95f6 removes that row.

How R43 was run
---------------

R43 is ``make signoff`` in R42's clean clone, checked out at commit c32f23a, with R42's
build folder and home folder. Make kept R42's databases up to the size round, whose
inputs had not changed. The only flow input that changed before them is a comment in
``flow/eco.tcl``, whose date was set back so that the rounds were kept. Make then ran
the new round, the final stage, GDS and extraction (03:50 to 04:10 UTC), and sign-off
from 04:24 to 05:12 UTC. A first sign-off at commit c8c95f6 was stopped after 14
minutes, once the bench had gained the scan-capture reset phase (commit c32f23a), so
that sign-off would read it. Electrical had passed 19 of 19 by then. The make that ran
sign-off had been started with ``-n``, which still runs a recipe that calls make, so
its own checks were only listed. They were then run by the same loop, on the same
database.

Run R43c checks that R43 is what a clean checkout builds. It is ``make gds spef`` in
a new clone of commit c8c95f6 with an empty build folder and home folder, started at
04:13 UTC beside R43, and it ended at 08:20 UTC with exit status 0. Its synthesized
netlist and every database from the floorplan to ``6_final.odb`` (the ECO rounds 5_4
to 5_9 among them), ``6_final.def`` and ``6_final.v`` equal those that R43 signed off,
byte for byte (``cmp``). ``6_final.spef`` differs only in its ``*DATE`` line, and
``6_final.gds`` only in the dates of its library and structure records (a record-by-record
comparison with those dates left out). Sign-off itself was not run on R43c's folder.

Results
-------

Sign-off (signoff 1.6d) on R43: **SIGNOFF OPEN**, 24 passed, open macros, grid, ir,
lvs and goals, all rows of ``signoff/pending``.

Its report gives electrical 19 of 19 items passed, slack 45 of 45, clocks 16 of 16,
gatesim 24 of 24, equiv 6 of 6, crossings 9 of 9, drc 3 of 3 and routing 6 of 6. The
goals check is open on its two pending rows (placed cells and cell area), and the
standard-cell power goal passes at 75.587 mW against 76.5.

===============================  ============  ============  ============
Figure                           R39 (1.1)     R42           R43 (1.1.1)
===============================  ============  ============  ============
Verdict                          OPEN          FAIL          OPEN
Setup, worst of both modes (ns)  +0.053        +0.089        +0.089
Hold, worst of both modes (ns)   +0.054        +0.065        +0.065
Pins over the slew limit         0             4             0
Synthesized cells                86,835        87,043        87,043
Placed cells                     108,479       108,327       108,333
Cell area (um2)                  950,245       946,876       946,966
Power on the workload (mW)       188.48        187.53        187.54
Standard cells (mW)              76.53         75.58         75.59
Clock network (mW)               19.67         18.86         18.86
Mutants, all and control         28/30, 19/20  27/30, 19/20  28/30, 19/20
Branch coverage                  98.99%        99.03%        99.35%
===============================  ============  ============  ============

R42's mutant 9 (u_core_reset's bypass input stuck at 1) survived because no run raised
test_mode. The core_reset run now ends with rst_n pulled low in scan capture and
catches it (commit c32f23a). The own checks on R43's final database:

=================  ===================================================  ======
Check              R43                                                  Result
=================  ===================================================  ======
manufacturability  0 exceptions (501 trunks, 15,839 cells, 821 tracks)  pass
clock-skew         0.346, 0.214, 0.149 ns at ss, tt, ff (nominal)       pass
clock-slew         0.473 ns worst at ss over 13,726 clock pins          pass
utilization        44.4% starting, 47.7% final                          pass
ir-drop            0.016% on VDD, 0.038% on VSS, against 1%             pass
reset-crossing     the core reset reaches pclk only at u_core_alive     pass
scan-shift         8 chains in Verilator (two seeds) and Icarus         pass
latency            8 cycles in every slot phase, budget 9               pass
four-state         739 clk edges after the release, 0 failures          pass
=================  ===================================================  ======

``make handoff`` ran on R43's database from 04:12 UTC. Every read-back passes, ``make
handoff-compare`` finds the LEF abstract and pin order equal to release 1.0's, and the
models' clock insertion is given in the integration notes. On the hand-off max SPEF
``make clock-skew`` reads 0.367, 0.223 and 0.153 ns at ss, tt and ff (R39: 0.596,
0.365 and 0.255 ns).

``make ir-drop-cases`` and ``make handoff-cases`` ran on R43's database and views, and
every bad input was rejected. The heavy IR case at 60 times the power gave 0.950% on
VDD and 2.261% on VSS, so it now fails on whichever rail lies between 1% and 3% (commit
ff2cf7f); before, it looked for VDD alone. ``make bench-multipliers`` passed 24 of 24
with the new core_reset run.

A CI dry run (``bash .ci/run`` in a clean clone of commit c159663, empty home folder,
beside R43c) passed 12 of 12 in 89 minutes.

Run R44: make signoff from a clean checkout
-------------------------------------------

R44 is ``make signoff`` in a new clone of commit c159663 (the flow and bench of
c32f23a, the IR case of ff2cf7f and the release's docs) with an empty build folder and
an empty home folder, from 14:46 to 18:42 UTC with no other run beside it, exit status
0. GDS and SPEF were written at 17:49, sign-off ended at 18:25, and the own checks
took the rest.

Every database from ``1_synth.v`` to ``6_final.odb``, ``6_final.def`` and
``6_final.v`` equals R43c's, and so R43's, byte for byte (``cmp``); the GDS and SPEF
differ only in their dates, as for R43c. Sign-off (signoff 1.6d) gave **SIGNOFF OPEN**,
24 passed, open macros, grid, ir, lvs and goals. Its report differs from R43's only in
the checks' times, the folder names in its notes, the GDS hash (the dates) and the text
of the two goal rows, which c159663 brought to R43's figures; every figure and item
verdict is R43's. ``runs/signoff.csv``, written again by its ``--record``, is unchanged.
The own checks gave R43's figures: manufacturability 0 exceptions (501 trunks, 15,839
padded cells, 821 tracks), clock skew 0.346/0.214/0.149 ns, clock slew 0.473 ns over
13,726 pins, utilization 44.4% starting and 47.7% final, IR 0.28 mV (0.016%) on VDD and
0.68 mV (0.038%) on VSS against 1%, the reset crossing at u_core_alive.first_stage
alone, scan shift on all eight chains in Verilator and Icarus, decision latency 8
cycles in all six slot phases, and four-state 739 edges with 0 failures.
``make handoff`` in the same clone (18:49 to 18:57 UTC) built and read back every view,
``make handoff-compare`` found them equal to 1.0's, and the Liberty insertion delays are
R43's (clk 5.490 to 5.840 ns at ss, 2.046 to 2.178 ns at ff).

Not done or not checked: ``signoff run --release`` (its bars allow nothing open).
