R10: constant register bits out of the RTL, and sign-off's rtl check
=====================================================================

Sign-off's rtl check on the netlist of commit 453faba left 36 registers unpaired, and
behind them were 6 registers that synthesis had made constant: bits 3 and 4 of the
exponent registers of the two reciprocal roots in the whitening unit (``exponent_early``
and ``exponent``, which held 15 - pair and so lie in 8 to 15), and bits 3 and 4 of the
L21 shift line ``delay_line[20]`` (23 - ea, also 8 to 15). Synthesis tied bit 3 to 1,
while the check starts both sides from zeros, where the RTL still holds 0 until the
first load; the other 30 followed from them (``delay_line[21]``, ``[22]`` and the pool
units' ``shifted_q``).

A scan of the synthesized RTL for register bits driven by a constant found 5 at 1 and
106 at 0: the exponent bits above, the two low bits of every H sample (four times the
input), the two top bits of the 14-bit mantissa lines, the unused top bits of the shift
lines, and the sign copies in the unsigned reciprocal-root multipliers. The change
stores none of them. The reciprocal root holds its pair index and computes the exponent
from it, each delay line stores the bits of its value that can change and puts the
fixed ones back where it is read, and each pool multiplier keeps its half products only
as wide as the sum uses. After the change the same scan finds no constant register bit.

Command: ``signoff run signoff/mersey_nsd.toml -j 4 -D stage=2_floorplan --only rtl``
(the check reads the floorplan database beside the netlist).

========================  =====================  ======================
rtl check                 before (453faba)       after
========================  =====================  ======================
verdict                   OPEN (pending row)     PASS, 7 of 7 items
registers unpaired        6, 36 next states off  0
register next states      --                     9,959 of 10,003 proved
outputs                   71 of 71 equal         71 of 71 equal
random runs               --                     64 of 20,000 cycles, no difference
========================  =====================  ======================

44 compare points (``norm``, ``product_sum`` and others) rest on the random runs rather
than on a proof; before the change 434 registers were undecided.

The function is unchanged: sign-off's design, bench, coverage and mutants give the same
figures (15 of 15 bench runs, 99.64% of lines, 98.99% of branches, 28 of 30 mutants and
19 of 20 in control), and the bench passes with 13 and 14 pool multipliers (22 of 22).
The new multiplier form was also compared with the old one over 2,000,064 vectors for
the signed 16 x 16 and unsigned 16 x 15 forms, with no difference. One surviving mutant
changed with the RTL: the exponent register's is gone, and the draw now leaves mutant
109 (``u_apb_bridge.acknowledge`` without reset), argued in the plan (Verification).

Synthesis: 121,617 cells (117,907 logic cells) and 9,896 flops, against 121,787 and
9,908 before. Gate-level simulation, equivalence and the layout checks were not run on
this netlist here; they come with the next full sign-off run.
