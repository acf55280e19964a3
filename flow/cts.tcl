# Mersey-NSD clock tree: equal-depth trunk, region drivers, gates and leaves, timing repair at both corners

source flow/setup.tcl
source flow/padding.tcl
read_db $build/4_place.odb
read_sdc constraints/flow.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_busy_cell_padding

proc timing_summary {label} {
  foreach {corner check} {slow max fast max slow min fast min} {
    puts [format "%s: %s %s worst slack %.3f ns, total negative %.3f ns" $label $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [worst_slack -corner $corner -$check] \
      [total_negative_slack -corner $corner -$check]]
  }
}

proc arrival_spread {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] $clock] {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  dict for {corner values} $times {
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "clock %s at %s: %d sinks, arrivals %.3f to %.3f ns, spread %.3f ns" $clock $corner \
      [llength $values] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {($late - $early) * 1e9}]]
  }
}

# Tree
# Regions are 250 um squares, as in the plan's model on R28's placement. Trunk
# repeaters stand at most 600 um apart.
source flow/clock_tree.tcl
set clock_tree_spacing 600.0
set clock_tree_serial 0
plant_clock clk 250.0
plant_clock pclk 250.0

# The ports drive their roots alone, and every gate of the RTL drives leaf buffers alone.
set block [ord::get_db_block]
foreach clock {clk pclk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${clock}_root"} {
      error "$clock still drives [[$iterm getInst] getName]"
    }
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
arrival_spread clk
arrival_spread pclk
leaf_spread clk "as built"
sink_spread clk "as built"
sink_spread pclk "as built"

# Balance by wire at the sinks
# The placement estimate times clock nets at met3's 0.215 fF/um (the platform's setRC),
# so the wire is counted at that value here.
set clock_stub_wire_ff 0.215
foreach round {1 2 3 4} {
  set nets [balance_by_wire clk 0.008 1]
  lappend nets {*}[balance_by_wire pclk 0.008 1]
  detailed_placement
  estimate_parasitics -placement
  leaf_spread clk "balance round $round"
  sink_spread clk "balance round $round, [llength $nets] nets given wire"
  if {![llength $nets]} break
}
sink_spread pclk "balanced"
arrival_spread clk
arrival_spread pclk

# Region driver, gate and leaf together by class, at ss with propagated edges
set classes {}
foreach leaf [dict keys [leaf_arrivals clk]] {
  set gate [[[$leaf findITerm A] getNet] getFirstOutput]
  set gate [$gate getInst]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  set driver [$driver getInst]
  set output [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
  set delay [expr {$output - [input_arrival $driver]}]
  set key [lmap inst [list $driver $gate $leaf] { string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName] }]
  dict lappend classes $key $delay
}
puts "class table (region driver, gate, leaf: paths, least and most delay from the driver's input to the leaf's output, ns)"
foreach key [lsort [dict keys $classes]] {
  set delays [dict get $classes $key]
  puts [format "  %-36s %5d  %.3f  %.3f" [join $key " "] [llength $delays] [tcl::mathfunc::min {*}$delays] \
    [tcl::mathfunc::max {*}$delays]]
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
repair_design
detailed_placement
estimate_parasitics -placement
arrival_spread clk
arrival_spread pclk
timing_summary "after tree"
report_clock_skew -setup
report_clock_skew -hold
write_db $build/5_0_tree.odb

# Timing repair at both corners: setup first, then hold with a margin for the
# routed parasitics.
repair_timing -setup -setup_margin 0.05 -repair_tns 50
repair_timing -hold -hold_margin 0.10
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} { error "$violations placement violations" }
global_connect
estimate_parasitics -placement
timing_summary "after repair"
report_clock_skew -setup
report_design_area

# Trunk nets for routing
# Every clock net from the port down to the leaf buffers' inputs, region and gate nets
# included (flow/clock_nets.tcl). Holding a trunk fixes all its cells, so the stage
# stops on a trunk that also drives registers or macros.
set trunk_nets {}
set mixed_nets {}
foreach net [clock_trunk_nets] {
  if {[llength [clock_net_sinks $net]]} {
    lappend mixed_nets [$net getName]
    continue
  }
  $net setSigType CLOCK
  lappend trunk_nets [$net getName]
}
if {[llength $mixed_nets]} {
  error "[llength $mixed_nets] clock trunk nets drive registers or macros too, first [lindex $mixed_nets 0]"
}
set channel [open $build/clock_trunk_nets.txt w]
puts $channel [join [lsort $trunk_nets] \n]
close $channel
puts "clock trunk nets: [llength $trunk_nets]"

write_db $build/5_cts.odb
