R27 and R29: a split ECO round along the routed path
====================================================

R27 and R29 take the database of run R25's third ECO round (5_6_eco.odb) through one
more ECO round in split mode (5_7, ``flow/eco_split.tcl`` and ``flow/route_split.py``),
the final stage, extraction and ``make signoff``, each in a work tree with its own build
folder (R25's files up to 5_6 hard-linked in), 8 threads and the detailed router at 10.
R27 ran the scripts of commit c8c6cb9 (one diode an input of an antenna net), R29 those
of commit f2fd43f (three). Sign-off of R29 was then run again, with ``--record``, on the
pending list of commit 3ceb9c3, from which the antenna and slew rows are removed.

Cause, from R25's sign-off
--------------------------

R25 left 38 pins over 0.75 ns at ss on 14 nets, and 3 antenna nets. The two slew nets
read in full were driven by a buf_8, and each routed wire went round the macros of the
middle column: net40843 runs 1,029 um, on met1 (467 um) and met2 (561 um), from
eco_repeater_5_6_1730 at (1334, 2683) um up to y = 2968 um, east and down to
u_chan2.u_mem/din0[25] at (1761, 2693) um (0.215 pF, 0.912 ns there); net38369 (scan
enable) runs 1,581 um to wire39652/A, 445 um from its driver (0.350 pF, 1.141 ns). On
both, the repeaters of the three repair rounds stood side by side at the driver, on
nets of 0.009 to 0.014 pF: each round put its repeater halfway between the driver and
the loads' centre, which lay off the route. The din0[24] path of R25 at ss, read in
OpenROAD with the flow SDC and sign-off's ss extraction (report_checks; fanout,
capacitance in pF, slew, delay and time in ns)::

       1    0.013    0.057    0.177    9.837 ^ eco_repeater_5_4_22306/X (sky130_fd_sc_hd__buf_8)
       1    0.011    0.053    0.164   10.002 ^ eco_repeater_5_5_4186/X (sky130_fd_sc_hd__buf_8)
      12    0.219    0.534    0.381   10.384 ^ eco_repeater_5_6_215/X (sky130_fd_sc_hd__buf_8)
                     0.927    0.242   10.626 ^ u_chan2.u_mem/din0[24] (sky130_sram_2kbyte_1rw1r_32x512_8)

The three antenna nets (net36637, net36655, net36673) each had one load input, a fanout
buffer, and diodes already, so the routing stage's repair adds none (GRT-0243).

What the round does
-------------------

For each net with a pin over 0.675 ns at ss on the extracted wires of the input (10%
under the SDC's 0.75 ns), ``flow/route_split.py`` reads the routed wire from a DEF of
the input, takes the shortest path along it from the driver and puts a buf_8 every
300 um of path, each driving every load beyond it. Each input of a net over the
antenna ratio that has diodes gets diodes beside it. Nothing is sized or repaired. The
new cells are legalized with every other cell locked, the changed nets lose their wires,
and the routing stage's scripts route them with the trunks held and repair antennas
twice.

================================  =================================================
Stage                             Result
================================  =================================================
R27 split (c8c6cb9)               35 nets with a pin over 0.675 ns (flow SDC, max
                                  extraction), 32 split with 103 repeaters, 3
                                  under 300 um left (206 to 267 um); 1 diode beside
                                  each of the 3 antenna inputs; farthest repeater
                                  28.7 um from its point on the route, diode 4.6 um;
                                  106 cells new or moved, 138 nets routed again
R27 routing                       942; 107; 95; 5; 5; **0**; antenna nets 3 (16
                                  diodes, 23 to **0**), then 2 (3 diodes, 16 to
                                  **0**); 1 antenna net left
R27 sign-off                      SIGNOFF FAIL, 23 passed: no pin over the slew
                                  limit at any corner (the pending slew row asked
                                  to go); 1 antenna net, net36655 at fanout10/A,
                                  met4 side area 11,174 against 10,798 (10,661
                                  against 8,538 in R25); DRC, routing and slack pass
R29 split (f2fd43f)               as R27, with 3 diodes beside each of the 3 antenna
                                  inputs (9); farthest diode 6.9 um; 112 cells new
                                  or moved, 138 nets routed again; 14 minutes
R29 routing                       958; 108; 92; 5; 5; **0**; antenna nets 3 (16
                                  diodes, 22 to **0**), then **0**
R29 sign-off (pending of f2fd43f) SIGNOFF FAIL, 23 passed: the failed items are the
                                  pending antenna and slew rows, under which nothing
                                  fails any more
R29 sign-off (pending of 3ceb9c3) **SIGNOFF OPEN**, 25 passed; open: macros, grid, ir,
                                  lvs (the 'tool:' rows of the SRAM supplies only)
R29 own checks                    all pass: manufacturability 0 exceptions; clock
                                  skew 0.580, 0.359, 0.259 ns; clock slew 0.603 ns;
                                  IR drop 0.027% and 0.032%; utilization 44.8% and
                                  48.6%; scan shift; latency 8 cycles; four-state
R29 hand-off                      make handoff, handoff-check and handoff-cases pass
================================  =================================================

R29's sign-off, both modes, three corners (report.json of the second run, whose figures
equal the first's):

=================================  =====================================================
Item                               Figure
=================================  =====================================================
setup, func, ss_100C_1v60          +0.0640 ns, u_chan2.port1_read_data[12]$_DFF_P_/Q to
                                   u_covtrack.error2_im[5]$_SDFFCE_PN1P_/D
hold, func, ff_n40C_1v95           +0.0571 ns, u_covtrack.wr_r12_im[15]$_DFFE_PP_/Q to
                                   u_sequencer.covariance_data[63]$_SDFFE_PP0P_/D
hold, func, tt_025C_1v80           +0.1044 ns
slew, capacitance, fanout          every corner and mode: 0 pins over
antenna nets                       0 (R25: 3)
routing, DRC                       0 router violations; the deck: 3 of 3 items pass
power                              202.0 mW on the workload at tt (SRAMs 111.9 mW)
gatesim, equiv, coverage, mutants  22 of 22; 6 of 6; 99.64% lines, 98.99% branches;
                                   28 of 30, 19 of 20 in control
=================================  =====================================================

The second sign-off run's lines (``signoff run --record``, commit 3ceb9c3's pending
list)::

  PASS  antenna      1 of 1 items passed, 198 s
  PASS  electrical   19 of 19 items passed, 792 s
  PASS  slack        45 of 45 items passed, 797 s
  PASS  clocks       16 of 16 items passed, 1043 s
  PASS  routing      6 of 6 items passed, 1275 s
  OPEN  lvs          9 of 10 items passed, 1305 s
  PASS  drc          3 of 3 items passed, 2342 s
  SIGNOFF OPEN mersey_nsd (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

The ECO's own reading of the input, with the flow SDC and the platform's max
extraction, named the same worst pin as sign-off (wire39652/A, 1.141 ns). On the R27
output it read no pin over the limit and +0.066 ns of setup at ss, before sign-off.

Open and weak points
--------------------

* R27 and R29 are composite runs: R25's database up to its third ECO round (itself R24's
  database, whose placement came from run R19), then the split round of this commit. No
  clean checkout has run the whole flow with the split round. R28, a clean clone of
  commit f2fd43f with an empty build folder and ``make signoff``, was started for that
  (its state at the stop is in the run table).
* The threshold (0.675 ns), the segment (300 um) and the three diodes an input are set
  from R25's nets; they were tried on no other database.
* Three nets over 0.675 ns were shorter than 300 um along their wires and got no
  repeater; sign-off found them under 0.75 ns.
* Repeaters were legalized up to 28.7 um from their point on the route.
* ``flow/clock_route.tcl`` keeps its own copy of the antenna report reader that
  ``flow/antenna_report.tcl`` now holds for the ECO scripts.
