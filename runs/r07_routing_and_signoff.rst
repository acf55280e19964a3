R07: detailed routing, GDS and the first full sign-off run
==========================================================

The clock-tree database of run R05 (R04 placement, commit bcabaf1's flow, llr_last
patched in at global routing) was taken through the committed global-routing stage
again, then ``flow/route.tcl``, ``flow/final.tcl``, the GDS and ``flow/extract.tcl``,
and ``signoff run signoff/mersey_nsd.toml -j 8 --record`` was made on the result. The
RTL of this layout is that of commit 1bf14de; the sign-off run was made from a checkout
of commit 0353ca8, whose RTL is the same. The delay-line change of commit 453faba
(below) came after this layout and is not in it.

This is a dirty first pass, as milestone 2 asks: the routing was stopped after three
rounds of the detailed router with 24,974 violations left, so the routing, LVS and DRC
results below describe an unfinished route.

Global routing
--------------

The stage repeated R05 exactly at 8 threads (450 overflows; after repair, setup
-0.625 ns with TNS -10.119 ns at ss_100C_1v60, hold +0.096 ns at ss and +0.043 ns at
ff_n40C_1v95), so R05's figures and congestion map stand for it. It took 70 minutes,
most of it electrical repair on the global routes.

Detailed routing
----------------

The first start stopped at once: this router rejects ``-bottom_routing_layer``
(DRT-0509). The second, with 20 rounds allowed, began at 118,809 violations and stood
at 84,068 and 79,758 after rounds 1 and 2, each about ten minutes on 12 threads; at
that rate 20 rounds would have taken three more hours, so it was stopped. The stage
now takes ``ROUTE_END_ITER``, and R07 ran with 3:

::

   [INFO DRT-0199]   Number of violations = 118809.     (round 0)
   [INFO DRT-0199]   Number of violations = 84068.      (round 1)
   [INFO DRT-0199]   Number of violations = 79758.      (round 2)
   [INFO DRT-0199]   Number of violations = 24974.      (round 3)
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing         38      0      8      0      1      0      0
   Metal Spacing        0   6694      0   1356      0    162    389
   Min Hole             0      5      0      2      0      0      0
   NS Metal             0      0      0      0      0      0    361
   Recheck              0      9      0      0      0      0      0
   Short                0  13618      6   2061      0    179     85
   [INFO DRT-0267] cpu time = 08:15:06, elapsed time = 00:46:05
   Total wire length = 6241540 um, 1,021,236 vias

Round 3 removed two thirds of what was left, so more rounds would likely have gone
on converging; how far was not measured. Antenna repair was skipped (more than 1,000
violations listed), and check_antennas found 1,006 nets and 1,077 pins over the ratio.

Violations listed in the router's report by 120 um tile (``-`` under 50, ``+`` 50 to
199, ``#`` 200 or more; north up, the notch from the 16th column and the 14th row
from the top). The worst tiles are at (960, 1440), (840, 1560) and (1680, 1800) um:
the mouths of the channel row, the channel east of u_chan1, and the strip by the
notch, where R05's overflow also lay.

::

   ..........................
   ..........................
   ..........................
   ...........-..............
   ...........-..............
   ...-......................
   .-...-...++...............
   .-..--...##..-+...........
   .-..--...--..-+...........
   ....-....--...#...........
   ....-....++..-#-..........
   .-..--...##..-+...........
   ...-++##++#+-+++..........
   ...+#+++###-+-+-..-.-.....
   -..-+-..-++#+++-....+-....
   -..-#+..--###++-....---...
   -..-#-..-+++++++...-+#+...
   ...--...++#+++++...-+#+...
   -..---..++++-++#...-+++...
   ...-.+..----++-+....-+-...
   -..-....++#-+-+-....--....
   ...-+-..+--+--+-..........
   ...-+-..-+-+-.--..........
   -..-#-..++++-..-..-.......
   -..-+-..--+##+-...-.......
   .....-.--------...........

Fill, GDS and extraction
------------------------

``flow/final.tcl`` had never run: it called ``dbFill getRect`` with an output argument,
which this OpenROAD rejects; a trial on the clock-tree database found it. The first
final database then had fill over the whole notch of the L (1,227,114 shapes), since
the fill covers the die's bounding box; the routed picture showed it, and the stage now
removes every fill shape that reaches into the notch. Of the 499,064 met4 fill shapes
left, 344,750 touched a reserved met4 track and were removed. The GDS (263 MB) streamed
in 30 seconds with every LEF cell matched; OpenRCX extracted 142,269 nets into
``6_final.spef``.

Routed layout, met1 to met4 from the GDS (``make routed-picture``): ``r07_routed.png``.
The blue field is mostly met1 fill.

Sign-off run
------------

``signoff run signoff/mersey_nsd.toml -j 8 --record`` (signoff 1.6d) from a checkout of
commit 0353ca8 on this layout: both modes (func, shift), ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, parasitics extracted by sign-off, 44 minutes. The figures went to
``runs/signoff.csv``. The block is one flat level, so the timing below is both its own
and the flat timing; the levels check had no hardened block to judge.

::

   PASS  lock, design, bench (15 of 15), coverage, structure, equiv (6 of 6),
         gatesim (22 of 22), mutants, crossings (9 of 9), placement (4 of 4),
         power (4 of 4), parasitics, corners (12 of 12), constrained, exceptions,
         sdc, goals
   OPEN  size, grid, macros                       (rows of signoff/pending before R07)
   FAIL  rtl          461 of 9295 registers' next states differ from the RTL
   FAIL  routing      4684 shorts; 12555 met1 and 1948 met2 short shapes, 6578 met1
                      spacing and more in the router's rule check
   FAIL  antenna      1006 nets break an antenna rule
   ERROR ir           VDD is not in one piece; VSS is not in one piece
   FAIL  drc          6774 rule violations in 17 rules (m1.2 4623, m2.2 849, m4.1 722);
                      fill not on the kit's fill layers
   FAIL  lvs          2 opens (VDD and VSS in 10 pieces), 1478 shorts; fill layers
   FAIL  slack        setup/func/ss_100C_1v60 -1.1022 ns, 128 of 20286 endpoints;
                      hold -0.0988 ns at tt, -0.0585 ns at ff, -0.0106 ns at ss
   FAIL  clocks       slew 371.28 ps (at most 150) at 11 of 9908 clock pins, tt
   FAIL  electrical   slew: 1524 pins over at ss (SRAM address pins against 0.04 ns,
                      u_chan2 clk0 1.777 ns); capacitance: 18 SRAM dout pins at ss
   N/A   frozen, rebuilt, levels, faults, record
   figures: synth_cells=121508 cell_area_um2=1.0328e+06 wire_length_um=6.2415e+06
            power_mw=214.39 setup_slack_ns=-1.1022 hold_slack_ns=-0.098774
   SIGNOFF FAIL mersey_nsd (not signed off): 17 passed; failed: rtl, routing, antenna,
   ir, drc, lvs, slack, clocks, electrical; open: size, macros, grid

Every failing item now stands in ``signoff/pending`` with its figure and cause. By
class:

- Unfinished route (routing, lvs shorts, drc rules, antenna, most of setup): the R04
  placement's channel row and three rounds of the router (above).
- Supplies: grid, macros, lvs opens and ir all come from the SRAM rings, which only the
  chip's met5 joins ('tool:' rows since run R02). IR drop is therefore not measured.
- Stream: the KLayout technology file maps no fill purpose, so the fill is not on the
  kit's fill layers (36/28, 41/28, 34/28, 51/28). Fixed since (below).
- Configuration: the SRAM address and mask pins are judged against the kit view's
  0.04 ns, because sign-off is not yet told that the SDC holds them
  (``[[timing.macro_pin]]``). Fixed since (below).
- Clock: the tree's slew at the u_chan2 capture flops and clock pin.
- Netlist pairing (rtl): below.

The pairing failure of the rtl check
------------------------------------

The same check, run on the clock-tree database before this layout was routed, had
already shown it: 78 registers with different next states and 384 that could not be
matched, 907 RTL registers and 914 netlist registers without a partner, all in the
whitening unit's ``held`` and ``shifted`` arrays, while all 71 outputs, 9,204 register
clocks and 531 macro inputs were proved equal and gatesim passed. Both sides read the
unpacked ``held[59][7]`` as a memory; synthesis mapped it into four wide words
(``held[0..3][0..1199]``) and the check into 413 words of 16 bits, so the names do not
match. This is a reason from a report for an RTL change after the freeze: commit
453faba gives each value's delay line a packed register of its own. On the
resynthesized netlist of that commit (floorplan database, 184 s), the check paired all
but 36 registers:

::

   FAIL  rtl          5 of 6 items passed
     fail registers: 36 of 10195 registers' next states differ from the RTL:
          u_whiten_qr.delay_line[21].taps[3], ... u_whiten_qr.pool[0].scale.shifted_q[0]
     note: 6 registers of the RTL have no partner: u_whiten_qr.delay_line[20].taps[4],
          u_whiten_qr.delay_line[20].taps[3], u_whiten_qr.exponent_a[3],
          u_whiten_qr.rsqrt_a.exponent_early[3], u_whiten_qr.exponent_b[3] and 1 more

Those six hold constants once loaded (the reciprocal square root's exponent is 15 minus
a pair index of 0 to 7, so its bit 3 is always 1, and the L21 shift is 23 minus it), and
synthesis removed them. Listing them under ``[[retimed]]`` stopped the check with an
error (nothing behind them changed in its random cycles), so the entry was taken out
again; the next step is an RTL form in which those bits are not registers. Bench,
coverage and mutants passed on commit 453faba as before.

Follow-up runs on the R07 database
----------------------------------

Two causes from the list above were fixed and checked on the same database with
``signoff run --only``, each in a folder of its own:

- Stream: the technology copy now maps each metal's fill to the kit's fill layer
  (``flow/flow.mk``). Restreamed, the GDS holds 2,998 met1, 353,042 met2, 453,651 met3
  and 154,314 met4 fill shapes on 36/28, 41/28, 34/28 and 51/28 (R07's own GDS had them
  on 5/28 to 11/28). ``--only lvs`` on it: gds/wires passes (8 of 11 items; the opens and
  shorts above remain), so the two gds/wires rows left ``signoff/pending``.
- Configuration: ``[[timing.macro_pin]]`` now names the 198 SRAM address and mask pins,
  which the SDC's 0.75 ns holds. ``--only electrical,sdc``: slew over at 1,375 pins at ss,
  28 at tt and 4 at ff (1,524, 169 and 141 in R07), worst u_chan2 clk0 1.777 ns and
  long nets of the unfinished route; capacitance unchanged.

Own checks on the routed database
---------------------------------

Run from commit 8ef1151 with ``CHECK_SPEF=build/flow/6_final.spef`` (OpenRCX, one
nominal extraction corner for all three timing corners):

- ``make manufacturability``: FAIL. Padding 0 exceptions of 15,654 cells; reserved met4
  tracks 0 supply shapes on 821 tracks and 0 signal wires of 142,004 nets; clock trunks
  11,342 exceptions (4,804 met1 and 6,538 met2 shapes away from pins) on 3,545 of 4,648
  trunk nets. The trunk layer setting of global routing did not keep the router off
  met1 and met2.
- ``make clock-skew``: FAIL. 2.015 ns at ss, 1.287 ns at tt, 0.945 ns at ff over 9,822
  register and 18 macro clock pins (latencies 6.992 to 9.008 ns at ss).
- ``make clock-slew``: FAIL. 1.655 ns at ss (18 pins over 0.75 ns), 1.166 ns at tt (14),
  0.970 ns at ff (1), the same in both modes; the worst pin is u_chan2.u_mem/clk0.
- ``make utilization``: 44.8% starting, 48.9% final (cells and macros over the L core).
- ``make scan-shift``: PASS, all eight chains in Verilator (two seeds) and Icarus on
  the routed netlist.
- ``make latency``: PASS, 8 edges in every slot phase against 9.
- ``make four-state``: PASS on the synthesized netlist of this layout.

Next
----

Routing is limited by the placement: R08 shows that blocking the channels clears the
channel row, and that the rest needs room in the central logic. Then a route run to
convergence (20 rounds or more), antenna repair, the clock trunk layers, and skew (the
balancing aims at the latest leaf, and the routed latencies spread 2 ns at ss).
