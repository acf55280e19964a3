R15: the planned clock tree
===========================

The tree of runs R05 and R07 was built with ``-no_insertion_delay`` and then balanced
by 3,582 delay and clock buffers in front of the leaf nets. It reached 6.99 to 9.01 ns
of latency at ss_100C_1v60, and after routing 2.015, 1.287 and 0.945 ns of skew at ss,
tt and ff against 0.6 ns, with 371 ps at eleven register clock pins of u_chan2 at tt
against 150 ps. The cause is the gates: flat synthesis gives one clock gate to each
enable, and 8,938 of the 9,908 flops sit behind one of 30 gates, ``u_detect_gate``
alone clocking 6,756 of them over the whole block, so each gated branch was a tree of
its own as deep as its spread.

The planned tree (plan, Clock tree) copies each gate for every group of at most 8
registers within 50 um, puts taps per region and per SRAM clock pin, builds only the
tap nets with the tree builder, and balances a buffered trunk from the root beside the
pin on the latest late arrival at ss. It ran on the placement of run R11, 4 threads,
about 6 minutes a trial. Figures are ``make clock-skew clock-slew`` on the stage's
database with estimated wires.

=====  ============================================  ====================  ===============  ======================
Trial  Change                                        Skew ss / tt / ff     Pins over 150    Setup ss, hold ss / ff
                                                     (ns)                  ps at tt         after repair (ns)
=====  ============================================  ====================  ===============  ======================
1      groups of 20 within 80 um, balanced on the    0.953 / 0.585 / 0.400 not read         +0.044, +0.316 / +0.074
       midway arrival
2      balanced on the late arrival                  0.427 / 0.267 / 0.188 4,799 (0.348)    +0.083, +0.267 / +0.084
3      groups of 10 within 60 um                     0.386 / 0.263 / 0.195 10 (0.152)       +0.089, +0.314 / +0.090
4, 5   groups of 8 within 50 um (committed)          0.335 / 0.257 / 0.190 0 (0.131)        +0.066, +0.292 / +0.093
=====  ============================================  ====================  ===============  ======================

Trial 1 put the SRAM clock pins 0.3 ns early, because their late derate is larger than
a register's and the balance aimed at the midway arrival. Latency of the committed tree
is 6.65 to 6.99 ns at ss, 3.79 to 4.05 at tt and 2.59 to 2.78 at ff, and the worst
slew on any clock tree pin is 0.502 ns at ss against the SDC's 0.75 ns. It has 2 roots,
111 trunk buffers, 311 balancing cells, 192 taps, 184 delay cells ahead of gate copies,
538 buffers and 162 dummy loads from the tree builder below the taps, 1,657 gate copies
and 352 hold buffers from repair. The stage lists 758 trunk nets for the trunk routing.

Sign-off's structure check passed on the tree's database. Its equivalence check failed
on 365 registers of the whitening unit, the same 532 points as on the placed database
before the tree: that trial's ``1_synth.v`` had been rewritten from the RTL of commit
aeb25ed after the placement was made from the older netlist, so the two did not match.
On the tree of run R14, built the same way on a matching netlist, sign-off's structure,
equiv (6 of 6) and rtl (7 of 7) checks passed, gate copies included. The tree is 35 ps over the aim of 0.3 ns at ss that leaves
room for routing, the spread under each gate tap is what remains, and no routed skew
has been measured. The bad inputs of the skew and slew checks were rewritten to find
the leaf buffers by their register loads, since the tree builder's leaf names changed,
and both fail as they must on this database.
