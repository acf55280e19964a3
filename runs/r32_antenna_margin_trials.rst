R32: antenna repair margin on the global routes
===============================================

Release 1.0's final layout holds 8,086 antenna diodes, 5.5% of its placed cells (run
R28), and 5,549 of them come from the global-route stage, where ``flow/grt.tcl`` runs
``repair_antennas -ratio_margin 30 -iterations 5``. With that margin a net is repaired
until its ratio is 70% of the kit's limit. Two trials ran the stage again on R28's
trunk-stage database (``5_clock_route.odb``, commit 8c044d5's flow, 2 threads), with only
the repair command changed.

=================================  =============  ======  =======  ==========  ========
Repair                             First count    Jumpers Diodes   Left        Setup/hold
=================================  =============  ======  =======  ==========  ========
margin 30 (R28)                    1,610          0       5,549    14          -0.102 / +0.059
margin 30, jumpers only            1,610          705     0        1,031       -0.102 / +0.059
margin 10                          1,128          468     2,816    4           -0.102 / +0.059
=================================  =============  ======  =======  ==========  ========

The first count is the number of violations that the repair sees at its margin, and
the last column is setup at ss and hold at ff after the stage, on global routes. With a
margin of 10 the stage puts in half the diodes and leaves fewer nets over, with the same
slack. Jumpers alone clear only about a third of the nets. After detailed routing R28
still had 341 antenna nets for the ECO rounds to repair, so the lower margin must be
judged on a routed database before the flow takes it; it has not been.
