R13: clock trunks routed ahead of the signals
=============================================

Run R07 gave the trunk nets met3 and met4 at global routing only, and the detailed
router left 11,342 met1 and met2 shapes on 3,545 of the 4,648 trunk nets. The new
stage ``flow/clock_route.tcl`` routes the trunks first, alone and on met3 and met4
only, then holds each one as a special net with its shapes as special wires, so that
the signal routing cannot move it. It ran on the clock-tree database of run R08 (the
R08 placement on the RTL of commit 453faba), 4 threads, 10 minutes.

Two things turned up on the way. Two clkbuf_1 cells abutting under a VSS strap put
their output pins 0.17 um apart, and the router left three met3 spacing violations
between the via stacks there after 20 rounds, so every cell on a trunk now gets a site
of padding on each side before the trunks are routed (cells moved 0.2 um on average,
75.9 um at most). And ``set_nets_to_route`` skipped 20 nets whose names hold escaped
brackets without a word, so the nets are added one by one.

The manufacturability check now states its rule for the via stack at a pin: a li1,
met1 or met2 shape of a trunk net is allowed only wholly within 0.50 um of the
bounding box of a pin of the same net, and any other trunk shape off met3 and met4 is
an exception. Its bad input (a via stack and a 10 um met2 wire added to a trunk) is
rejected on exactly the wire.

=============================  ==========================  ==========================
Figure                         R07 (old rule)              R13, held trunks
=============================  ==========================  ==========================
trunk nets                     4,648                       4,988
exceptions                     11,342 shapes on 3,545      0
via-stack shapes at pins       not counted                 55,665 at 11,142 pins
trunk wire length              --                          met3 78,373 um, met4
                                                           63,264 um, none on met1
                                                           or met2
trunk routing violations       --                          0, no unrouted net
trunk wires on reserved track  --                          0
=============================  ==========================  ==========================

A subset (the root net and three levels below it, 8 nets, given through
``clock_trunk_nets.txt``) also routed clean. What is not shown yet: the signal routing
around the held trunks. A sample of a 250 um window (2,416 signal nets around 1,209
trunk pins) reached 0 violations after 5 rounds, and OpenROAD then stopped with a
segmentation fault in ``dbITerm::setAccessPoint`` while saving it, so opens and the
held wiring could not be checked. The sign-off closing notes describe the same crash
when held nets are made special in a session read from a database rather than a DEF,
so the routing stage may need to route from the DEF. The release of the trunks at the
end of the routing stage has not run yet.
