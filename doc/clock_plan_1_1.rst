Clock plan for 1.1
==================

A proposal for review before it is built. It replaces the clock tree of release 1.0
(plan, Clock tree; review cases C1 to C7) for power, and keeps its rules: the trunk on
met3 and met4, no clock net that drives clock cells and sinks together, 150 ps at the
register clock pins at tt, the SDC's 0.75 ns on every clock pin, and 0.6 ns of skew at
every corner. The figures of 1.0 are measured on run R28's database
(``runs/r28_clock_network.rst``); those of 1.1 are estimates on 1.0's placement
(``scripts/clock_plan_estimate.py``) and on stage delays read on 1.0's tree.

Where 1.0's clock power goes
----------------------------

Sign-off's clock power of 1.0 is 32.59 mW (tt, workload), in 3,045 cells. The
tree builder's 524 clkbuf_16 below the 183 taps take 13.64 mW (42%): they run at the
full clock rate to reach 1,676 gate copies and 884 free registers, and a clkbuf_16
takes 14 uW however little it drives. The gate copies take 11.05 mW (34%), 0.92 mW of
it in the 422 copies of enables that the workload never opens (2.19 uW each on every
clock edge), and each copy hangs 4.3 fF of clock pin on the tree above it. Balancing
takes 718 cells and 3.42 mW (10.5%): 325 pads on the trunk, 215 delay cells ahead of
light copies, 178 taps turned into delay cells; the pads and delay cells give 1.72 ns of
the 7.01 ns mean arrival at ss. The trunk takes 4.18 mW (13%). Cells' internal power
is 56% of the total, the wires' switching 24%, the clock pins' 20%.

Only two enables are open for long on the workload: detection (6,744 registers, open
62% of the cycles) and the impulse pipeline (460 registers, 77%). The 28 of the
register bank (1,722 registers) are closed but for a write or a symbol boundary.

Plan
----

Every clk sink passes the same sequence of cells: root, trunk, region driver, gate,
leaf buffer (12 cells, against 14 to 22 in 1.0). Balance comes from that sequence and
from equal loads at each level, not from delay cells.

#. Root: a clkbuf_16 beside the pin, as in 1.0.
#. Trunk: from the root to the region drivers, the same number of clkbuf_16 on every
   path (about 8, as deep as 1.0's mean branch). Each branch point drives two or four
   branches of equal planned length and load, at the merge point that gives both
   sides the same delay on the planned routes (zero-skew merging), in the channels and
   over the logic. A branch that comes out short is lengthened on met3 or met4; no pad
   and no ladder trim.
#. Regions: the sinks are split into regions whose driver nets hold at most 100 fF of
   gates and wire; with the limits used here, 117 region drivers on 1.0's placement,
   against 183 taps.
#. Gates: one sdlclkp_4 per enable and region, copies of the RTL's gate as in 1.0; an
   enable gets a second or third gate in a region only where one gate's net would pass
   45 fF (about three leaf inputs with their wire, 145 ps at tt). 381 gates on 1.0's
   placement, against 1,676 copies. A group of fewer than 8 registers joins its
   enable's group in the next region.
#. Leaves: each gate drives leaf buffers, each at most 100 fF of registers and wire
   (up to about 26 registers, 16 on average): 607 leaves on 1.0's placement. The
   buffers below a closed gate do not switch.
#. Free registers and SRAM clock pins: behind an always-open sdlclkp_4 (GATE high, SCE
   on scan_en) in each region, so that they pass the same cells as gated ones.
#. Load classes: a driver's cell is chosen by its net, so that every class gives
   about the same delay. Leaves and region drivers: clkbuf_16 at 80 to 100 fF,
   clkbuf_8 at 48 to 60, clkbuf_4 at 25 to 31, all within 307 to 332 ps at ss, 186 to
   207 at tt and 132 to 149 at ff. Gates: sdlclkp_4 at 40 to 45 fF, sdlclkp_2 at 28 to
   32, sdlclkp_1 at 19 to 21, within 422 to 460 ps at ss, 230 to 257 at tt, 154 to 179
   at ff (Liberty, lumped load). A net between classes gets wire up to the next.
#. Trunk nets: every clock net with a clock buffer below it, the region and gate nets
   included; only the leaf nets (leaf buffer to registers and SRAM pins) are regular.
   They are held and routed on met3 and met4 by the trunk stage as in 1.0.
#. Checks: ``make clock-skew`` on the nominal and the maximum extraction
   (``rules.openrcx.sky130A.max.calibre``) at ss, tt and ff; ``make clock-slew``; a skew
   report at the trunk stage; the level table of ``scripts/clock_network.py``.

Figures
-------

=================================  =======================  =======================
                                   1.0 (R28, measured)      1.1 (estimate)
=================================  =======================  =======================
Clock cells                        3,045                    about 1,230
Balancing cells                    718                      0
Clock power (tt, workload)         32.6 mW                  19.7 mW (at most 22.5)
Insertion at ss, nominal / max     6.70-7.28 / 6.88-7.45    about 5.1 / 5.2 ns
Insertion at tt / ff, nominal      3.83-4.19 / 2.60-2.86    about 3.0 / 2.1 ns
Skew at ss / tt / ff, nominal      0.580 / 0.359 / 0.259    at most 0.45 / 0.30 / 0.22
Skew at ss / tt / ff, maximum      0.565 / 0.357 / 0.263    at most 0.45 / 0.30 / 0.22
Cells from root to a sink          14 to 22                 12
=================================  =======================  =======================

Power, by level (cells, mW; a level's power includes the nets it drives):

==========================================  ============  ============
Level                                       1.0           1.1
==========================================  ============  ============
root and trunk (1.1 taken as 1.0's)         106, 4.22     106, 4.22
pads and gate delays                        540, 2.35     --
taps; region drivers                        183, 1.15     117, 2.90
tree builder's buffers below the taps       524, 13.64    --
gates (1.0: with the leaf nets)             1,676, 11.05  381, 2.63
leaf buffers with the leaf nets             --            607, 9.81
pclk                                        16, 0.19      16, 0.19
total                                       3,045, 32.59  1,227, 19.74
==========================================  ============  ============

The saving is about 12.9 mW, 39% of the clock power (at least about 10 mW, 31%).
What goes away: the 718 balancing cells (3.42 mW); the 524 buffers below the taps,
7.39 mW of internal power and 24.2 pF switched at the full rate (6.26 mW); 1,295 gate
copies, each 2.19 uW when closed and 4.3 fF of clock pin at the full rate. What comes:
117 region drivers at the full rate (1.66 mW, 4.8 pF, 1.24 mW) and 607 leaf buffers
that switch only while their gate is open (4.51 mW on the workload). The leaf nets
(38.3 pF, 5.30 mW) are 1.0's gate and leaf nets again. The model takes the cells'
power from the tt Liberty (``scripts/clock_cells.tcl``), the wire at 0.156 fF/um fitted
on 1.0's 1,676 gate nets, and each enable's open fraction from sign-off's activity; on
1.0's detection copies the same formulas give 9.40 mW against 9.31 mW measured. A trunk
half again as long as 1.0's and leaf wires a fifth longer give about 22.5 mW.

Insertion, at ss on the nominal extraction: 0.05 ns to the root, 0.31 the root,
8 x 0.453 the trunk stages, 0.34 the region driver, 0.45 the gate, 0.33 the leaf with
its wire: 5.1 ns (4.7 to 5.6 with 7 to 9 trunk stages). The same stages read 3.0 ns at
tt, 2.1 at ff, 5.2 at ss on the maximum extraction.

Skew budget
-----------

========================================  =====  =====  =====
Part (ns)                                 ss     tt     ff
========================================  =====  =====  =====
trunk, root to region drivers             0.20   0.12   0.09
region drivers, in their load classes     0.04   0.03   0.02
gates, in their load classes              0.04   0.03   0.03
leaves, in their load classes             0.04   0.03   0.02
leaf wire, near to far register           0.03   0.02   0.01
SRAM pins and merged small groups         0.03   0.02   0.02
maximum extraction against nominal        0.05   0.03   0.02
total, the target on both extractions     0.43   0.28   0.21
margin to 0.6 ns                          0.17   0.32   0.39
========================================  =====  =====  =====

The trunk's part assumes each of its 8 stages within 5% (0.023 ns at ss) of the others
at the same level, added up. In 1.0 a tap had 7 to 10 trunk buffers above it and 1 to 12
pads, and without the pads and gate delays the sinks' arrivals would spread over
2.53 ns at ss.

Review cases
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The trunk has no pads and no ladder taps to take up what the routed wires give.
       Where the notch and the macros bend a branch, or the trunk stage's met3 and met4
       route takes a detour, an equal-depth trunk still comes out unbalanced; 1.0's
       trunk, 7 to 10 buffers deep, spread 2.53 ns at ss without its pads.
     - high
     - Equal stage counts, equal planned branch lengths and loads at each level, merge
       points placed on the planned routes; a branch cut by the notch ends in a stub of
       wire of the missing load. A branch that comes out short after the trunk stage is
       routed longer on met3 or met4. Budget 0.20 ns at ss.
     - A report at the trunk stage on the routed trunk (extracted at the nominal and
       maximum rules): the spread at the region drivers' inputs at ss, 0.20 ns at most,
       else the stage stops; ``make clock-skew``.
   * - K2
     - Loads below the trunk differ. On 1.0's placement the model's gate nets run from 7
       to 45 fF, leaf nets from 2 to 100 fF, region nets from 4 to 99 fF. At ss an
       sdlclkp_4 slows by 3.4 ps per fF and a clkbuf_16 by 1.2, so the spread alone
       could reach 0.25 ns; 1.0 took this up with 215 delay cells ahead of light copies.
     - high
     - Load classes (Plan, 7): each driver's cell is chosen by its net, so that a
       level's delays stay within 25 ps (buffers) and 38 ps (gates) at ss and less at
       tt and ff (Liberty, ``scripts/clock_cells.tcl``). A net between classes gets
       wire, never a cell. The smaller gates' slower edge (145 to 206 ps at tt) also
       slows their leaves, so the gate classes are set on the timer for gate and leaf
       together. Groups of fewer than 8 registers (80 of 218 in the model, 315 sinks)
       join their enable's group next door.
     - The tree stage's table of each level's loads and ss delays (least and most per
       class); ``make clock-skew``.
   * - K3
     - Larger leaves break the 150 ps at the register clock pins at tt. 1.0's copies of 8
       registers read 132 ps (140 ps on the maximum extraction), and in R15 a group of 10
       read 152 ps before routing.
     - medium
     - A leaf net holds at most 100 fF (a clkbuf_16 gives 118 ps into it lumped), a gate
       net 45 fF (145 ps), a region net 100 fF. As in R15 for the group size, trials on
       the placement estimate lower the limit until no register pin reads over 150 ps at
       tt on the maximum extraction.
     - The leaf-drive table of ``scripts/clock_network.py`` at tt on both extractions;
       ``make clock-slew`` for 0.75 ns at every clock pin.
   * - K4
     - A region driver's net drives only gates, which the trunk rule's pattern
       (clkbuf, clkdlybuf, clkinv) does not count, so it would be a leaf net and could be
       routed on met1 and met2, although it lies between the root and the leaf buffers:
       case C5 again.
     - high
     - A trunk net is any clock net with a clock buffer, inverter or delay cell below
       it, through gates. ``flow/clock_trunk.tcl``, the trunk list of ``flow/cts.tcl``
       and ``scripts/manufacturability.tcl`` take the one definition; only leaf nets stay
       regular. No net mixes kinds: region nets drive gates, gate nets leaf buffers.
     - ``make manufacturability`` (0 exceptions) and a new case of
       ``manufacturability-cases``: a region driver's net with a met2 wire must be
       reported.
   * - K5
     - The always-open gates are latches that the synthesized netlist lacks, so sign-off's
       equivalence (final against synthesized), the gate-level bench or the four-state
       check may reject them. A clock buffer in their place would not track the gates: a
       clkbuf_4 or clkbuf_2 loaded to the sdlclkp_4's 450 ps at ss is 30 to 40 ps late
       at tt and ff.
     - medium
     - First a trial: the flow adds the always-open gates (about 60) to the tree
       database, and sign-off's structure, equiv and gatesim checks run on it, as R15 did
       for the copies. If one fails, the RTL gets one ``nsd_clock_gate`` with its enable
       tied high for the free registers and SRAM clock pins, which the flow copies like
       the others.
     - Sign-off's structure, equiv and gatesim on the trial tree; ``make four-state``.
   * - K6
     - The gate moves above the leaf buffer, so its clock arrives about 0.32 ns (ss)
       before its registers' and each enable loses that much setup at the gate.
     - medium
     - 1.0's worst GATE setup slack at ss is +2.035 ns (ingest copy), +1.754 ns on the
       maximum extraction, so the margin holds; with 381 gates instead of 1,676 the
       enable nets have fewer loads. Repair after the tree covers the GATE pins as now.
     - The GATE slack columns of ``scripts/clock_network.tcl`` on the tree and the
       routed database; sign-off's slack check.
   * - K7
     - The insertion delay falls from 6.70-7.28 ns to about 5.1 ns at ss (about 3.0 at
       tt, 2.1 at ff), so the port budgets that count from the tree's mean arrival (C4),
       the latencies in the integration notes and the hand-off Liberty all change.
     - medium
     - The SDC is read again after the tree, as now; ``doc/integration.rst`` gives 1.1's
       insertion per corner, and the chip's clocking of the neighbours follows it.
     - ``make handoff`` and ``handoff-cases``; sign-off's clock arrival figures.
   * - K8
     - Timing closed on 1.0's skew (setup +0.064 ns at ss, 408 hold delay cells). A
       new skew pattern can open setup or hold paths that 1.0's tree hid.
     - medium
     - The full flow repairs as now. A shorter non-common clock path also takes less
       derate (5% of about 2 ns less insertion on a path split near the root), which
       helps setup and the shift-mode hold of C6.
     - The runs table's clock tree, after repair and sign-off rows against R28's;
       sign-off's slack check in both modes.
   * - K9
     - 1.0's own check reads only the nominal extraction. Balanced by wire rather than by
       cells, 1.1's skew depends more on the wire corner.
     - medium
     - The target, 0.45 ns at ss, holds on both extractions (Skew budget). 1.0 reads
       0.565 / 0.357 / 0.263 ns on the maximum extraction.
     - ``make clock-skew`` with ``CHECK_SPEF`` from ``flow/extract.tcl`` at the kit's max
       rules, at ss, tt and ff, beside the nominal run.
   * - K10
     - The 19.7 mW is a model: 1.0's placement, 1.0's trunk, leaf wire at 1.0's fitted
       0.156 fF/um, the workload's activity.
     - low
     - Stated as an estimate with its range (at most about 22.5 mW).
     - Sign-off's power check (clock power) and ``scripts/clock_network.py`` on the 1.1
       database.
