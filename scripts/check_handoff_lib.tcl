# Mersey-NSD hand-off Liberty model read back with OpenSTA

set liberty $::env(CHECK_LIB)
set wrapper $::env(CHECK_WRAPPER)
set problems {}

source [file join [file dirname [info script]] sta_capture.tcl]

proc warnings {report} {
  return [lsearch -all -inline -regexp [split $report \n] {^(Warning|Error)}]
}

# Port declarations of a netlist's module, {direction name msb lsb} each
proc declarations {netlist} {
  set channel [open $netlist]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction msb lsb name]} {
      lappend found [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
  }
  close $channel
  return $found
}

# Port bits and their directions
proc bits {declarations} {
  set found {}
  foreach declaration $declarations {
    lassign $declaration direction name msb lsb
    if {$msb eq ""} {
      dict set found $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set found "$name\[$bit\]" $direction
    }
  }
  return $found
}

# Liberty
foreach line [warnings [captured { read_liberty $liberty }]] { lappend problems $line }
set cells [get_lib_cells -quiet */mersey_nsd]
if {[llength $cells] != 1} {
  puts "FAIL hand-off model $liberty"
  puts "     [llength $cells] cells named mersey_nsd"
  foreach problem $problems { puts "     $problem" }
  exit 1
}

# Ports against the netlists
# Signal pins match the netlist without supplies, and the pg_pins are the ports that the
# netlist with supplies adds.
set ports [declarations $::env(CHECK_NETLIST)]
set signals [bits $ports]
if {![dict size $signals]} { lappend problems "no port declarations in $::env(CHECK_NETLIST)" }
set supplies [dict filter [bits [declarations $::env(CHECK_PG_NETLIST)]] script {name direction} {
  expr {![dict exists $signals $name]}
}]
set pins {}
set pg_pins {}
set iterator [$cells liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    dict set pg_pins [$port name] [sta::liberty_port_direction $port]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set pins [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set pins [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
dict for {name direction} $signals {
  if {![dict exists $pins $name]} {
    lappend problems "netlist port $name is not a pin of the model"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend problems "pin $name is [dict get $pins $name] in the model, $direction in the netlist"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $signals $name]} { lappend problems "model pin $name is not a port of the netlist" }
}
if {![dict size $supplies]} { lappend problems "the netlist with supplies adds no port" }
foreach name [dict keys $supplies] {
  if {![dict exists $pg_pins $name]} { lappend problems "supply $name is not a pg_pin of the model" }
}
foreach name [dict keys $pg_pins] {
  if {![dict exists $supplies $name]} { lappend problems "model pg_pin $name is not a supply of the netlist" }
}

# Arcs by kind
# Every output must have an arc, and the model as a whole setup, hold and clock-to-output
# arcs. The arcs are read one by one, since report_lib_cell crashes on the clock tree
# path arcs, which have no related pin.
set arcs [dict create setup 0 hold 0 clock_to_output 0 combinational 0 clock_tree 0]
set driven {}
foreach arc_set [$cells timing_arc_sets] {
  switch -glob -- [$arc_set role] {
    setup { dict incr arcs setup }
    hold { dict incr arcs hold }
    "Reg Clk to Q" { dict incr arcs clock_to_output; lappend driven [[$arc_set to] name] }
    combinational { dict incr arcs combinational; lappend driven [[$arc_set to] name] }
    "*clock tree path" { dict incr arcs clock_tree }
  }
}
foreach kind {setup hold clock_to_output} {
  if {![dict get $arcs $kind]} { lappend problems "no $kind arc" }
}
foreach {name direction} $signals {
  if {$direction ne "output"} continue
  regsub {\[\d+\]$} $name {} base
  if {$name ni $driven && $base ni $driven} { lappend problems "output $name has no arc" }
}

# The model in a netlist of its own
set channel [open $wrapper w]
puts $channel "module mersey_nsd_top ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $channel "  mersey_nsd u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $channel "endmodule"
close $channel
foreach line [warnings [captured {
  read_verilog $wrapper
  link_design mersey_nsd_top
}]] { lappend problems $line }

# Paths through the model
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
foreach delay {max min} {
  if {![llength [find_timing_paths -path_delay $delay -group_path_count 1]]} {
    lappend problems "no $delay path through the model"
  }
}
report_checks -path_delay min_max -from [get_ports fft_valid] -format full_clock
report_checks -path_delay max -to [get_ports llr_valid] -format full_clock

set counts [join [lmap {kind count} $arcs {format "%d %s" $count $kind}] ", "]
if {[llength $problems]} {
  puts "FAIL hand-off model $liberty ($counts)"
  foreach problem [lrange $problems 0 40] { puts "     $problem" }
  exit 1
}
puts "pass hand-off model $liberty: [dict size $pins] pins, [dict size $pg_pins] pg_pins, $counts"
