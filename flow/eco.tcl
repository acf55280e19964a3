# Mersey-NSD ECO on the routed database: slew, capacitance and timing
#
# Repair reads the parasitics extracted from the routed input at the max and min rules, so
# it sees the slews and delays that sign-off sees. Cells that the repair leaves alone
# stay where they are, every net whose pins changed or moved loses its wire, and the
# routing stage's scripts route those nets again with the trunks held.

source flow/setup.tcl
source flow/padding.tcl
# ECO_INPUT names the round's input database and ECO_STEP its files (5_4, then 5_5).
set input $::env(ECO_INPUT)
set step $::env(ECO_STEP)
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_busy_cell_padding
set_propagated_clock [all_clocks]
read_spef -corner slow $build/${input}_max.spef
read_spef -corner fast $build/${input}_min.spef

proc design_summary {label} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts "$label: pins over the slew limit [sta::max_slew_violation_count],\
    over the capacitance limit [sta::max_capacitance_violation_count]"
}
design_summary "routed"

# Cells and connections before the ECO
set block [ord::get_db_block]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort $pins]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Antennas on nets with diodes
# The antenna repair of the routing stage adds no diode to a net that has one already
# (GRT-0243). In run R23, 38 such nets broke a side-area ratio at one input, 26 of them
# at an SRAM input with 0.06 um2 of gate area, up to 3.5 times the limit that their diodes
# give. A buf_8 (0.74 um2 of gate area) beside each such input takes the long wire off
# it; the wire then ends at the buffer, and the new short net reaches the input.
# The SRAM view read here has no antenna values, as in flow/route.tcl.
set sram_master [[ord::get_db] findMaster $::env(SRAM)]
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
  if {![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
  }
}
set trunk_file [open $build/5_2_trunk_nets.txt]
set trunk_names [lsearch -all -inline -not [split [read $trunk_file] \n] {}]
close $trunk_file
set antenna_report $build/reports/${step}_eco_antenna.rpt
check_antennas -report_file $antenna_report
set antenna_file [open $antenna_report]
set antenna_text [read $antenna_file]
close $antenna_file
set antenna_pins {}
foreach entry [lrange [split [string map [list "\nNet: " \x01] "\n$antenna_text"] \x01] 1 end] {
  set net_name [lindex [split $entry \n] 0]
  set pin ""
  foreach line [split $entry \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
    if {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} { error "$antenna_report: a violation of net $net_name before any pin" }
      dict set antenna_pins $pin $net_name
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set antenna_buffers 0
set antenna_buffer_insts {}
set antenna_buffer_pins {}
set antenna_skipped 0
dict for {pin net_name} $antenna_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "$antenna_report names $pin, which is not a pin of the block" }
  set net [$iterm getNet]
  set diodes 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
  }
  if {!$diodes || [$net getName] in $trunk_names} {
    incr antenna_skipped
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no shape for pin $pin" }
  if {[[$inst getMaster] isBlock]} {
    # Three microns out of the macro, across its nearest edge
    set box [$inst getBBox]
    set step_out [expr {3 * $dbu}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set x [expr {[$box xMin] - $step_out}] }
      1 { set x [expr {[$box xMax] + $step_out}] }
      2 { set y [expr {[$box yMin] - $step_out}] }
      3 { set y [expr {[$box yMax] + $step_out}] }
    }
  }
  set name "eco_antenna_buf_${step}_$antenna_buffers"
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL"} { error "timing graph has no pin $pin" }
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $sta_pin] \
    -buffer_name $name -net_name "eco_antenna_net_${step}_$antenna_buffers"]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} { error "insert_buffer made no buffer at $pin" }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend antenna_buffer_insts $buffer
  lappend antenna_buffer_pins $iterm
  incr antenna_buffers
}
# The buffers take legal places now, every other cell locked, so that repair sees the
# short nets as they will be. A buffer far from its input would bring the long wire back.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $antenna_buffer_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$antenna_buffers} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
set far 0
foreach buffer $antenna_buffer_insts iterm $antenna_buffer_pins {
  lassign [$iterm getAvgXY] found x y
  set box [$buffer getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$distance > 30} {
    puts [format "antenna buffer %s lies %.1f um from %s" [$buffer getName] $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr far
  }
}
puts "antenna buffers more than 30 um from their input: $far"
# The short net from each buffer to its input is held from repair. The buffer itself is
# not, since repair stops on a net with a dont_touch load (RSZ-3006).
foreach buffer $antenna_buffer_insts { [[$buffer findITerm X] getNet] setDoNotTouch 1 }
puts "antenna pins over the ratio: [dict size $antenna_pins]; buffers beside inputs on nets with diodes:\
  $antenna_buffers; left to the antenna repair (no diode yet, or a held trunk): $antenna_skipped"

# Slew, capacitance and timing
# First on the extracted parasitics, so that repair sees the routed wires.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
design_summary "after repair"

# Long routed nets
# Repair finds a routed net over the slew limit on its extracted wire, but sizes the fix
# on the placement estimate, which says that the driver already suffices. In run R23's
# third-round trial, 51 such nets stayed over the limit (up to 1.24 ns at an SRAM
# input), nearly all of them 550 to 1,300 um long and driven by buf_12 or buf_16 already.
# Each net still over the limit here, which repair left unchanged and so still has its
# extracted wire, gets a buf_8 halfway between its driver and the centre of its loads.
set slew_report $build/reports/${step}_eco_slew.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set slew_file [open $slew_report]
set slew_text [read $slew_file]
close $slew_file
set slew_nets {}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getName] in $trunk_names} continue
  dict set slew_nets [$net getName] $net
}
set repeaters 0
dict for {name net} $slew_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign [$driver getAvgXY] found dx dy
  if {!$found} continue
  set lx 0.0
  set ly 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set lx [expr {$lx + $x / double([llength $loads])}]
    set ly [expr {$ly + $y / double([llength $loads])}]
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} { error "timing graph has no net $name" }
  set made [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net \
    -buffer_name "eco_repeater_${step}_$repeaters" -net_name "eco_repeater_net_${step}_$repeaters"]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} { error "insert_buffer made no repeater on $name" }
  $buffer setLocation [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}]
  $buffer setPlacementStatus PLACED
  incr repeaters
}
puts "nets over the slew limit on their extracted wires after repair: [dict size $slew_nets], repeaters: $repeaters"

# Nets that repair creates have no extracted parasitics (EST-0027), so repair took them
# as wires of no length. In run R23 that left buffers of the smallest size at the far
# end of new wires of up to 650 um, and sign-off found 421 pins over the slew limit.
# The placement estimate of every net then gives the new nets a length, and slew and
# capacitance are repaired once more on it. On R23's final database the estimate
# flagged 153 pins, the new nets among them.
estimate_parasitics -placement
design_summary "placement estimate"
repair_design -slew_margin 20 -cap_margin 20
design_summary "after repair on the placement estimate"

# Setup and hold once more on the extracted parasitics: in the third-round trial on
# run R23 the repeaters, placed after the timing repair, left -0.169 ns of setup.
read_spef -corner slow $build/${input}_max.spef
read_spef -corner fast $build/${input}_min.spef
design_summary "extracted again"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
design_summary "after the second timing repair"

# Legal placement of new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} { error "$violations placement violations" }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    dict set changed_cells $name 1
  }
}
puts "cells new, resized or moved: [dict size $changed_cells]"

# Wires of changed nets
# A net loses its wire when its pins differ from before or one of its cells changed.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
# Pins that the detailed router found without an access point in an earlier attempt of
# this round (flow/eco_round.sh): their nets lose their wires too.
set access_file $build/${step}_access_pins.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_pins [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  foreach pin [lsort -unique $access_pins] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$access_file names $pin, which is not a connected pin" }
    set net [$iterm getNet]
    if {[$net getName] in $trunk_names} { error "$pin without an access point is on the held trunk [$net getName]" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    puts "net [$net getName] routed again for $pin"
  }
}
puts "nets to route again: $rerouted"

# Trunks held, guides for every regular net
# The trunks of the routing stage are special nets again for the global and detailed
# routers, as in the routing stage. They are held only now, since the legalizer counts
# a cell under a held trunk's vertical met2 or met3 wire as blocked (DPL-0010).
set channel [open $build/5_2_trunk_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set trunks {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "trunk net $name is missing or lost its wire" }
  lappend trunks $net
}
source flow/clock_trunk.tcl
set fixed_cells [hold_trunk_nets $trunks]
puts "held clock trunk nets: [llength $trunks], $fixed_cells cells fixed"
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.20
global_route -congestion_iterations 40 -allow_congestion -verbose \
  -congestion_report_file $build/reports/${step}_grt_congestion.rpt

global_connect
write_guides $build/${step}_eco.guide
write_def $build/${step}_eco.def
write_db $build/${step}_eco_place.odb
