R08: trial placement with the north channels blocked (not committed)
====================================================================

A trial of the fix that R05 and R07 point to: hard placement blockages over the
channels of the channel row (u_chan0 to u_chan2, and the strip up to the notch), each
leaving only a strip 16 um wide along the macro's read-data edge over the span of its
dout1 pins (y 1843 to 2271 um) for the capture flops. It ran on the RTL of commit
453faba (121,787 synthesized cells), with ``flow/floorplan.tcl`` changed in a separate
checkout, through placement, the clock tree and global routing, 8 threads. The
floorplan change is not committed, for the reasons below.

Floorplan and placement
-----------------------

The tap placer ignores placement blockages: the first placement stopped in the
legality check with 3,150 taps inside the blocked channels ("placed in rows" failed).
With those taps removed, placement completed (62 minutes; setup -0.465 ns, TNS
-1.538 ns at ss_100C_1v60, hold +0.059 ns at ff_n40C_1v95, estimated parasitics) and
the floorplan and constraint checks passed. Sign-off's early run then failed its
placement check:

::

   FAIL  placement    0 of 2 items passed
     fail tapped_rows: 5.375 % (at most 2), of the rows lie over 15 um from a tap,
          as a row at (1251.04, 1708.16)
     fail taps: 538 cells lie over 15 um from a tap: place44589 at (1689.12, 2121.6), ...

The rows under the blockages stay (with no taps now), and the capture strips are
narrower than the tap pattern's period, so their cells miss a tap. The next version
cuts the rows under the blockages before the taps go in, so that every row segment in
a strip gets its own tap, instead of deleting taps afterwards.

Clock tree
----------

::

   clock clk at slow: 1149 leaf nets, arrivals 6.957 to 7.908 ns, spread 0.951 ns
   clock clk at fast: 1149 leaf nets, arrivals 2.783 to 3.172 ns, spread 0.389 ns
   after repair: slow setup worst slack 0.002 ns, total negative 0.000 ns
   after repair: slow hold worst slack -0.247 ns, total negative -0.247 ns
   after repair: fast hold worst slack -0.116 ns, total negative -0.116 ns

Global routing
--------------

With the layer adjustments of R05's first trial (0.45, 0.35, 0.20 and 0.15 on met1 to
met4), chosen because R07's detailed router could not use R05's lower ones, 40 rounds
left 13,503 overflows, against 42,128 with the same settings on the R04 placement. The
channel row is now clear; what is left lies spread over the logic between the macros
(x 600 to 1560 um, y 960 to 1440 um) and east of the notch corner. Overflow by 120 um
tile (``-`` under 100, ``+`` 100 to 499; north up):

::

   ..........................
   ..........................
   ..........................
   ..........................
   ..........................
   ..........................
   .--...--..---.............
   ..........................
   ..........................
   ..........................
   ..........................
   .........--..---++--......
   .........--....-+---......
   .-----------..............
   .-++-+++++++--.-+++.......
   --++.+++++++-.-----.......
   -++--+++++++---+---.......
   -----+++++++++-++-........
   -....--++---------........
   ----.--+-.................
   .....--+-.................
   .....----.................
   .....----.................
   ...------.................
   .....--------.............
   .....----.--..............

On these routes, before repair: setup -5.287 ns (TNS -535 ns) and hold -3.453 ns at
ss_100C_1v60. The stage's repair had not finished when this record was written.

Conclusion
----------

Blocking the channels clears the channel row, as R05's diagnosis said. The remaining
overflow is the logic between the macros at routing-friendly adjustments, so the next
placement also needs a lower density there (the placer's target is 0.55) or more room
between the macro columns, judged again at global routing before detailed routing.
