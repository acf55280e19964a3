# Mersey-NSD clock tree: planned trunk and taps, local trees, timing repair at both corners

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

# Gate copies, taps and trunks
# A gate copy (sdlclkp_4) drives at most 8 registers within 50 um, which keeps its
# output within the clock-pin slew of 150 ps at tt. With 10 registers one gate read
# 152 ps before routing, and with 20 registers 3,035 pins were over.
source flow/clock_tree.tcl
set clock_tree_spacing 600.0
set clock_tree_serial 0
set tap_nets [plant_clock clk 160 250 8 50]
lappend tap_nets {*}[plant_clock pclk 160 250 8 50]

# Local trees below the taps
# Only the tap nets are built, so the trunk above them stays as placed. The gate
# copies' outputs are left out, since each drives its own group directly. Dummy loads
# are turned off, because the tree builder hangs them on leaf nets beside the sinks,
# and a clock buffer or inverter there makes the leaf net a trunk. In run R19 they sat
# on 115 of the 157 nets that drove clock cells together with sinks.
clock_tree_synthesis -clk_nets $tap_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
arrival_spread clk
arrival_spread pclk

# Delay ladder
# With a buffer input as the load at the slow corner, these cells give from 0.12 ns
# less to 0.6 ns more than a clkbuf_16, in steps of 0.07 ns or less up to 0.27 ns.
set ladder {}
foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s15_1 clkdlybuf4s18_2
  clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1 clkdlybuf4s50_2 clkdlybuf4s50_1} {
  lappend ladder sky130_fd_sc_hd__$cell
}

# Gate copies within each tap
foreach clock {clk pclk} { delay_gate_copies $clock $ladder }
estimate_parasitics -placement

# Trunk balancing
# Delays at the slow corner with a buffer as the load. A clkdlybuf4s50_1 gives about
# 0.8 ns there and 0.31 ns at ff_n40C_1v95, close to the trunk's own ratio between the
# corners. The second round takes up what the first left from the real loads.
foreach round {1 2} {
  foreach clock {clk pclk} {
    set added [balance_trunk $clock {sky130_fd_sc_hd__clkdlybuf4s50_1 0.80e-9 sky130_fd_sc_hd__clkbuf_2 0.20e-9} $round]
    puts "trunk balance round $round, $clock: $added cells"
  }
  estimate_parasitics -placement
}
foreach pass {1 2} {
  foreach clock {clk pclk} { puts "tap trim $pass, $clock: [trim_taps $clock $ladder] taps resized" }
  estimate_parasitics -placement
}
arrival_spread clk
arrival_spread pclk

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
# Every clock net from a port down to the last buffer ahead of the registers, gates and
# macros, that is every clock net that drives a clock buffer, inverter or delay cell.
# Holding a trunk fixes all its cells, so the stage stops on a trunk that also drives
# registers, gates or macros.
set trunk_nets {}
set mixed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^p?clk_(pad|trunk|root)} [$net getName]]} continue
  set cells 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {__clk(buf|dlybuf4s[0-9]+|inv)_} [$master getName]]} {
      incr cells
    } else {
      incr sinks
    }
  }
  if {!$cells} continue
  if {$sinks} {
    lappend mixed_nets [$net getName]
    continue
  }
  $net setSigType CLOCK
  lappend trunk_nets [$net getName]
}
if {[llength $mixed_nets]} {
  error "[llength $mixed_nets] clock nets drive clock cells together with sinks, first [lindex $mixed_nets 0]"
}
set channel [open $build/clock_trunk_nets.txt w]
puts $channel [join [lsort $trunk_nets] \n]
close $channel
puts "clock trunk nets: [llength $trunk_nets]"

write_db $build/5_cts.odb
