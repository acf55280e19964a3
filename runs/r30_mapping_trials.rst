R30: logic mapping trials for release 1.1
=========================================

Release 1.0 maps the logic with OpenROAD-flow-scripts' ABC area script at the typical
corner, with an empty adder map, which gave 121,608 synthesized cells and 730,842 um2
(run R28). Half of the standard-cell area and most of the cells are arithmetic
(``runs/r28_by_unit.rst``), so the trials change how the arithmetic and the logic around
it are mapped, and keep the RTL, the outline, scan, clock gates, OCV and uncertainty as
in 1.0. Each trial was synthesized into ``build/trials/NAME`` and placed there with the
committed flow of commit 8c044d5 (``FLOORPLAN_SIDE`` 3020 um, 4 threads). The trial
synthesis script is ``flow/synth.tcl``, run by OpenROAD-flow-scripts in place of its own.

First, every mapping was synthesized and read by OpenSTA at ss_100C_1v60 on the
synthesized netlist with ideal clocks and no wires (the worst register-to-register
slack of clk). That reading is only a screen: it sees no buffering of high-fanout nets,
so it came out 3.8 ns for 1.0's mapping and 1.5 ns for trial H, which then placed at
-0.020 and -0.624 ns.

Synthesis
---------

Cells are synthesized standard cells without the nine macros, area is standard-cell
area from the typical Liberty.

=====  ================================================  =======  =========  ==========
Trial  Mapping                                           Cells    Area um2   Screen ns
=====  ================================================  =======  =========  ==========
A      1.0: ABC area script at tt, no adder map          121,608  730,842    +3.82
B      A with Booth multipliers                          123,315  743,117    +3.83
C      A with the platform's adder map (extract_fa)      82,308   682,682    -2.85
D      B with the adder map                              80,230   692,304    -2.94
E      ABC speed script at tt                            89,809   708,418    -4.32
J      ABC speed script at ss                            88,790   702,185    -7.51
M      ABC area script at ss                             120,153  726,835    +3.84
H      ABC &nf at ss                                     80,628   673,431    +1.49
L      H without xor3, xnor3 and maj3                    85,572   661,517    +0.70
Q0     ABC map with a 6.0 ns target at ss                106,994  684,922    +3.23
Q1     adder cells in the whitening unit, Q0 at 5.0 ns   92,021   675,174    +0.03
R      H, with the covariance unit on A's mapping        86,835   699,378    +2.45
=====  ================================================  =======  =========  ==========

C and D map every sum to full and half adders, which take about 1.1 ns each at ss
(1.5 times a pair of xor2), and every arithmetic unit then missed by up to 7.5 ns more
than A on the screen. E and J, the speed script, were slower still. M, A's script at
ss, changed nothing. H, ABC's area-flow mapper (&nf) at ss, gave a third fewer cells
and 8% less area. Q0 maps with a delay target at ss and Q1 adds adder cells to the
whitening unit only, since C's whitening unit was the one that nearly met timing. R
keeps H for everything but the covariance unit, whose error sums were the longest
paths of H, and maps that unit as A does.

Placement
---------

The trials that came close on the screen, and C, were placed. Cells and area are every
standard cell but the taps (62,978 in every trial, 78,798 um2), as sign-off counts
them; slack is func mode on the placement estimate, setup at ss and hold at ff. The
repair column is one ``repair_timing -setup`` pass with a 0.05 ns margin on the placed
database (``flow/place.tcl`` now ends with it). Power is the standard cells' share at
tt on the workload, with sign-off's activity simulated on each placed netlist (its power
check writes the activity and then stops, since a placed database has no routed net),
placement parasitics and ideal clocks, so it leaves the clock tree out.

=====  =======  =========  ========  ========  ==========  ==============
Trial  Cells    Area um2   Setup ns  Hold ns   Repaired    Power mW
=====  =======  =========  ========  ========  ==========  ==============
1.0    132,819  900,267    -0.020    +0.053    --          49.4
C      92,645   849,574    -3.541    +0.049    -1.416      --
H      91,615   856,338    -0.624    +0.049    -0.416      47.9
L      98,334   855,221    -1.398    +0.058    --          --
Q0     118,158  856,837    -1.086    +0.049    --          --
Q1     103,997  851,305    -1.689    +0.051    --          --
R      97,871   874,932    -0.088    +0.051    +0.036      48.7
=====  =======  =========  ========  ========  ==========  ==============

In H every miss after repair was in the covariance unit (15 endpoints, from the
capture flops of u_chan2 to ``error2_im``), which 1.0's mapping had kept at -0.020 ns.
R moves that unit back to 1.0's mapping, and its worst unit is then the LLR unit
(-0.088 ns on three endpoints, +0.036 ns after repair), with the covariance unit at
+0.667 ns. Q1's adder cells put its whitening unit at -1.689 ns, and Q0's delay target
left the covariance unit at -1.086 ns with 118,158 cells. R is the only trial within
the gate of -0.05 ns of setup and +0.05 ns of hold.

Global routing
--------------

The two best placements, R and H (after the placement repair), went on through the
tree, the trunk stage and global routing with its repair, each in a folder of its own
at 4 or 5 threads: once with release 1.0's clock tree (the flow of commit 4c8e006) and
R once more with the 1.1 tree (commit 3872ec4's flow files, which first needed the stub
fix recorded in run R31). Slack is the global-route stage's own reading after its
repair, setup at ss and hold at ff; cells and area as above, taps apart.

=====================  ============  ========  ========  =======  =========
Netlist                Clock tree    Setup ns  Hold ns   Cells    Area um2
=====================  ============  ========  ========  =======  =========
1.0 (R19)              1.0           -0.126    +0.060    --       --
1.0 (R28)              1.0           -0.102    +0.059    142,625  992,290
H                      1.0           -0.320    +0.050    --       --
R                      1.0           -1.233    +0.049    --       --
R                      1.1           -0.200    +0.125    108,654  936,352
=====================  ============  ========  ========  =======  =========

With 1.0's tree, R's setup repair reached -0.110 ns and its hold repair then took it to
-1.233 ns, so that tree does not suit the new netlist. With the 1.1 tree R ends 0.1 ns
behind 1.0 and H's result with the old tree, with more hold margin. R stays the flow's
mapping, with the 1.1 tree.

The recovery is not yet at its goals. At global routing R has 108,654 cells and
936,352 um2, against the final layout's goals of 102,000 and 890,000, before the ECO
rounds add their repairs (1.0 gained 3,121 cells and 18,803 um2 from global routing to
its final layout). 8,854 of its cells are diodes: about 1,740 balance stubs of the clock
tree, 26 trunk diodes and the antenna repair's diodes, against 5,633 in 1.0. The antenna
margin of run R32 and fewer stubs are the next places to look. The estimated standard-
cell power at placement is 48.7 mW against 1.0's 49.4 mW, before the 1.1 tree's saving
of about 13 mW in the clock (run R31).

Before R was chosen, sign-off's equiv and gatesim checks ran on its repaired placed
database with its synthesized netlist as ``files.synth`` (``-D stage=`` pointing at the
trial): equiv passed 6 of 6 items (scan_en and test_mode at 0) and the gate-level bench
22 of 22.

Not done or not checked: no trial was routed in detail or signed off in full; H was not taken
through the 1.1 tree; the power figures are estimates on placement parasitics.
