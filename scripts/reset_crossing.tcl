# Mersey-NSD core-reset status into pclk: the core's synchronized reset may reach the pclk
# domain only at the data input of u_core_alive's first stage

source scripts/check_session.tcl

read_corner slow
set database [read_check_db]
read_sdc constraints/func.sdc

# Endpoints of the core reset
set sources [get_pins -quiet {u_core_reset.second_stage*/Q}]
if {[llength $sources] != 1} {
  puts "FAIL [llength $sources] output pins match u_core_reset.second_stage"
  exit 1
}
set pclk_registers {}
foreach cell [all_registers -clock pclk -cells] { dict set pclk_registers [get_full_name $cell] 1 }
if {![dict size $pclk_registers]} {
  puts "FAIL no register is clocked by pclk"
  exit 1
}

# Fan-out to register and macro pins, through every combinational cell
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set endpoints {}
set visited {}
set nets [get_nets -of_objects $sources]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend endpoints $pin
      } elseif {![dict exists $visited $name]} {
        dict set visited $name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net]} { lappend next $output_net }
        }
      }
    }
  }
  set nets $next
}

set reached {}
set clk_side 0
foreach pin $endpoints {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $pclk_registers $cell]} {
    lappend reached "$cell/[get_property $pin lib_pin_name]"
  } else {
    incr clk_side
  }
}

set expected_cell [get_full_name [get_cells {u_core_alive.first_stage*}]]
set problems {}
if {[llength $reached] != 1 || ![string match "$expected_cell/D" [lindex $reached 0]]} {
  lappend problems "pclk pins reached: [lsort $reached]"
}
if {!$clk_side} { lappend problems "no clk-side endpoint reached, so the search did not run" }

set report [open [report_path reset_crossing.rpt] w]
puts $report "database $database"
puts $report "core reset endpoints: [llength $endpoints], pclk-side: [llength $reached]"
foreach pin [lsort $reached] { puts $report "  $pin" }
close $report

if {[llength $problems]} {
  foreach problem $problems { puts "FAIL $problem" }
  exit 1
}
puts "pass the core reset reaches pclk only at $expected_cell/D ([llength $endpoints] endpoints, $clk_side in clk)"
