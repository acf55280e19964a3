# Mersey-NSD clock network study, one corner per session (runs/r28_clock_network.rst)
#
# Measures the built clock tree of CHECK_DB with the wires of CHECK_SPEF at CORNER, in
# func mode as scripts/clock_skew.tcl reads it (late rising arrival, the SDC's derates).
# Writes to REPORT_DIR:
#   clock_cells_CORNER.tsv  every cell of the clk and pclk networks: role (from the names
#     that flow/clock_tree.tcl and the tree builder give), depth, driver, enable of a
#     gate, input and output arrival, worst slew at its loads, loads and sinks, pin and
#     wire capacitance of its output net, and a gate's setup and hold slack at GATE
#   clock_sinks_CORNER.tsv  every register and macro clock pin: arrival, slew, cells on
#     its path, gate, and the part of its arrival that each role gives (a cell with the
#     wire that it drives along the path; the port's wire to the root is 'port')
# Trunk diodes count as neither loads nor sinks; their capacitance is in the net's.
# and logs the paths of the earliest and latest clk sink. scripts/clock_network.py
# joins them with sign-off's per-instance power.

source scripts/check_session.tcl
set corner $::env(CORNER)
read_corner $corner
read_check_db
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set roles {port root trunk pad tap gate_tap macro_tap local region gate_delay gate leaf other}
proc role_of {name master} {
  foreach {pattern role} {^p?clk_root$ root ^p?clk_trunk_ trunk ^p?clk_pad_ pad ^p?clk_gate_tap_ gate_tap
    ^p?clk_macro_tap_ macro_tap ^p?clk_tap_ tap ^p?clk_gate_delay_ gate_delay ^clkbuf_ local
    ^p?clk_region_ region ^p?clk_leaf_ leaf} {
    if {[regexp $pattern $name]} { return $role }
  }
  if {[regexp {__s?dlclkp_} $master]} { return gate }
  return other
}
proc number {value} { expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "nan"} }
proc arrival {pin} { number [get_property $pin arrival_max_rise] }
proc slew {pin} { number [get_property $pin slew_max] }
proc location {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}
proc loads {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {![regexp {__diode} [get_property [$pin instance] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

set scene [sta::cmd_scene]
set cell_rows [list {clock role instance master x y depth driver enable enable_setup enable_hold in_arrival out_arrival load_slew loads
  sinks pin_cap_ff wire_cap_ff}]
set sink_rows [list [list clock pin master x y arrival slew cells gate_cell {*}$roles]]
set paths {}

foreach clock {clk pclk} {
  # Breadth first from the port: {pin path}, where path is the cells' input pins above it
  set port_net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set queue [lmap pin [loads $port_net] { list $pin {} }]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin path
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[regexp {__(clkbuf|clkdlybuf4s|clkinv|buf|inv|dlygate|s?dlclkp)} $master] && [llength $output] == 1} {
      # A clock cell: its row, then its loads
      set net [get_nets -quiet -of_objects $output]
      set below [expr {$net eq "" ? {} : [loads $net]}]
      set worst 0.0
      set sinks 0
      foreach load $below {
        set worst [expr {max($worst, [slew $load])}]
        if {![regexp {__(clkbuf|clkdlybuf4s|clkinv|buf|inv|dlygate|s?dlclkp)} [get_property [$load instance] ref_name]]} { incr sinks }
      }
      lassign {{} {} {}} enable setup hold
      if {[regexp {dlclkp} $master]} {
        foreach gate [get_pins -of_objects $inst] {
          if {[get_property $gate lib_pin_name] ne "GATE"} continue
          set enable [get_full_name [get_nets -of_objects $gate]]
          set setup [number [get_property $gate slack_max]]
          set hold [number [get_property $gate slack_min]]
        }
      }
      set driver [expr {[llength $path] ? [get_full_name [[lindex $path end] instance]] : $clock}]
      set caps [expr {$net eq "" ? {0 0} : [list [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]}]
      lappend cell_rows [list $clock [role_of $name $master] $name $master {*}[location $inst] [expr {[llength $path] + 1}] $driver \
        $enable $setup $hold \
        [arrival $pin] [arrival $output] $worst [llength $below] $sinks {*}[lmap cap $caps { format %.2f $cap }]]
      foreach load $below { lappend queue [list $load [concat $path [list $pin]]] }
      continue
    }

    # A sink: the part of its arrival that each role gives
    set parts [dict create {*}[concat {*}[lmap role $roles { list $role 0.0 }]]]
    set previous 0.0
    set previous_role port
    set gate {}
    foreach cell_pin [concat $path [list $pin]] {
      set time [arrival $cell_pin]
      dict set parts $previous_role [expr {[dict get $parts $previous_role] + $time - $previous}]
      set previous $time
      set cell [$cell_pin instance]
      set previous_role [role_of [get_full_name $cell] [get_property $cell ref_name]]
      if {$previous_role eq "gate"} { set gate [get_full_name $cell] }
    }
    set time [arrival $pin]
    lappend sink_rows [list $clock [get_full_name $pin] $master {*}[location $inst] [format %.4f $time] [format %.4f [slew $pin]] [llength $path] \
      $gate {*}[lmap role $roles { format %.4f [dict get $parts $role] }]]
    if {$clock eq "clk"} { lappend paths [list $time $pin $path] }
  }
}

set channel [open [report_path clock_cells_$corner.tsv] w]
puts $channel [join [lmap row $cell_rows { join $row \t }] \n]
close $channel
set channel [open [report_path clock_sinks_$corner.tsv] w]
puts $channel [join [lmap row $sink_rows { join $row \t }] \n]
close $channel

# Earliest and latest clk sink, stage by stage
set paths [lsort -real -index 0 $paths]
foreach {label item} [list earliest [lindex $paths 0] latest [lindex $paths end]] {
  lassign $item time pin path
  puts [format "%s %s %.3f ns (%s, %s)" $label [get_full_name $pin] $time $corner $parasitics]
  foreach cell_pin [concat $path [list $pin]] {
    set cell [$cell_pin instance]
    puts [format "  %8.3f  %-28s %-32s %s" [arrival $cell_pin] [role_of [get_full_name $cell] [get_property $cell ref_name]] \
      [get_property $cell ref_name] [get_full_name $cell_pin]]
  }
}
puts "cells [expr {[llength $cell_rows] - 1}] sinks [expr {[llength $sink_rows] - 1}]"
