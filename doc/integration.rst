Mersey-NSD integration notes
============================

These notes are for the chip team that places ``mersey_nsd`` beside the analog front
end. The ports and registers are specified in ``doc/interface.rst``, and the plan
(``doc/plan.rst``) gives the floorplan and clocking.

Outline and pins
----------------

The block is an L, 3020 um square with its northeast notch (from x = 1812 um, y =
1661 um) left to the analog front end. The hand-off LEF is to state the L with an
OVERLAP outline; it is not written yet, since the block is not routed. No pin, wire or
strap of the block enters the notch. Signal pins are on met3 on the west edge (FFT
opposite the symbol buffer, clk and rst_n, then channel, from south to north) and on
met2 on the south edge (LLR and impulse flag under the middle of the logic, then APB,
then scan). The pin order will come with the hand-off views.

Every port expects a driver no stronger than sky130_fd_sc_hd__buf_4 and a load of 10 fF,
and the port budgets of the interface (FFT input 5.0 ns, channel 6.3 ns, LLR 5.6 ns,
impulse flag 6.9 ns, APB 12.5 ns) count from the mean clock arrival at the block's
registers. So the chip must clock the block's neighbours that much after the clk pin:
the planned tree's insertion delay was 6.65 to 6.99 ns at ss_100C_1v60, 3.79 to 4.05 ns
at tt_025C_1v80 and 2.59 to 2.78 ns at ff_n40C_1v95 before routing (run R15). The
hand-off Liberty will carry the routed figures.

Routing
-------

The block routes signals on met1 to met4 and leaves met5 to the chip. Every fourth met4
track from the die's west edge (x = 0.46 + 3.68 n um) is kept empty outside the SRAMs,
for the chip's ADC bus and its feedthroughs.

Power
-----

VDD and VSS are vertical met4 straps, 2.6 um wide and 58.88 um apart per net, between the
reserved tracks. The chip's met5 crosses them and lands on them by via4.

The SRAM supply rings can only be reached from met5. The macros are turned into the R90
family, so their met4 ring bars run horizontally, parallel to the chip's met5 straps,
and a regular met5 pitch can miss a bar. Each bar is a VDD or VSS pin of the block, and
the chip must place a met5 strap of the same net over every bar in the table below (a
strap of at least the bar's height, via4 along its length). Macros side by side share
bar heights, so one strap serves a row. The block's own sign-off feeds the macros at
these bars, so a bar left without a strap leaves that macro unpowered in the chip.
The static IR drop limit of 3% per rail is the block's share, and the chip's drop adds
to it. The chip delivers the SRAMs' own current over their ring bars: 8 mW per macro,
72 mW for the nine (40 mA per rail at 1.8 V), which the block's grid does not carry.
The block's grid carries the standard cells' current alone, 102.4 mW on the bench's
workload in run R07.

The block's own drop analysis (``make ir-drop``) feeds its grid where the chip's met5
crosses the met4 straps. It takes the chip's met5 to be laid as the sky130hd platform
lays its own: horizontal straps 1.6 um wide, 27.2 um apart per net, VDD 13.6 um above
the block's bottom edge and VSS half a pitch above it, with a via4 at every crossing of
a strap of the same net. On the routed database of run R07 the worst drop was 1.55 mV
(0.086%) on VDD and 0.81 mV (0.045%) on VSS. With met5 ten times sparser (272 um) it
was 1.76 mV and 1.29 mV, so the figure hardly depends on the chip's pitch.

.. include:: ring_bars.rst

Clocks and resets
-----------------

clk (80 MHz) and pclk (40 MHz) are asynchronous, and both enter as plain ports with no
generated clocks inside. rst_n and presetn are asynchronous, active low, at least
100 ns long with both clocks running. After rst_n rises the block sweeps its covariance
memories for 512 cycles and ignores the FFT until then. The channel memory is undefined
after power-up and after every core reset, so the channel estimator must write every
active carrier before the first symbol.

Test
----

test_mode and scan_en are 0 in functional operation. In scan shift both are 1 and both
clocks run at 20 MHz. Chains 0 to 6 run on clk and chain 7 on pclk, from scan_in[n] to
scan_out[n].
