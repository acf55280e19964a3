Mersey-NSD integration notes
============================

These notes are for the chip team that places ``mersey_nsd`` beside the analog front
end. The ports and registers are specified in ``doc/interface.rst``, and the plan
(``doc/plan.rst``) gives the floorplan and clocking. Release 1.1.1 (run R43, commit
c32f23a) repairs two design bugs of release 1.1 (run R39, commit dda41b1). Both keep
release 1.0's geometry, which ``make handoff-compare`` finds equal, and change the
timing views and the power. Figures that differ are given for 1.1.1 with its run;
figures named R39 are release 1.1's, and those named R28 release 1.0's (commit
f2fd43f), whose hand-off views equal those of run R29.

Outline and pins
----------------

The block is an L, 3020 um square with its northeast notch (from x = 1812 um, y =
1661 um) left to the analog front end. The hand-off LEF states the L as an OVERLAP
polygon, and its obstructions cover nothing outside it. No pin, wire, strap or fill
shape of the block enters the notch.

The 321 signal pins are on two edges. The 183 on the west edge are met3, from south to
north the FFT inputs opposite the symbol buffer, clk and rst_n, then the channel
inputs. The 138 on the south edge are met2, with the LLR outputs and impulse_flag under
the max-log detector, the APB east of them, then scan. ``make handoff-pins`` writes the
pin order from the database (``build/handoff/mersey_nsd_pins.tsv``):

=======  =====================================================================
Column   Content
=======  =====================================================================
pin      port name, bus bits as ``name[bit]``
side     west or south
layer    met3 on the west edge, met2 on the south edge
x_um     x of the pin's centre in um, from the die's southwest corner
y_um     y of the pin's centre in um
bus      bus name, or ``-`` for a scalar
bit      bit index, or ``-``
order    position along its side, counted from the southwest corner
=======  =====================================================================

Port budgets
------------

Every port expects a driver no stronger than sky130_fd_sc_hd__buf_4 and a load of
10 fF. The budgets are those of the interface:

========================================  =======  ========================================
Ports                                     Budget   Meaning
========================================  =======  ========================================
fft_*                                     5.0 ns   input delay after the clk edge
chan_valid, chan_index, chan_data         6.3 ns   input delay after the clk edge
chan_ready                                6.3 ns   output delay before the next clk edge
llr_valid, llr_index, llr_last, llr_data  5.6 ns   output delay before the next clk edge
llr_ready                                 5.6 ns   input delay after the clk edge
impulse_flag                              6.9 ns   output delay before the next clk edge
APB                                       12.5 ns  input and output delay in one pclk cycle
scan_in, scan_out (shift mode)            20%      of the clock period
========================================  =======  ========================================

The budgets count from the mean clock arrival at the block's registers, not from the
clk pin. In the hand-off SDC each port delay names one register's clock pin as its
``-reference_pin``: the register whose arrival is nearest the mean at the time the SDC
was written. The chip must therefore clock the block's neighbours about one insertion
delay after the clk pin (table below). The Liberty models carry that insertion delay in
their arcs, so a chip timed with them sees the budgets as they are meant.

Clock latency and skew
----------------------

The insertion delay from the clk pin to the registers and macros, and the skew between
them, at each corner of the routed database of release 1.1.1 (run R43), with the
insertion of the Liberty models and the skew of ``make clock-skew`` on the flow's
nominal extraction and on the maximum extraction of the hand-off SPEF:

================  =====================  =====================  =====================
Corner            clk insertion (ns)     pclk insertion (ns)    core skew (ns)
================  =====================  =====================  =====================
ss_100C_1v60      5.490 to 5.840         1.228 to 1.257         0.346, 0.367 (max)
tt_025C_1v80      3.079 to 3.290         0.699 to 0.707         0.214, 0.223 (max)
ff_n40C_1v95      2.046 to 2.178         0.471 to 0.479         0.149, 0.153 (max)
================  =====================  =====================  =====================

Release 1.1.1 changes these views again, though not the geometry. Its models against
release 1.0's (run R28), as ``make handoff`` prints them with
``scripts/insertion_delays.py`` and ``scripts/reference/insertion_1.0.tsv``, and
release 1.1's (run R39):

============  ==============  ==============  ==============  ==============  ==============
Corner        1.0 clk (ns)    1.0 pclk (ns)   1.1 clk (ns)    1.1.1 clk (ns)  1.1.1 pclk (ns)
============  ==============  ==============  ==============  ==============  ==============
ss_100C_1v60  6.469 to 7.007  1.384 to 1.450  5.637 to 6.205  5.490 to 5.840  1.228 to 1.257
tt_025C_1v80  3.605 to 3.947  0.789 to 0.832  3.166 to 3.470  3.079 to 3.290  0.699 to 0.707
ff_n40C_1v95  2.374 to 2.603  0.534 to 0.560  2.098 to 2.301  2.046 to 2.178  0.471 to 0.479
============  ==============  ==============  ==============  ==============  ==============

Release 1.0's core skew was 0.580, 0.359 and 0.259 ns at ss, tt and ff, on the nominal
extraction alone, and release 1.1's 0.441 and 0.596 ns at ss on the nominal and maximum
extraction. The latest clk arrival at ss is 0.37 ns earlier than 1.1's, so a chip that
drops 1.1.1 in place of 1.1 or 1.0 must time the block again with 1.1.1's views and
SDC, whose port delays name their reference registers afresh. R43's hand-off views
pass every read-back check, and ``make handoff-compare`` finds its LEF abstract and pin
order equal to 1.0's.

The insertion delays are the rising minimum and maximum clock tree paths of the
Liberty models, with the SPEF of the matching extraction corner. The skew is ``make
clock-skew`` over every register and macro clock pin, with the wires that the flow
extracts with the platform's single nominal model (``6_final.spef``); the limit is
0.6 ns. Sign-off's own skew check, at the port registers, passes.

Routing and the reserved tracks
-------------------------------

The block routes signals on met1 to met4 and leaves met5 to the chip. Every fourth met4
track from the die's west edge (x = 0.46 + 3.68 n um) is kept empty outside the SRAMs,
for the chip's ADC bus and its feedthroughs. In the LEF abstract, the met4 obstruction
leaves each such track open for 0.45 um on either side of its centre outside the
macros, and covers the macros whole. The manufacturability report checks the tracks on
the routed database with zero exceptions.

Power
-----

VDD and VSS are vertical met4 straps, 2.6 um wide and 58.88 um apart per net, between the
reserved tracks. The chip's met5 crosses them and lands on them by via4.

The SRAM supply rings can only be reached from met5. The macros are turned into the R90
family, so their met4 ring bars run horizontally, parallel to the chip's met5 straps,
and a regular met5 pitch can miss a bar. Each bar is a VDD or VSS pin of the block, and
the chip must place a met5 strap of the same net over every bar in the table below (a
strap of at least the bar's height, via4 along its length). Macros side by side share
bar heights, so one strap serves a row. A bar left without a strap leaves that macro
unpowered in the chip.

.. include:: ring_bars.rst

The static IR drop limit is 3% per rail, assuming 8 mW per SRAM macro, and the block's
drop and the chip's add up. The block takes 1% of it, and the chip has 2% from its
bumps to the block's straps and ring bars. The chip delivers the SRAMs' own current over
their ring bars: 8 mW per macro, 72 mW for the nine (40 mA per rail at 1.8 V), which
the block's grid does not carry. The block's grid carries the standard cells' current
alone.

The block's own drop analysis (``make ir-drop``) fails a drop over the block's 1% on
either rail. It feeds its grid where the chip's met5
crosses the met4 straps. It takes the chip's met5 to be laid as the sky130hd platform
lays its own: horizontal straps 1.6 um wide, 27.2 um apart per net, VDD 13.6 um above
the block's bottom edge and VSS half a pitch above it, with a via4 at every crossing of
a strap of the same net. On run R43 (release 1.1.1) the worst drop was 0.28 mV (0.016%)
on VDD and 0.68 mV (0.038%) on VSS, with 75.6 mW in the block's grid; on run R39 (1.1)
0.49 mV (0.027%) and 0.68 mV (0.038%) with 76.5 mW; on run R28 (1.0) 0.48 mV
(0.027%) and 0.57 mV (0.032%) with 90.0 mW. With met5 ten times sparser (272 um, run R07) the
drop was 1.76 mV and 1.29 mV, so the figure hardly depends on the chip's pitch.

Clocks and resets
-----------------

clk (80 MHz) and pclk (40 MHz) are asynchronous, and both enter as plain ports with no
generated clocks inside. rst_n and presetn are asynchronous, active low, at least
100 ns long with both clocks running. After rst_n rises the block sweeps its covariance
memories and ignores the FFT for 514 cycles (2 to leave reset, then the 512-cycle
sweep). The channel memory is undefined after power-up and after every core reset, so
the channel estimator must write every active carrier before the first symbol.

Test
----

test_mode and scan_en are 0 in functional operation. In scan shift both are 1 and both
clocks run at 20 MHz. Chains 0 to 6 run on clk and chain 7 on pclk, from scan_in[n] to
scan_out[n]. The shift mode has its own SDC among the hand-off views.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/handoff/`` and
reads each one back (``make handoff-check``; ``make handoff-cases`` shows each check
rejecting a bad copy).

=======================  ==============================  ===========================================
View                     File                            How to read it
=======================  ==============================  ===========================================
GDS                      mersey_nsd.gds                  the final stream, fill on the kit's fill
                                                         layers (met1 to met4), nothing in the notch
LEF abstract             mersey_nsd.lef                  after the technology LEF; OVERLAP is the
                                                         last statement of the OBS, so a reader
                                                         without that layer keeps every other shape
Liberty                  mersey_nsd_<corner>.lib         one file per corner, func mode; VDD and VSS
                                                         as pg_pins
Netlist                  mersey_nsd.v, mersey_nsd_pg.v   Verilog without and with supply pins
SPEF                     mersey_nsd_{min,nom,max}.spef   one per extraction corner, for ff, tt and ss
SDC                      mersey_nsd_{func,shift}.sdc     stand-alone, every number written out;
                                                         clocks must be propagated
Pin order                mersey_nsd_pins.tsv             the table above
Manufacturability        manufacturability.rpt           the three product rules on the routed
                                                         database
=======================  ==============================  ===========================================

The geometry of every later release is compared with release 1.0's: ``make
handoff-compare``, part of ``make handoff-check``, reduces the LEF abstract and pin order
with ``scripts/compare_handoff.py`` and compares them with
``scripts/reference/handoff_1.0.tsv``, which ``make handoff-reference`` wrote from run
R28's database. The table holds the L outline, every signal pin's side, layer, position
and order, the VDD and VSS straps and the 36 SRAM ring bars, and the area that the
obstructions leave open on each layer, with the 821 reserved met4 tracks; any
difference fails the check, so a release that passes drops into the chip in place of
1.0.

The Liberty arcs carry no on-chip variation derate and no clock uncertainty, and they
were written from the func SDC without its driving cells, so a port's arc does not
include the driver that the chip puts there. The SRAM has a typical view only, so at
ss and ff any figure that rests on it is an estimate. No port's worst path starts or
ends at an SRAM; the SRAM view enters the models only through the load of its clock
pins on the tree.

What stays open
---------------

Sign-off's verdict on release 1.1.1 (run R43), as on releases 1.1 (run R39) and 1.0
(run R28), is SIGNOFF OPEN: ``signoff/pending`` lists what stays open with its reason.
For the chip only its 'tool:' rows of the SRAM supplies matter; 1.1.1's other open rows
are its goals of cells and cell area, which are the block's own. For the chip:

* Sign-off's grid, macro-supply, IR-drop and LVS-open checks judge the block alone,
  where each SRAM ring is a separate piece until the chip's met5 lands on its bars. The
  chip's own checks must show every ring joined.
