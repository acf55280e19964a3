# Mersey-NSD ECO on the routed database: slew, capacitance, timing and antennas
#
# Repair reads the parasitics extracted from the routed input at the max and min rules, so
# it sees the slews and delays that sign-off sees. Cells that the repair leaves alone
# stay where they are, every net whose pins changed or moved loses its wire, and the
# routing stage's scripts route those nets again with the trunks held.

source flow/setup.tcl
source flow/padding.tcl
source flow/antenna_report.tcl
# ECO_INPUT names the round's input database and ECO_STEP its files (5_4 to 5_9).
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

# SRAM antenna model and the held trunks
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

# ECO_MODE chooses what the round changes: repair (the default, flow/eco_repair.tcl)
# repairs antennas, slew, capacitance and timing; split (flow/eco_split.tcl) puts
# repeaters along the routed path of the nets still near the slew limit and diodes on
# the nets still over the antenna ratio, and changes nothing else; size
# (flow/eco_size.tcl) repairs setup and hold by sizing cells.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "repair"}]
switch $mode {
  repair { source flow/eco_repair.tcl }
  split { source flow/eco_split.tcl }
  size { source flow/eco_size.tcl }
  default { error "ECO_MODE $mode is not repair, split or size" }
}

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
