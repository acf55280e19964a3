R31: the 1.1 clock tree on release 1.0's placement
==================================================

Run R31 builds the clock tree of the 1.1 clock plan on release 1.0's placed database
(run R28, commit a666273) and compares it with R28's tree on the same placement. Every
clk sink now passes the same cells: the root, nine clkbuf_16 of trunk, a region driver,
a clock gate and a leaf buffer. Balance comes from that equal depth and from met3 and
met4 wire, with no pad or delay cell. Stages ran with 4 threads, one session at a time
beside the checks.

What was built
--------------

``flow/clock_tree.tcl`` groups the clk sinks by enable and 250 um region, merges groups
of fewer than 8 sinks into the nearest group of their enable, and halves each group into
leaf nets of at most 100 fF, the leaves of a group into gate nets of at most 45 fF and
the gates of a region into region nets of at most 100 fF (0.156 fF/um of wire, fitted on
R28's routed gate nets). Each driver's cell comes from its net's load class, and a net
between classes gets a stub of wire up to the next:

==============  ======================================  ===========
Level           Class (cell, net load)                  Nets padded
==============  ======================================  ===========
leaf buffer     clkbuf_4 25-31, clkbuf_8 48-60,         256
                clkbuf_16 80-100 fF
gate            sdlclkp_2 28-32, sdlclkp_4 40-45 fF     252
region driver   as the leaf buffers                     54
==============  ======================================  ===========

sdlclkp_1 is not used. The free registers and the 18 SRAM clock pins get always-open
sdlclkp_4 copies (GATE from a conb_1, SCE on the scan enable of the nearest RTL gate).
The trunk is planned over the 89 region drivers, with each branch point at the middle
of its up to four branches and repeaters at most 600 um apart, and every path is given
the same count of clkbuf_16 by adding short stages on the short runs.

A stub is a diode_2 placed at the distance that gives the missing load, so the router
draws the wire to it. Balance is done the same way: each leaf needs the latest sink
arrival at ss less its own latest sink, and top down every trunk buffer, region
driver, gate and leaf buffer gets wire on its own output net for the need that all its
leaves share. The tree stage does four rounds on the placement estimate, and the trunk
stage two more on its extracted trunks (without leaf nets, which are routed later).

The first build gave each round the whole need, counted at 0.156 fF/um. It did not
converge. The spread at the sinks stayed at about 0.23 ns while the latest arrival rose
by 0.1 ns a round, because the early leaves overshot: the placement estimate times
clock wire at met3's 0.215 fF/um, and the slower edge into the next stage adds to the
cell's own delay. With the wire counted at the estimate's value and 70% of the need
given a round, the rounds read::

  clk: as built, latest sink of each of 572 leaves, 5.669 to 6.392 ns, spread 0.723 ns
  clk: balance round 1, 398 nets given wire, ... 6.019 to 6.393 ns, spread 0.374 ns
  clk: balance round 2, 281 nets given wire, ... 6.152 to 6.397 ns, spread 0.246 ns
  clk: balance round 3, 160 nets given wire, ... 6.284 to 6.397 ns, spread 0.113 ns
  clk: balance round 4, 98 nets given wire, ... 6.313 to 6.409 ns, spread 0.095 ns

The trunk rule now takes every clock net with a clock buffer below it, through gates
too (``flow/clock_nets.tcl``, shared by the tree, the trunk stage and the
manufacturability report). By that rule the tree has 530 trunk nets, every net from the
root to the leaf buffers' inputs, and none of them drives a register or macro pin.

Results
-------

1.0 is R28's databases read with the same scripts. Both trees were read at the tree
stage's output (5_cts.odb) on the placement estimate, func mode, late rising arrival
with the SDC's derates, as ``make clock-skew`` reads it (9,810 register and 18 SRAM
clock pins). Power is OpenSTA at tt with each enable open as on sign-off's workload
(``make clock-power``). On R28's trunk-stage database, with its extracted trunks over
the placement estimate, the same method gives 33.60 mW against sign-off's 32.59 mW on
the final database, so it tracks sign-off within about 3%.

=====================================  ==================================  ==================================
Figure                                 1.0 (R28)                           1.1 (R31)
=====================================  ==================================  ==================================
Clock cells, clk and pclk              3,045                               1,106
Root and trunk (clkbuf_16)             1 and 105                           1 and 118
Pads and gate delays                   540                                 none
Taps, region drivers                   183 taps                            89 (clkbuf_16 34, clkbuf_8 30,
                                                                           clkbuf_4 25)
Tree builder's buffers below taps      524 clkbuf_16                       none
Gates                                  1,676 sdlclkp_4                     316 (sdlclkp_2 254, sdlclkp_4 62)
Leaf buffers                           none                                572 (clkbuf_16 380, clkbuf_8 173,
                                                                           clkbuf_4 19)
pclk                                   16 clkbuf_16                        10 (clkbuf_16 5, clkbuf_8 5)
Cells from root to a clk sink          14 to 22                            13
Wire stubs (diode_2)                   none                                about 1,500
Trunk nets                             759                                 530
Skew at ss / tt / ff                   0.305 / 0.220 / 0.172 ns            0.095 / 0.077 / 0.064 ns
Insertion at ss                        7.140 to 7.445 ns                   6.294 to 6.389 ns
Insertion at tt                        4.081 to 4.301 ns                   3.638 to 3.714 ns
Insertion at ff                        2.786 to 2.958 ns                   2.498 to 2.563 ns
Spread at the leaf inputs, ss          --                                  0.103 ns
Worst clock slew, ss / tt / ff         not read                            0.473 / 0.317 / 0.247 ns
Clock power, tt (OpenSTA)              33.96 mW                            20.92 mW
Setup at ss, tree before repair        -0.649 ns                           -0.563 ns
Hold at ff, tree before repair         -0.250 ns                           -0.190 ns
Setup at ss, after the tree's repair   +0.082 ns                           +0.112 ns
Hold at ff, after the tree's repair    +0.086 ns                           +0.094 ns
Trunk overflow in the trunk stage      2 gcells                            2 gcells, none within 300 um of
                                                                           the inner corner (1812, 1661),
                                                                           without the 30 RTL gate nets
=====================================  ==================================  ==================================

The worst slew of ``make clock-slew`` (both modes, limit 0.75 ns) is at the far end of a
balance stub (clock_stub_1094), not at a register. The 150 ps at the register clock pins
at tt was not read separately.

By level, the 1.1 power is 5.48 mW for root and trunk, 2.49 mW for the region drivers,
3.02 mW for the gates, 9.78 mW for the leaf buffers with the leaf nets and 0.14 mW for
pclk, so the saving is 13.0 mW (38%) on the same method. On R28's trunk-stage database
with its extracted trunks the method reads 33.60 mW, and sign-off read 32.59 mW on its
final database. The R28 column's slack is the tree stage's log (``5_cts.log``), and its
global-route repair reads -0.102 ns setup at ss and +0.059 ns hold at ff
(``5_1_grt.log``).

Class table
-----------

The tree stage reads the delay from each region driver's input to its leaf's output at
ss, on the placement estimate with propagated edges, by class combination. It spans
1.277 to 1.458 ns, since the balance wire on region and gate nets is part of it::

  clkbuf_16 sdlclkp_2 clkbuf_16   157 paths  1.289  1.446
  clkbuf_16 sdlclkp_4 clkbuf_16    54 paths  1.299  1.446
  clkbuf_8  sdlclkp_2 clkbuf_16   120 paths  1.307  1.434
  clkbuf_4  sdlclkp_2 clkbuf_4      6 paths  1.337  1.455

Sign-off trial of the always-open gates
---------------------------------------

Sign-off's lock, design, structure and equiv checks passed on the tree database
(``-D stage=5_0_tree``): equiv proved the final netlist equal to the synthesized one
with scan_en and test_mode at 0, so the always-open sdlclkp stays and no delay cell
stands in for it.

Trunk stage and global routing
------------------------------

With the trunk rule mended, ``make cts clock-route grt`` ran again at 4 threads on the
same placement, with the flow files of commit 06327de. The table above reads the rebuilt
tree for skew, insertion, spread and slack; cell counts and power are the first build's.
The trunk stage routed and held 530 trunk nets with no violation, its leaf-input spread
(the figure it checks against 0.28 ns) was 0.181 ns on the nominal and 0.196 ns on the
maximum extraction, put 36 diodes on trunk inputs in four antenna rounds, and read on
its routed trunks at ss::

  clk: routed trunks, nom extraction, leaf nets estimated, final, latest sink of each of 572 leaves, 5.026 to 5.224 ns, spread 0.197 ns
  clk: routed trunks, nom extraction, final, 572 leaf inputs, 4.693 to 4.874 ns, spread 0.181 ns
  clk: routed trunks, max extraction, leaf nets estimated, final, latest sink of each of 572 leaves, 5.144 to 5.354 ns, spread 0.209 ns
  clk: routed trunks, max extraction, final, 572 leaf inputs, 4.805 to 5.002 ns, spread 0.196 ns
  clock trunk overflow: 2 gcells, 0 within 300 um of the inner corner (1812, 1661)

Global-route repair ended at -0.125 ns of setup at ss and +0.095 ns of hold at ff
(R28: -0.102 and +0.059). On the global-route database, on the placement estimate,
``make clock-skew`` reads 0.244 / 0.153 / 0.112 ns at ss, tt and ff and ``make
clock-slew`` 0.264 ns at worst in both modes (an SRAM clock pin), both passing.

Trunk stage on the 1.1 netlist
------------------------------

The 1.1 netlist (trial R of run R30, placed and repaired) was then run through the tree
and trunk stages with 5 threads. The first trunk routing was clean, but the reroute after the first
balance round on the extracted trunks ended its 20 rounds at 53 violations, all shorts
of two trunks with the SRAM macros of the notch column and their rings::

  violation type: Short
      srcs: inst:u_bgcov0.u_mem net:clk_trunk_642_net
      bbox = (1722.5100, 1392.1500) - (1754.5900, 1392.4500) on Layer met3
  clock trunk routing: 53 violations, 0 nets without wires

Both nets had been given a stub on the far side of a macro. clk_trunk_642's driver
stands 7 um east of u_bgcov0, and its new stub went to the end of the row west of the
macro, 441 um away. clk_trunk_679's driver stands west of u_bgcov1 and its stub went
476 um east, beyond the macro. ``add_stub`` counts the reach to a candidate as the
straight distance from the nearest pin, so a row behind a macro looked like an exact
fit. A real route there has to go round the macro through a channel, which is not the
load the stub was meant to give. Here the wire was not routed round at all. After the
incremental global route the database guides of the rerouted trunks still held their
old routes, and 122 of the 206 new stubs lay outside them. The detailed router reached
the two stubs behind the macros in a straight line over them, through the met3
obstruction and the vccd1 and vssd1 rings on the pin edge. The other 204 stubs were in
open rows and were reached cleanly.

``add_stub`` (``flow/clock_tree.tcl``) now counts a candidate as reached only from a
pin with an L to it that stays off every macro and the notch, both found by query from
the block. A candidate that no pin reaches so is skipped. Taken again on the same
extracted trunks, round 1 placed the same 204 stubs and moved the two others to rows
on the driver's own side of the macro column, 481 um south of clk_trunk_679's driver
and 389 um south of clk_trunk_642's. No stub of R31's tree or trunk stage has its
nearest pin behind a macro, so the change does not alter the stubs R31 chose.

The trunk stage then ran through on the new placement::

  clock trunk overflow: 0 gcells, 0 within 300 um of the inner corner (1812, 1661)
  trunk antenna round 4: 0 pins over the ratio
  clk: routed trunks, nom extraction, final, 548 leaf inputs, 4.897 to 5.039 ns, spread 0.143 ns
  clk: routed trunks, max extraction, final, 548 leaf inputs, 5.010 to 5.157 ns, spread 0.148 ns
  held clock trunk nets: 530, 2398 cells fixed

========================================  =======================  =======================
Figure                                    Before the fix           With the fix
========================================  =======================  =======================
Stubs behind a macro, balance round 1     2                        none
Trunk overflow                            0 gcells                 0 gcells
Violations, first routing                 0                        0
Violations, reroute after round 1         53 shorts                0
Trunks given wire, rounds 1 and 2         206, not reached         206, 158
Antenna rounds, pins over the ratio       not reached              24, 1, 1, 0
Trunk diodes                              not reached              26
Spread at leaf inputs, nom / max, ss      not reached              0.143 / 0.148 ns
Latest sink of each leaf, nom / max, ss   not reached              0.159 / 0.154 ns
========================================  =======================  =======================

Every detailed routing of the stage ended at 0 violations, and the spread is well
inside the stage's 0.28 ns limit.

A few things were not settled. We did not find out why the incremental global route
leaves the database guides unchanged, so a stub placed anywhere still depends on the
detailed router reaching it outside its guides. The same pin (clk_trunk_647/A) was over
the met3 side-area ratio in antenna rounds 2 and 3, at 409.8 and 410.2, and took two
diodes before it passed. The trunk stage was not run again on 1.0's placement, and
global routing, skew and slew after the trunk stage were not read on the new placement.

Not done or not checked
-----------------------

* The first trunk-stage run missed the output nets of the 30 RTL gates, which kept the
  signal type of synthesis; the rule now also takes every net driven by a gate's GCLK,
  and the figures above are from the run after that change.
* Skew and slew after routing on the nominal and maximum extraction, clock power on
  routed trunks and ``make manufacturability`` on a routed database wait for a routed
  1.1 database.
* R28's trunk-stage database, with its extracted trunks over the placement estimate
  (``CHECK_SPEF_PARTIAL=1``), reads 1.342 / 0.787 / 0.552 ns of skew at ss, tt and ff,
  far from the 0.580 / 0.359 / 0.259 ns of its final database. The cause was not found,
  so that reading is not used as 1.0's figure after clock routing.
* The class table was read at ss only. tt and ff were to come from
  ``scripts/clock_network.tcl``, whose session on the tree database ended without its
  tables and was not run again.
* The equal-depth trunk puts nine trunk stages on every path where the plan counted
  eight, and the balance wire adds about 0.45 ns, so the insertion at ss is 6.3 ns
  against the plan's 5.2 ns. The 1.1 insertion, the port budgets and the integration
  notes were not updated.
* gatesim and ``make four-state`` were not run on a 1.1 netlist, and no sign-off run
  was made beyond the lock, design, structure and equiv trial.
* The plan's Clock tree section still describes 1.0's tree.
