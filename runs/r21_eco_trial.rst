R21: ECO trial on the R19 routed database
==========================================

The ECO stage of commit d49ff03 in its first form (``flow/eco.tcl`` and the routing
scripts with ``ROUTE_STEP=5_4``), run by hand in a work tree on ``5_route.odb`` of run
R19, with the parasitics extracted at the kit's max and min rules and the cut
resistances that ``flow/extract.tcl`` now sets. The repair reads the same slack as
sign-off did on R19, so the extraction matches sign-off's.

=====================================  ============================  ============================
Figure                                 R19 routed                    after the ECO's repair
=====================================  ============================  ============================
setup at ss_100C_1v60                  -0.373 ns (TNS -5.909 ns)     +0.054 ns
hold at ff_n40C_1v95                   +0.031 ns                     +0.059 ns
pins over the slew limit (ss)          1,158                         124 (by the ECO's estimate)
pins over the capacitance limit (ss)   2                             0
=====================================  ============================  ============================

The repair changed, added or moved 1,514 cells, and 4,687 nets lost their wires. The
router brought them back from 17,420 violations to 0 in seven rounds. The routed block
then had 424 antenna nets, and the repair put in 1,588 diodes (``GRT-0243``: nets that
already carry diodes get no more). That pass started at 9,310 violations and ended with
2 after its 20 rounds, 31.6 minutes at 10 threads.

What failed, and the fix:

* The first attempt repaired antennas in the ECO session. The repair reads a guide on
  every regular net and stopped with a segmentation fault in ``dbNetIsLocal`` on the
  trunks, which have none. With the trunks held first, the legalizer's check counted
  1,143 cells under their vertical met2 and met3 wires as blocked (``DPL-0010``). So the
  antennas are repaired in the routing pass, and the trunks are held only before global
  routing.
* The first global routing of the ECO had no layer range and put guides on met5
  (``DRT-0155``). It now sets met1 to met4, as ``flow/grt.tcl`` does.
* The global router of the ECO gives guides only to the nets without a wire, so the
  routing pass reads the routing stage's guides for every other net
  (``flow/route_def.py guides``).
* The import stopped on 101 diodes inside a busy cell's padding (``DPL-0011``), so the
  trial ended there, with no GDS and no sign-off run. The routing pass now legalizes
  the diodes alone, with every other cell locked.
