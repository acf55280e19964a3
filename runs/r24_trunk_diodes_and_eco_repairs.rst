R24: trunk diodes, and ECO rounds that repair new and long nets
===============================================================

R24 is the flow from the clock-tree database of run R23 (the R19 placement and the
tree without mixed nets; the placement and tree scripts did not change since), in a
work tree with its own build folder, 8 threads and the detailed router at 10: the
clock-route stage of commit c61ed3f, which adds the trunk diodes (commit a7e060b then
only drops a report option of its incremental global route, which wrote the report under
a garbled name in the working folder), global and detailed routing, then both ECO rounds
with the scripts of commit 4998beb, the final stage, extraction and ``make signoff``.

The changes come from the R23 sign-off and from a third-round trial on the R23 database
(below): the trunk stage repairs its own antennas, and each ECO round puts buffers
beside SRAM and other inputs whose nets break the antenna rule despite a diode, puts a
repeater on each routed net that repair leaves over the slew limit, repairs slew and
capacitance once more on the placement estimate, then setup and hold once more on the
extracted wires.

How it was run. The first attempt of the first ECO round ran the ECO script of commit
3877e36 and released the 84 trunk diodes in the antenna repair's legalization; one of
them moved a site off its trunk's via stack, which left it unconnected. Commit 4998beb
keeps them fixed, and the round was run again from the routed database with the
scripts of that commit; the second round then ran with them too. Its routing stopped
twice on a pin without an access point (DRT-1231), and ``flow/eco_round.sh`` started
the round again each time; the third attempt routed. The routing stage (5_2) was not
run again for commit 4998beb: its change touches only ECO rounds and the diodes of held
trunks, and the stage's repair was skipped (341 antenna nets, over its limit of 100).

================================  =================================================
Stage                             Result
================================  =================================================
trunk stage                       759 trunks, 0 violations; antenna pins over the
                                  ratio 54, 22, 6, 1, 1, 0 in six checks, 84 diodes;
                                  1,453 cells fixed
global routing                    no overflow (met1 to met4 at 35, 38, 20 and 24%);
                                  -1.208 ns setup at ss before repair, -0.102 ns
                                  after it, hold +0.059 ns at ff; antenna repair on
                                  the global routes 1,610 violations to 14
detailed routing                  50,711; 24,775; 23,191; 2,702; 131; 6; **0** after
                                  7 rounds, 19.5 minutes at 10 threads; 341 antenna
                                  nets, repair skipped
ECO round 1, extracted wires      setup -0.195 to +0.089 ns at ss (flow SDC), hold
                                  +0.044 to +0.059 ns at ff, slew pins 1,191 to 128;
                                  12 antenna buffers, 46 repeaters; on the placement
                                  estimate 294 slew and 46 capacitance pins to 0;
                                  1,696 cells changed, 4,950 nets routed again
ECO round 1, routing              17,469 to **0** after 6 rounds; 411 antenna nets
                                  took 1,543 diodes (6,343 to **0**), 76 took 570
                                  (1,582 to **0**); 44 antenna nets left
ECO round 2, extracted wires      setup -0.039 to +0.088 ns at ss, hold +0.047 to
                                  +0.057 ns at ff, slew pins 157 to 80; 42 antenna
                                  buffers, 25 repeaters; on the placement estimate
                                  155 slew and 8 capacitance pins to 0; 253 cells
                                  changed, 658 nets routed again (two of them for
                                  DRT-1231)
ECO round 2, routing              4,383 to **0** after 6 rounds; 23 antenna nets
                                  (730 to **0**), then 6 (42 to **0**); 4 antenna
                                  nets left by the router's check
================================  =================================================

Third-round trial on R23 (by hand, not committed). The ECO script of commit 3877e36
without its repeaters, then routing, on the R23 routed database: sign-off's own
figures were 421 slew pins and 21 capacitance pins there. The round's own reading after
routing, on the kit's max and min extraction: setup +0.081 ns, hold +0.058 ns, 223 slew
pins on 51 nets, no capacitance pin, 48 antenna nets (46 of them the held trunks). The
51 nets were nearly all 550 to 1,300 um long and driven by buf_12 or buf_16 already,
so repair had seen them over the limit but sized its fix on the estimate. With the
repeaters the same trial read 137 slew pins and -0.169 ns of setup on a scan-enable
path that a repeater lengthened, since the repeaters came after the timing repair;
so setup and hold are repaired once more after them.

Sign-off on R24 (``signoff run --record``, both modes, three corners, from the
Makefile's sign-off rule) ended SIGNOFF FAIL with 23 checks passed. Its one failed item
asked for the pending capacitance row to go, since no pin is over its capacitance limit
now; the row is removed. Routing and DRC found nothing, LVS has no short, and every
other miss is a pending row:

====================================  ====================  ==============================
Sign-off figure                       R23                   R24
====================================  ====================  ==============================
setup, worst of both modes            +0.074 ns             +0.037 ns
hold                                  +0.058 ns             +0.059 ns
antenna nets                          84 (46 held trunks)   4
slew pins over, ss / tt / ff          421 / 143 / 82        66 / 2 / 0
capacitance pins over, ss             21                    0
routing markers, DRC violations       0, 0                  0, 0
clocks (tree, port skew, slew)        pass                  pass
power                                 201.9 mW              202.0 mW
====================================  ====================  ==============================

The worst setup path runs from an SRAM read-data register of u_chan2 to
u_covtrack.error2_re[12]. The 4 antenna nets each end at one input of a net that
carries diodes already (fanout62/A, fanout85/A and fanout81/A on met4, and
u_chan2.u_mem/csb0); the 66 slew pins lie on long scan-enable and other nets with many
diodes, worst wire39652/A at 1.206 ns. The second round read no slew pin over the
limit before its routing. Three of the antenna nets were over the ratio at its start
too, at another input each (fanout123/A, fanout118/A and fanout106/A), which got a
buffer; routed again, the nets then broke the rule at the inputs above.

The project's own checks on R24 (the Makefile's rules on ``6_final.odb`` and
``6_final.spef``): manufacturability 0 exceptions (759 trunks, 2,212 trunk pins with
the 84 trunk diodes, 15,407 padded cells, 821 reserved tracks); clock skew 0.570 ns at
ss, 0.353 ns at tt and 0.255 ns at ff, which passes the 0.6 ns target (R23: 0.714 ns at
ss); clock slew 0.606 ns at worst; utilization 44.8% starting and 48.6% final; IR drop
0.027% on VDD and 0.032% on VSS; scan shift through all eight chains in Verilator and
Icarus; decision latency 8 cycles in all six slot phases; four-state pass. The
utilization check first failed in this build folder, since its synthesis statistics had
not been copied from R23's; it passed with them. ``make handoff`` and ``make
handoff-check`` pass on R24's views.

Not run on R24: ``make handoff-cases`` (last run on the R23 views), and a ``make
signoff`` from a clean checkout.

Report excerpts, run R24
------------------------

The manufacturability report on the routed database (``make manufacturability``,
``build/phys/manufacturability.rpt``; the hand-off copy in ``build/handoff/`` is the
same report), its table:

::

    rule                            checked       exceptions    result
    clock trunks on met3 and met4   759 nets      0             pass
    clock trunk via stacks at pins  2212 pins     -             11051 shapes allowed
    one site of padding             15407 cells   0             pass
    reserved met4 tracks, supplies  821 tracks    0             pass
    reserved met4 tracks, signals   138086 nets   0             pass

The project's own clock-skew check (``make clock-skew``, ``build/phys/clock_skew.rpt``):

::

    corner    registers  macro_pins  min_latency  max_latency  skew   limit  result
    slow      9810       18          6.709        7.278        0.570  0.6    pass
    typical   9810       18          3.828        4.182        0.353  0.6    pass
    fast      9810       18          2.604        2.860        0.255  0.6    pass

Sign-off's slack items, worst of each kind at ss_100C_1v60 in func mode
(``build/signoff/full/report.json``):

::

    setup    0.036989 ns  u_chan2.port1_read_data[11]$_DFF_P_/Q to u_covtrack.error2_re[12]$_SDFFCE_PN1P_/D
    hold     0.29406 ns   (ss); 0.05912 ns at ff_n40C_1v95, u_impulse.limit_low_3[0][10]$_DFF_P_/Q
             to u_maxlog.u_fifo.storage[13][32]$_DFFE_PP_/SCD

R25: a third ECO round
----------------------

R25 is a third round (5_6) of the same ECO scripts on the R24 routed database, in a
work tree of its own (its flow files are those of commit bb97fc9), then the final stage,
extraction and ``signoff run --record`` with the project's own checks and the hand-off
views. The round read setup +0.037 ns and 66 slew pins on the routed database, the same
as R24's sign-off; it put 4 antenna buffers and 18 repeaters in, changed 46 cells and
routed 104 nets again (876 to **0** after 5 rounds; 8 antenna nets, then 5, then 3 by
the router's check).

====================================  ====================  ==============================
Sign-off figure                       R24                   R25
====================================  ====================  ==============================
setup, worst of both modes            +0.037 ns             +0.064 ns
hold                                  +0.059 ns             +0.058 ns
antenna nets                          4                     3
slew pins over, ss / tt / ff          66 / 2 / 0            38 / 0 / 0
capacitance pins over                 0                     0
routing markers, DRC violations       0, 0                  0, 0
power                                 202.0 mW              202.0 mW
====================================  ====================  ==============================

Sign-off ended SIGNOFF FAIL with 23 checks passed, and its one failed item is again the
capacitance row that R24's run asked to remove (this run read the pending list of the
R24 work tree, from before the removal). The 3 antenna nets are the three of R24's
that ended at fanout buffers, now at other fanout buffers of the same nets (fanout8/A,
fanout10/A, fanout9/A); the slew pins lie on the same long nets with many diodes,
worst wire39652/A at 1.141 ns. Each round buffers the inputs over a limit at its start,
and its routing puts another input of the same net over, so these few nets need a fix
of their own rather than more rounds.

Own checks on R25: manufacturability 0 exceptions, clock skew 0.573 / 0.356 /
0.257 ns (ss / tt / ff), clock slew 0.605 ns, utilization 48.6% final, IR drop 0.027%
and 0.032%, scan shift, latency and four-state pass; ``make handoff`` and ``make
handoff-check`` pass on its views.
