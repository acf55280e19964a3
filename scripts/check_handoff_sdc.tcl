# Mersey-NSD hand-off constraints read back on the final netlist (OpenSTA)

set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set problems {}

source [file join [file dirname [info script]] sta_capture.tcl]

# Stand-alone text
# A file that sources another is not read at all, since reading it would run that file.
set channel [open $sdc]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {(^|[;\[\{])\s*source\s} $line]} { lappend problems "line $number sources a file: $line" }
  if {[string first /opt/signoff $line] >= 0} { lappend problems "line $number names /opt/signoff: $line" }
}
close $channel
if {!$number} { lappend problems "$sdc is empty" }

if {![llength $problems]} {
  # One corner and the final netlist
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_LIB)
  read_verilog $::env(CHECK_NETLIST)
  link_design mersey_nsd

  # Every warning while the file is read counts, above all an object that is not found.
  foreach line [split [captured { read_sdc $sdc }] \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend problems $line }
  }
  foreach clock {clk pclk} {
    if {![llength [get_clocks -quiet $clock]]} { lappend problems "no clock $clock" }
  }
  set setup_report [captured {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }]
  foreach line [split [string trim $setup_report] \n] {
    if {$line ne ""} { lappend problems "check_setup: $line" }
  }
}

if {[llength $problems]} {
  puts "FAIL hand-off constraints $sdc"
  foreach problem [lrange $problems 0 40] { puts "     $problem" }
  exit 1
}
puts "pass hand-off constraints $sdc at $corner: [llength [all_clocks]] clocks, $number lines"
