# Mersey-NSD clock cells alone, one Liberty corner per session (LIB, e.g. tt_025C_1v80)
#
# Measures, for the clock gates (sdlclkp_1, _2, _4, open) and clock buffers (clkbuf_2 to
# _16) each driving a lumped load from a 0.1 ns input slew, the delay and output slew at
# loads of 8 to 130 fF, and at tt the internal power at 80 MHz with the switching power
# of the load (a closed sdlclkp_4 too). The figures behind the load classes and the
# power model of doc/clock_plan_1_1.rst (runs/r28_clock_network.rst).

set cells {sdlclkp_4 sdlclkp_2 sdlclkp_1 clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2}
set folder [file join [pwd] build clock_study]
file mkdir $folder
set verilog [open $folder/clock_cells.v w]
puts $verilog "module clock_cells (input clk, input open_gate, input closed_gate, input scan, [join [lmap cell $cells { string cat "output o_$cell" }] {, }], output o_closed);"
foreach cell $cells {
  if {[string match sdlclkp* $cell]} {
    puts $verilog "  sky130_fd_sc_hd__$cell u_$cell (.CLK(clk), .GATE(open_gate), .SCE(scan), .GCLK(o_$cell));"
  } else {
    puts $verilog "  sky130_fd_sc_hd__$cell u_$cell (.A(clk), .X(o_$cell));"
  }
}
puts $verilog "  sky130_fd_sc_hd__sdlclkp_4 u_closed (.CLK(clk), .GATE(closed_gate), .SCE(scan), .GCLK(o_closed));\nendmodule"
close $verilog

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_liberty $kit/lib/sky130_fd_sc_hd__$::env(LIB).lib
read_verilog $folder/clock_cells.v
link_design clock_cells
create_clock -name clk -period 12.5 [get_ports clk]
set_input_transition 0.10 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan]
report_tns

proc output_pin {cell} { get_pins u_$cell/[expr {[string match sdlclkp* $cell] ? "GCLK" : "X"}] }
foreach load {0.008 0.015 0.020 0.025 0.035 0.045 0.060 0.080 0.100 0.130} {
  set_load $load [get_ports o_*]
  set line [format "%s %3.0f fF:" $::env(LIB) [expr {$load * 1e3}]]
  foreach cell $cells {
    set pin [output_pin $cell]
    append line [format "  %s %.0f/%.0f" $cell [expr {[get_property $pin arrival_max_rise] * 1e3}] [expr {[get_property $pin slew_max] * 1e3}]]
  }
  puts "$line  (delay/slew ps)"
  if {[string match tt* $::env(LIB)]} {
    # Setting the activity again makes the power be found afresh for this load.
    set_power_activity -input_ports {open_gate scan} -activity 0.0 -duty 1.0
    set_power_activity -input_ports {closed_gate} -activity 0.0 -duty 0.0
    set line [format "%s %3.0f fF:" $::env(LIB) [expr {$load * 1e3}]]
    foreach cell [concat $cells closed] {
      lassign [sta::instance_power [get_cells u_$cell] [sta::cmd_scene]] internal switching
      append line [format "  %s %.2f+%.2f" $cell [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
    }
    puts "$line  (internal+switching uW)"
  }
}
