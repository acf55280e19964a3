R12: CI dry run of the new floorplan and RTL
============================================

``bash .ci/run`` from a clean clone of commit 76438ac with an empty home folder, on
this machine beside other runs: 7 of 7 checks passed in 68.5 minutes. Its placed
database is the first layout of the RTL of commit aeb25ed (run R10) on the new
floorplan. Picture: ``r12_placed.png``.

=================================  =============================================
Check or figure                    Result
=================================  =============================================
function (lock to mutants)         pass
latency, its cases, four-state     pass
floorplan and scan check           10 of 10: utilization 47.1% (cells 0.902 mm2,
                                   macros 2.561 mm2, L core 7.348 mm2), L
                                   outline, pin sides, macro orientation and x
                                   residue, channels of 60 um, working ports
                                   facing the logic, reserved tracks, layers,
                                   chains of 1,401 to 1,402 flops and 86 on pclk,
                                   supplies
sign-off early run                 pass: placement (taps) 2 of 2, sdc, constrained,
                                   exceptions
placement                          setup -0.076 ns at ss_100C_1v60 (TNS
                                   -0.550 ns), hold +0.049 ns at ff_n40C_1v95
capture flops                      320 moved beside their pins, 108 buffers with
                                   them
=================================  =============================================

The taps pass now that every channel keeps its whole rows (run R08 failed them with
rows under hard blockages). Setup is 0.3 ns worse than R11's placement of the older
netlist; both are estimates with ideal clocks.
