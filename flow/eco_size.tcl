# Mersey-NSD ECO round, size mode (flow/eco.tcl): setup and hold repair by sizing alone
#
# The split round (5_7) repairs no timing, so setup stands where the routing of the
# third repair round left it. In run R37 that was -0.020 ns at ss on one endpoint
# (u_maxlog.second[0][33]$_DFF_P_/D) on the extracted wires, with every other endpoint
# at +0.04 ns or better. This last round resizes cells on the failing paths and puts in
# no buffer, so that its routing touches only the nets of the resized cells, and the
# split round's repeaters and the slew that they bought stay as they are. Hold repair
# follows with the flow's margin, and may put in delay cells where sizing took hold
# below it.
#
# Sizing as the round's first repair stopped OpenROAD with a segmentation fault in
# grt::GlobalRouter::addDirtyNet, called from the cell swap (run R37). repair_design
# first sets the resizer up; on R37's split-round database it found only 3 nets over
# the flow SDC's fanout limit and put in 2 buffers, and sizing then took setup from
# -0.014 to +0.063 ns with 3 cells.
#
# That repair_design put in a clkdlybuf4s15_1 on net450 (19 diodes and an SRAM input),
# sized on no wire, since the new net had no parasitics (EST-0027); once routed, the
# SRAM input u_bgcov1.u_mem/din0[31] reached 0.778 ns at ss, over the 0.75 ns limit, and
# sign-off's electrical check failed. So here repair_design may use only the buf_8,
# buf_12 and buf_16, which reach 0.675 ns at ss only at about 0.27 pF (doc/plan.rst),
# and every other cell is free again for the sizing and the hold repair.
set strong_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set weak_buffers {}
foreach cell [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__bufbuf_* */sky130_fd_sc_hd__clkbuf_*
    */sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*
    */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__clkinv_* */sky130_fd_sc_hd__bufinv_*}] {
  # None of these is in the flow's own dont_use list (flow/setup.tcl).
  if {[get_name $cell] ni $strong_buffers} { lappend weak_buffers $cell }
}
set_dont_use $weak_buffers
repair_design
unset_dont_use $weak_buffers
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
design_summary "after sizing"
