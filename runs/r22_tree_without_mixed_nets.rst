R22 and R23: the tree without mixed nets, routed, with two ECO rounds
======================================================================

R22 is the flow of commit 17e0acc from the placed database of run R19 (the placement
scripts did not change since), in a work tree with its own build folder: ``make
route``, then the first ECO round (``make eco`` with the scripts of commits d49ff03 to
56e733e, whose changes came from this run), then ``make signoff``; 8 threads, the
detailed router at 10. R23 is the second ECO round of commit 0c2de5d on the R22 result,
then ``make signoff``. The clock tree
has no net that drives clock cells together with sinks (review case C5), the held trunks
keep their minimum-area patches, and the ECO stage repairs on the routed parasitics.
Pictures: ``r22_routed.png`` and ``r22_routed_small.png`` (``make routed-picture``).

================================  =================================================
Stage                             Result
================================  =================================================
clock tree after repair           setup +0.082 ns at ss, hold +0.086 ns at ff; clk
                                  arrivals 6.401 to 7.132 ns at ss before balancing
trunk stage                       759 trunk nets, every one by the rule, 0
                                  violations; 1,369 buffers and delay cells fixed
global routing                    no overflow; -1.201 ns setup at ss before repair,
                                  -0.034 ns after it, hold +0.059 ns at ff
antenna repair, global routes     1,639 violations to 17 by its own estimate
detailed routing                  50,045; 25,133; 22,965; 3,102; 179; 9; 5; 5; **0**
                                  after 9 rounds, 21.1 minutes at 10 threads; 363
                                  antenna nets, repair skipped
manufacturability, 5_route.odb    0 exceptions to all three rules
ECO, routed parasitics            setup -0.057 to +0.044 ns at ss, hold +0.017 to
                                  +0.053 ns at ff, slew pins 1,448 to 206 and
                                  capacitance pins 3 to 0 by its own estimate;
                                  1,587 cells changed, 4,808 nets routed again
ECO round 1, routing              18,617; 3,490; 2,734; 193; **0**; then 444
                                  antenna nets took 1,554 diodes, and 6,839 to **0**
                                  after 9 rounds (6.3 minutes); 125 antenna nets left
ECO round 2 (R23), routed wires   setup -1.414 to +0.057 ns at ss, hold +0.030 to
                                  +0.050 ns at ff, slew pins 762 to 148 and
                                  capacitance pins 60 to 0 by its own estimate; 326
                                  cells changed, 782 nets routed again
ECO round 2, routing              4,789 to **0** after 7 rounds; 100 antenna nets took
                                  674 diodes, and 2,284 to **0** after 6 rounds; 84
                                  antenna nets left
================================  =================================================

Sign-off on R22 (``signoff run --record``, both modes, three corners) ended SIGNOFF
FAIL with 20 checks passed. Routing and DRC found nothing, so both pending rows had to
go: the met3 spacing at the held trunk of R19 came from its minimum-area patch, which
the routing session now sees. LVS has no short, hold passes at +0.030 ns, and the clocks
check passes. The first ECO round, though, made setup and the electrical checks worse
than before it:

====================================  ====================  ==============================
Sign-off figure                       R19                   R22 (ECO round 1)
====================================  ====================  ==============================
setup, func, ss_100C_1v60             -0.373 ns, 30 ends    -1.041 ns, 36 ends
hold                                  +0.031 ns             +0.030 ns
antenna nets                          392                   125
slew pins over, ss / tt / ff          1,158 / 29 / 12       762 / 476 / 390
capacitance pins over, ss             2                     56
routing markers, DRC violations       2, 1                  0, 0
power                                 202.2 mW              201.9 mW
====================================  ====================  ==============================

The worst path runs from an SRAM read-data register of u_chan0 through wire222, a
clkbuf_1 that the round's repair_design put in for a long wire, which once routed drives
93.7 fF at a slew of 1.72 ns and takes 1.48 ns. The worst capacitance pins are the
round's own buffers too (fanout201/X at 327.9 fF, at most 100.7). The round sized its
new cells on the placement estimate of their nets, since those nets had no routed
parasitics, and that estimate was several times short. So a second round (R23) repairs
on the wires that the first one routed.

Two attempts of the first round's routing failed at the import, on diodes inside a busy
cell's padding (113): the antenna repair legalizes and fixes its diodes itself, so a
legalization after it moved none of them. The diodes now carry a site of padding during
the repair (commit 56e733e).

Sign-off on R23 (``make signoff``, commit b7a4586) ended SIGNOFF FAIL with 22 checks
passed. Its one failed item asked for the pending setup row to go, since setup passes
now; commit a2a3fc8 removes it, so every other miss stands in ``signoff/pending``.

====================================  ====================  ==============================
Sign-off figure                       R22 (ECO round 1)     R23 (ECO round 2)
====================================  ====================  ==============================
setup (worst of modes and corners)    -1.041 ns, 36 ends    +0.074 ns
hold                                  +0.030 ns             +0.058 ns
antenna nets                          125                   84
slew pins over, ss / tt / ff          762 / 476 / 390       421 / 143 / 82
capacitance pins over, ss             56                    21
routing markers, DRC violations       0, 0                  0, 0
power                                 201.9 mW              201.9 mW
====================================  ====================  ==============================

The project's own checks on R23: manufacturability 0 exceptions to all three rules,
clock slew 0.605 ns at worst, IR drop 0.027% on VDD and 0.032% on VSS, utilization
48.5% of the L core, scan shift through all eight chains in Verilator and Icarus on the
routed netlist, the decision latency (8 cycles) and the four-state run all pass. The clock-skew check fails at ss: 0.714 ns (6.659 to
7.373 ns) against 0.6, where the placement estimate of the same tree read 0.305 ns; it
passes at tt (0.428 ns) and ff (0.296 ns). Sign-off's clocks check passes.

What stays open, and why:

* Slew and capacitance. The worst pins are SRAM inputs driven from far away: after
  round 2, din0[11] of u_chan2 is driven by wire69, a clkbuf_1 about 650 um away. Both
  rounds' repair_design inserted such wire buffers on nets that had no parasitics (the
  nets it creates get none from the SPEF, EST-0027), so it took them for short. The next
  round is to give the new nets estimated parasitics.
* Antennas. Repair after routing puts no diode on a net that already has one
  (GRT-0243), and 27 of the 84 nets end at an SRAM input, with met4 side area into the
  pin stub.
* The clock skew at ss on the routed tree.

The hand-off views were built from R23 with ``make handoff``. Every read-back check
passed, and the manufacturability report that it copies reads::

  rule                            checked       exceptions    result
  clock trunks on met3 and met4   759 nets      0             pass
  clock trunk via stacks at pins  2128 pins     -             10631 shapes allowed
  one site of padding             15407 cells   0             pass
  reserved met4 tracks, supplies  821 tracks    0             pass
  reserved met4 tracks, signals   137935 nets   0             pass

In the other views, the LEF abstract has 321 signal pins (183 on met3 on the west edge,
138 on met2 on the south edge), 19 ports each for VDD and VSS with all 36 ring bars, and
obstructions of 2, 141, 186 and 2,181 rectangles on met1 to met4 with the 821 reserved
tracks open; each Liberty model has 321 pins with 237 setup, 235 hold and 79
clock-to-output arcs; both SDCs read back with no constraint that matches nothing, and
every bad input of ``make handoff-cases`` was rejected.

