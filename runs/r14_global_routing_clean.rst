R14: zero global overflow on the aligned floorplan with the planned tree
=========================================================================

Commit 4318156 moved every macro so that its top edge lies 0.8 to 1.6 um above a line of
the global router's 6.9 um tiles (run R11 found its five last overflows on a top edge
3.4 um above one). The CI flow from a clean clone of that commit with an empty home
folder passed 7 of 7 checks in 57.7 minutes, and its placed database then went through
the committed planned tree (commit 6f32122), the trunk stage and global routing in this
checkout, 8 threads, on the RTL of commit aeb25ed. Picture: ``r14_placed.png``.

===================  ==========================================================
Stage                Result
===================  ==========================================================
placement            setup +0.058 ns at ss_100C_1v60, hold +0.049 ns at
                     ff_n40C_1v95; utilization 47.1%; 320 capture flops beside
                     their pins, 99 buffers with them
clock tree           after repair: setup +0.023 ns at ss, hold +0.199 ns at ss
                     and +0.074 ns at ff
clock skew           0.340 ns at ss, 0.262 ns at tt, 0.180 ns at ff (9,810
                     register and 18 macro clock pins, ``make clock-skew``,
                     estimated wires); latency 7.11 to 7.45 ns at ss
clock slew           0.589 ns at worst at ss, 0.394 ns at tt, 0.308 ns at ff,
                     over 16,066 clock network pins in both modes, against
                     0.75 ns (``make clock-slew``)
trunk stage          765 trunk nets routed on met3 and met4, 0 violations, 0
                     nets without wires, 13,546 shapes held, 1,148 cells fixed
logic checks         sign-off's structure, equiv (6 of 6) and rtl (7 of 7) pass
                     on the clock-tree database, 1,657 gate copies included
                     (``-D stage=5_cts --only rtl,structure,equiv``)
global routing       0 overflows, usage 29.7% (met1 34.2%, met2 36.9%, met3
                     20.3%, met4 23.9%), 7.69 m of wire, adjustments 0.45,
                     0.35, 0.20 and 0.20
before repair        setup -0.972 ns at ss (TNS -38.7 ns), hold -0.333 ns at
                     ss and -0.218 ns at ff
after repair         setup +0.029 ns at ss, hold +0.283 ns at ss and +0.050 ns
                     at ff; the incremental global routes of the repair left 3
                     tiles one over (capacity 13 or 14) at x = 1021 to 1069 um,
                     y = 1697 to 1731 um, in the logic band
===================  ==========================================================

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            771691        263917           34.20%             0 /  0 /  0
   met2            832914        306902           36.85%             0 /  0 /  0
   met3            779984        158566           20.33%             0 /  0 /  0
   met4            344834         82231           23.85%             0 /  0 /  0
   Total          2729423        811616           29.74%             0 /  0 /  0

The first global route needed none of the router's extra rounds. The three tiles
left after repair lie side by side in the middle of the band, among whitening delay
lines and a gate copy's net, and are one track over each. The first global route of
the trunk stage itself had failed once: the trunk rule that ``flow/clock_trunk.tcl``
defines was already in the database that the trunk stage saved (ODB-1005), which
commit b41d65a fixed. The stage took 70 minutes, most of it in repair_design. Not
measured on this database: the register clock-pin slew at tt against 150 ps, and
whether the 0.2 adjustments predict the detailed router (the first detailed round will
tell).

Pins against the logic that drives them: the max-log unit's registers centre on (1797,
763) um, in the band under the notch column, while the LLR pins span x = 882 to 1129 um
on the south edge; the register bank centres on (1820, 287) um, beside the APB pins at
x = 2065 to 2515 um. The LLR pins are therefore still 700 um west of their logic, and
moving them under it is the next floorplan change. Ingest (310, 587) and the channel
port (112, 2185) sit in the input strip beside their pins, as planned.
