# Mersey-NSD routed database from the spliced DEF: trunks released, filler cells
#
# 5_2_spliced.def is the routed DEF with every clock trunk a regular routed net again
# (flow/route_def.py splice). The trunk cells were fixed while the trunks were held;
# they are placed cells again.

source flow/setup.tcl
source flow/padding.tcl
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "5_2"}]
set routed_db [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "5_route"}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_FLOW_LEF)
read_def $build/${step}_spliced.def
set block [ord::get_db_block]

set sram_master [[ord::get_db] findMaster $::env(SRAM)]
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
  if {![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
  }
}

# Edge bands of the routing session (flow/route.tcl), inside the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met4"} continue
  foreach macro $macro_boxes {
    if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
        [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr bands
      break
    }
  }
}
puts "met4 bands removed: $bands"

set channel [open $build/${step}_trunk_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set released 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "trunk net $name is missing from ${step}_spliced.def" }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { error "trunk net $name is not a routed regular net" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM FIXED}} { $inst setPlacementStatus PLACED }
  }
  incr released
}
if {!$released} { error "no clock trunk released" }
puts "clock trunk nets released: $released"

check_antennas -report_file $build/reports/${routed_db}_antennas.rpt

# A DEF carries the supply connections but not the rules that made them, so the rules
# of flow/pdn.tcl are given again for the filler cells and the antenna diodes.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_mem$} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*u_mem$} -pin_pattern {^vssd1$}

set_busy_cell_padding
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
if {$unpowered} { error "$unpowered supply pins without a net after global_connect" }
report_design_area
write_db $build/$routed_db.odb

# Opens and shorts are sign-off's to judge; the stage only says whether any net is open.
puts "every net routed: [design_is_routed]"
