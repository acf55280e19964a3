# Mersey-NSD clock power at tt with OpenSTA, for comparing one tree with another

source scripts/check_session.tcl

# Corner, database, parasitics and mode
# Held trunks are special nets, which the placement estimate leaves out, so a database
# after the trunk stage needs their extracted wires (CHECK_SPEF with CHECK_SPEF_PARTIAL).
read_corner typical
set database [read_check_db]
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Open fraction of each enable
# Sign-off's activity file of a workload run (CLOCK_ACTIVITY) gives the transitions of
# every gate output of that run. A gate and its copies share their enable, so each RTL
# gate takes the mean of its copies, and a gate of another tree is matched by name less
# its _copyN. A gate that the file does not know is taken as open (the always-open ones).
if {![info exists ::env(CLOCK_ACTIVITY)] || ![file exists $::env(CLOCK_ACTIVITY)]} {
  puts "FAIL no activity file (CLOCK_ACTIVITY)"
  exit 1
}
set clock_rate 1.6e8
set sums {}
set channel [open $::env(CLOCK_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) } $line - gate density]} continue
  set gate [regsub {_copy[0-9]+$} [string map {\\ ""} $gate] ""]
  dict lappend sums $gate [expr {$density / $clock_rate}]
}
close $channel
if {![dict size $sums]} {
  puts "FAIL no gate outputs in $::env(CLOCK_ACTIVITY)"
  exit 1
}
set open_fraction [dict map {gate values} $sums { expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]} }]

proc role_of {name master} {
  foreach {pattern role} {^p?clk_root$ root ^p?clk_trunk_ trunk ^p?clk_region_ region ^p?clk_leaf_ leaf ^p?clk_pad_ pad
    ^p?clk_gate_tap_ tap ^p?clk_macro_tap_ tap ^p?clk_tap_ tap ^p?clk_gate_delay_ pad ^clkbuf_ local} {
    if {[regexp $pattern $name]} { return $role }
  }
  if {[regexp {__s?dlclkp_} $master]} { return gate }
  return other
}

# Clock cells from each port, with the open fraction of the gate above them
set cells {}
foreach clock {clk pclk} {
  set queue [list [list [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]] 1.0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net fraction
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {![regexp {__(clkbuf|clkdlybuf4s|clkinv|s?dlclkp)} $master]} continue
      set name [string map {\\ ""} [get_full_name $inst]]
      set below $fraction
      if {[regexp {dlclkp} $master]} {
        set gate [regsub {_copy[0-9]+$} $name ""]
        set below [expr {[dict exists $open_fraction $gate] ? [dict get $open_fraction $gate] : 1.0}]
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      dict set cells $name [list $inst $clock [role_of $name $master] $below]
      set_power_activity -pins $output -activity [expr {2.0 * $below}] -duty 0.5 -clock [get_clocks $clock]
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} { lappend queue [list $output_net $below] }
    }
  }
}

# Power by level
set levels {}
set types {}
dict for {name cell} $cells {
  lassign $cell inst clock role
  set level [expr {$clock eq "pclk" ? "pclk" : $role}]
  set type [regsub {^sky130_fd_sc_hd__} [get_property $inst ref_name] ""]
  dict set types $level $type [expr {[dict exists $types $level $type] ? [dict get $types $level $type] + 1 : 1}]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  foreach {key value} [list cells 1 internal $internal switching $switching total $total] {
    dict set levels $level $key [expr {([dict exists $levels $level $key] ? [dict get $levels $level $key] : 0) + $value}]
  }
}
set rows [list {level cells internal_mW switching_mW total_mW}]
set sum {cells 0 internal 0 switching 0 total 0}
foreach level {root trunk pad tap local region gate leaf other pclk} {
  if {![dict exists $levels $level]} continue
  set row [list $level [dict get $levels $level cells]]
  foreach key {internal switching total} { lappend row [format %.2f [expr {[dict get $levels $level $key] * 1e3}]] }
  lappend rows $row
  dict for {key value} $sum { dict set sum $key [expr {$value + [dict get $levels $level $key]}] }
}
lappend rows [list total [dict get $sum cells] {*}[lmap key {internal switching total} { format %.2f [expr {[dict get $sum $key] * 1e3}] }]]
write_table clock_power.rpt $rows
set channel [open [report_path clock_power.rpt] a]
dict for {level counts} $types {
  set listed [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { list $type $count }]
  puts $channel "$level: [join [lmap pair $listed { join $pair " " }] {, }]"
}
close $channel
puts "clock power of [file tail $database] at tt on the $parasitics, enables open as in [file tail $::env(CLOCK_ACTIVITY)]"
if {![dict size $cells]} {
  puts "FAIL no clock cells"
  exit 1
}
