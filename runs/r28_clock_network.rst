R28's clock network: cells, power, insertion and skew
=====================================================

A study of release 1.0's clock tree for the 1.1 clock plan (``doc/clock_plan_1_1.rst``),
on R28's databases, read-only (``$R28`` below, the run's build folder): ``flow/6_final.odb`` with the
flow's nominal extraction ``flow/6_final.spef``, and with the kit's maximum extraction
of the same database; the run-time SRAM Liberty in ``flow/views``; sign-off's
per-instance power ``signoff/full/power/instances.tsv`` (tt_025C_1v80, test=workload)
and its activity file ``signoff/full/activity/activity.tcl``. Nothing in the flow was
built. Arrivals are the late rising arrival with the SDC's derates, func mode, as
``make clock-skew`` reads them; a cell's part of a sink's arrival is its delay with the
wire that it drives along the path.

How it was measured
-------------------

Sessions of 4 threads, one at a time, in ``build/clock_study``::

  # Maximum extraction: flow/extract.tcl with the kit's max rules. The result equals
  # R28's hand-off view handoff/mersey_nsd_max.spef but for its date line (cmp).
  FLOW_BUILD=$R28/flow FLOW_THREADS=4 SRAM_LIB=$R28/flow/views/...TT_1p8V_25C.lib \
    EXTRACT_DB=$R28/flow/6_final.odb EXTRACT_SPEF=build/clock_study/6_final_max.spef \
    EXTRACT_RULES=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    openroad -threads 4 -no_init -no_splash -exit flow/extract.tcl
  # Per extraction (nom: 6_final.spef, max: 6_final_max.spef) and corner (slow, typical, fast)
  CORNER=slow CHECK_DB=$R28/flow/6_final.odb CHECK_SPEF=... REPORT_DIR=build/clock_study/nom \
    openroad -threads 4 -no_init -no_splash -exit scripts/clock_network.tcl
  CORNER=slow ... openroad -threads 4 -no_init -no_splash -exit scripts/clock_skew.tcl
  # Tables; the 1.1 model; the clock cells alone at each Liberty corner
  python3 scripts/clock_network.py build/clock_study $R28/signoff/full/power/instances.tsv \
    $R28/signoff/full/activity/activity.tcl
  python3 scripts/clock_plan_estimate.py build/clock_study/nom/clock_cells_typical.tsv \
    build/clock_study/nom/clock_sinks_typical.tsv $R28/signoff/full/power/instances.tsv \
    $R28/signoff/full/activity/activity.tcl
  LIB=tt_025C_1v80 openroad -threads 1 -no_init -no_splash -exit scripts/clock_cells.tcl

``scripts/clock_network.tcl`` walks the clk and pclk networks from their ports and
writes one row per clock cell and one per sink; the level of a cell is its name as
``flow/clock_tree.tcl`` and the tree builder give it. The script reproduces the check:
6.704 to 7.284 ns, 0.580 ns at ss, the same earliest and latest pins as R28's
``make clock-skew``.

Levels
------

The clk network has 3,029 cells: 1,353 buffers and delay cells and 1,676 gate copies.
pclk has 16 clkbuf_16. Sign-off's clock power, 32.59 mW, is exactly the sum of these
3,045 cells in its table. Of the 1,778 clock-type buffers and inverters in the netlist,
409 are not on a clock net: repair buffers of clkbuf and clkdlybuf types (fanout,
place, wire, load_slew) and 78 clkinv from synthesis, together 0.23 mW. So the 1,369
clock buffers and delay cells of both clocks take 21.54 mW, not 21.8, and the gate
copies 11.05 mW. Types on clk (buf is clkbuf, dlybuf is clkdlybuf; depth counts cells
from the root)::

  level       cells  depth  types
  root        1      1      buf_16 1
  trunk       105    2-18   buf_16 105
  pad         325    5-21   buf_2 304, dlybuf4s50_1 21
  tap         61     13-20  dlybuf4s18_1 19, dlybuf4s18_2 14, dlybuf4s15_1 14, dlybuf4s15_2 8,
                            buf_1 4, buf_16 1, dlybuf4s25_2 1
  gate_tap    104    12-18  dlybuf4s18_2 30, buf_1 26, dlybuf4s15_1 17, dlybuf4s15_2 14,
                            dlybuf4s18_1 11, buf_4 3, dlybuf4s25_2 2, buf_16 1
  macro_tap   18     14-22  dlybuf4s18_1 13, buf_16 3, buf_4 1, dlybuf4s15_2 1
  local       524    13-22  buf_16 524 (the tree builder's, below the taps)
  gate_delay  215    14-18  dlybuf4s18_1 135, dlybuf4s25_2 32, dlybuf4s25_1 27,
                            dlybuf4s18_2 7, dlybuf4s15_2 7, buf_4 3, dlybuf4s15_1 3, buf_1 1
  gate        1676   15-21  sdlclkp_4 1676

Power (sign-off's, tt, workload), the capacitance that each level drives (nominal
extraction, tt pins) and the mean part of the clk sinks' arrival at each corner:

==========  =====  ======  =====  =====  =====  =======  ======  =====  =====  =====  =========
Level       Cells  Int mW  Sw mW  mW     %      Wire pF  Pin pF  ss ns  tt ns  ff ns  ss max ns
==========  =====  ======  =====  =====  =====  =======  ======  =====  =====  =====  =========
port        --     --      --     --     --     --       --      0.051  0.030  0.022  0.053
root        1      0.01    0.02   0.04   0.1    0.1      0.0     0.310  0.181  0.127  0.322
trunk       105    1.51    2.66   4.18   12.8   9.1      1.0     3.590  2.126  1.497  3.707
pad         325    0.75    0.42   1.17   3.6    0.5      1.1     1.693  0.931  0.593  1.718
tap         61     0.25    0.14   0.39   1.2    0.1      0.5     0.035  0.020  0.013  0.035
gate_tap    104    0.38    0.24   0.62   1.9    0.1      0.8     0.329  0.185  0.123  0.331
macro_tap   18     0.10    0.04   0.14   0.4    0.0      0.1     0.001  0.000  0.000  0.001
local       524    7.39    6.26   13.64  41.9   12.5     11.7    0.615  0.356  0.246  0.624
gate_delay  215    0.88    0.31   1.18   3.6    0.2      1.0     0.023  0.012  0.008  0.023
gate        1676   7.00    4.04   11.05  33.9   15.2     17.0    0.366  0.183  0.117  0.371
pclk        16     0.11    0.08   0.19   0.6
total       3045   18.38   14.21  32.59  100.0  38.2     33.4    7.014  4.024  2.747  7.186
==========  =====  ======  =====  =====  =====  =======  ======  =====  =====  =====  =========

The arrival columns are means over the 9,828 clk sinks (a level that a sink does not
pass counts 0), so they add up to the mean arrival. A clk sink passes 14 to 22 cells:
15 cells 1,183 sinks, 16 3,784, 17 2,181, 18 1,692, 19 876, 14 and 20 to 22 112. A
clkbuf_16 takes 13.6 to 14.8 uW of internal power at any load (80 MHz, tt), so the 524
tree-builder buffers below the taps, at full clock rate, are the largest item: 13.64 mW,
of which 6.82 mW in the 226 that drive only gate copies (3.23 mW internal, 3.59 mW
into the copies' clock pins and their wires).

Balancing cells
---------------

Cells there only to balance: the 325 pads on the trunk, the 215 delay cells ahead of
light gate copies, and 178 taps that the trim turned from clkbuf_16 into a delay cell
or a weaker buffer (60 of 61 register taps, 103 of 104 gate taps, 15 of 18 macro taps).
Together 718 cells, 3.42 mW (10.5% of the clock power); the pads and gate delays alone
540 cells, 2.35 mW (7.2%).

=======  ====  ===========  =====  ===============  =====  =====================
Corner   RC    Arrival ns   Skew   Pads and delays  Taps   Without pads, delays
                                   mean / max                min to max (spread)
=======  ====  ===========  =====  ===============  =====  =====================
ss       nom   6.704-7.284  0.580  1.716 / 3.087    0.364  3.967-6.494 (2.527)
tt       nom   3.826-4.185  0.359  0.943 / 1.729    0.205  2.345-3.750 (1.405)
ff       nom   2.603-2.862  0.259  0.601 / 1.113    0.137  1.654-2.592 (0.938)
ss       max   6.880-7.445  0.565  1.742 / 3.136    0.367  4.106-6.701 (2.595)
tt       max   3.929-4.286  0.357  0.953 / 1.748    0.206  2.435-3.880 (1.445)
ff       max   2.673-2.937  0.264  0.606 / 1.121    0.138  1.723-2.687 (0.964)
=======  ====  ===========  =====  ===============  =====  =====================

At ss, pads and gate delays are 1.716 ns of the 7.014 ns mean arrival (24%), up to
3.087 ns on one path; without them the arrivals would spread over 2.53 ns. A tap has 7
to 10 trunk buffers and 1 to 12 pads above it. The taps' mean part is 0.364 ns; how
much of it a plain clkbuf_16 would give could not be read, since only five taps kept
one. The tree stage's own log (R28, ``5_cts.log``) shows the same on estimated wires:
4.000 to 6.791 ns (2.791 ns) before balancing, 0.679 ns after, 0.731 ns after the
design repair and legalization that follow.

The pads track the trunk they stand in for only roughly: their mean part falls to 0.55
of the ss figure at tt and 0.35 at ff, the trunk's to 0.59 and 0.42.

Skew, own check on both extractions
-----------------------------------

``scripts/clock_skew.tcl`` (9,810 register and 18 SRAM clock pins, limit 0.6 ns) on the
maximum extraction: 0.565 ns at ss (6.880 to 7.445 ns), 0.357 at tt, 0.263 at ff; R28's
on the nominal: 0.580, 0.359, 0.259. The worst clock-pin slew of a clk register at tt is
0.132 ns on the nominal extraction (u_regbank.counter_slot[0].value[9]) and 0.140 ns on
the maximum one (u_regbank.cov_init[7]), against the plan's 150 ps.

Worst pair
----------

At ss on the nominal extraction the earliest sink is u_maxlog.multiplicand[0][14]
(6.704 ns), a register of a u_detect_gate copy, and the latest is
u_sequencer.covariance_data[10] (7.284 ns), a free register. Their paths share the
trunk down to clk_trunk_78 (2.464 ns at its input). Below it, the early path passes five
more trunk buffers (95, 96, 99, 100, 101) with one clkbuf_2 pad, the gate tap
clk_gate_tap_113 (trimmed to a clkbuf_1), two tree-builder clkbuf_16 and the gate copy
u_detect_gate.u_gate_copy1643; the late path passes two trunk buffers (79, 80) between
seven clkbuf_2 pads and a clkdlybuf4s50_1, the tap clk_tap_34 (clkdlybuf4s15_1) and two
tree-builder clkbuf_16. By level, late less early, in ns:

======  ======  ======  ============  =========  ======  =====
Trunk   Pads    Taps    Tree-builder  Gate copy  Total   Limit
======  ======  ======  ============  =========  ======  =====
-1.252  +2.014  +0.123  +0.045        -0.350     +0.580  0.6
======  ======  ======  ============  =========  ======  =====

So the skew is what is left of balancing a branch three trunk stages short by 2.33 ns of
pads (steps of 0.17 to 0.33 ns for a clkbuf_2 at ss, counts rounded down, sized on the
placement estimate) and a ladder tap, against a gated branch whose gate copy adds 0.35
ns that the free register lacks. The pair moves with the corner and the extraction: at
tt the earliest is u_whiten_qr.pool[6].busy.multiplier.low_product[19], at ff
u_impulse.power_3[0][20]; on the maximum extraction at ss the pair is
u_impulse.power_3[0][32] and u_bgcov0.port1_read_data[6] (0.565 ns).

Clock-gate enables
------------------

The RTL has 30 ``nsd_clock_gate`` instances, each on its own enable: 28 in the register
bank (5 settings words, 16 mask words, 4 counters, the ingest and detection shadow
copies, the response), the detection datapath's (``u_detect_gate``, detect_clock_enable)
and the impulse pipeline's (``u_impulse.u_clock_gate``, pipeline_busy). The tree turns
them into 1,676 cells, 8,926 registers behind them; 884 registers and 18 SRAM clock
pins are free. "Open" is the gate output's transitions over the clock's on the workload;
"regions" counts the 250 um squares that hold the enable's registers (the 1.1 model's
regions); setup is the worst slack at a GATE pin at ss, nominal extraction.

======================  =====  ======  =========  ========  ======  =====  =======  ========
Gate (enable)           Gates  Copies  Registers  Per copy  Open    mW     Regions  Setup ns
======================  =====  ======  =========  ========  ======  =====  =======  ========
u_detect_gate           1      1163    6744       1-7, 5.8  0.618   9.309  48       +3.40
u_impulse.u_clock_gate  1      91      460        1-8, 5.1  0.767   0.817  14       +5.96
ingest copy (regbank)   1      124     554        1-8, 4.5  0.000   0.271  9        +2.04
detect copy (regbank)   1      91      528        1-8, 5.8  0.0002  0.199  7        +2.52
mask words              16     180     512        1-8, 2.8  0.000   0.392  62       +3.36
settings words          5      8       58         5-8, 7.2  0.000   0.016  8        +5.26
counters                4      17      64         2-8, 3.8  0.0002  0.038  7        +4.67
response                1      2       6          1-5, 3.0  0.000   0.004  1        +9.78
======================  =====  ======  =========  ========  ======  =====  =======  ========

A gate copy takes 8.0 uW when its enable is open 62% of the time (the detection
copies: 4.79 internal, 3.21 switching) and 2.19 uW when closed (its internal power on
every clock edge): the 422 copies of enables that the workload never or hardly opens
take 0.92 mW, and their clock pins load the tree above them at full rate. The worst
GATE setup slack is +2.035 ns at ss (ingest copy), +1.754 ns on the maximum extraction;
the worst GATE hold slack is +0.381 ns at ff.

Cells and wires
---------------

Of the 32.59 mW, the cells' internal power is 18.38 mW (56%) and the switching power of
the nets they drive 14.21 mW (44%). Splitting each driver's switching power by its
net's wire and pin capacitance (nominal extraction, tt pins): 7.81 mW (24%) charges
wires, 38.2 pF in all, and 6.39 mW (20%) charges clock pins, 33.4 pF (the gate copies'
CLK pins 7.2 pF of it). The flip-flops' own clock-pin internal power is in sign-off's
sequential figure (22.03 mW), not in the clock power.

Leaf drive at tt
----------------

Nominal extraction; the slew is the worst at the driver's sinks.

=========================  =====  =======  ============  ===========  ================
Driver                     Sinks  Drivers  Mean slew ps  Max slew ps  Wire fF per sink
=========================  =====  =======  ============  ===========  ================
gate copy (sdlclkp_4)      1-4    517      53            88           2.13
gate copy (sdlclkp_4)      5-8    1159     84            132          1.63
tree-builder clkbuf_16     1-4    42       35            59           2.61
tree-builder clkbuf_16     5-8    67       47            60           1.94
tree-builder clkbuf_16     9-16   29       65            101          1.91
=========================  =====  =======  ============  ===========  ================

Fitted over the 1,676 gate nets, the wire is 0.156 fF per um of their rectilinear
spanning tree. Stage delays read on the tree, at ss / tt / ff on the nominal extraction:
a trunk stage of about 480 um 0.453 / 0.270 / 0.190 ns (0.468 / 0.279 / 0.197 on the
maximum one), a clkbuf_16 driving gate copies over 60 to 130 fF 0.342 / 0.200 / 0.140,
a leaf clkbuf_16 on 40 to 80 fF 0.293 / 0.164 / 0.113.

Clock cells alone
-----------------

``scripts/clock_cells.tcl``: each cell from a 0.1 ns input slew into a lumped load, delay
in ps at ss / tt / ff, output slew at tt, internal power at tt and 80 MHz (open gate);
the rows at 28, 30, 55 and 90 fF are interpolated between the script's loads:

==========  =======  ==================  =============  ===========
Cell        Load fF  Delay ps            Slew at tt ps  Internal uW
==========  =======  ==================  =============  ===========
sdlclkp_4   20       364 / 189 / 124     79             6.4
sdlclkp_4   45       450 / 241 / 162     145            6.5
sdlclkp_2   30       449 / 250 / 170     164            4.5
clkbuf_16   60       286 / 177 / 127     81             14.2
clkbuf_16   90       319 / 200 / 144     108            14.5
clkbuf_16   130      363 / 228 / 166     147            14.7
clkbuf_8    55       320 / 196 / 139     108            7.3
clkbuf_4    28       323 / 192 / 136     97             3.7
clkbuf_2    25       314 / 194 / 138     144            2.1
==========  =======  ==================  =============  ===========

A closed sdlclkp_4 takes 2.19 uW. A net switching at the full clock rate takes 0.259 uW
per fF at tt (0.5 C V^2 f). Per fF of load at ss, the sdlclkp_4 slows by 3.4 ps and the
clkbuf_16 by 1.2 ps.

Not measured
------------

* Power at any corner but tt, or with the maximum extraction: sign-off's table is tt
  on its own extraction. The wire and pin split uses the flow's nominal extraction.
* The enable activity beyond the workload: it writes no configuration word, so the
  register bank's gates read closed.
* How much of a trimmed tap's delay is balance, as above.
* Timing of a 1.1 tree (setup, hold, the enables at the gates) and its placement: only
  1.0's stage delays and placement stand in for them.
* Anything of 1.1: ``scripts/clock_plan_estimate.py`` models it on 1.0's placement
  (``doc/clock_plan_1_1.rst``); no 1.1 tree was built.
