# Mersey-NSD detailed routing on met1 to met4, from a DEF
#
# The clock trunks stay as flow/clock_route.tcl routed them. In 5_2_held.def (from
# flow/route_export.tcl and flow/route_def.py) each trunk is a special net whose wire is
# special wires, which the router keeps as they are. A session read from the database
# with the same nets crashed in the router's access-point write (runs R13, R16), so this
# session reads the LEFs and the DEF. The routed DEF goes back through flow/route_def.py
# and flow/route_import.tcl, which make the trunks regular routed nets again.

source flow/setup.tcl
source flow/padding.tcl
# ROUTE_STEP names the files of the routing stage (5_2) or of the ECO stage (5_4).
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "5_2"}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_FLOW_LEF)
read_def $build/${step}_held.def
read_guides $build/${step}_route.guide
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_busy_cell_padding
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || ![llength [$net getSWires]]} {
    error "held net [$net getName] lacks its pins or its special wires in ${step}_held.def"
  }
  incr held
}
if {!$held} { error "${step}_held.def holds no clock trunk" }
puts "held clock trunk nets: $held"

# SRAM antenna gate area, as in flow/grt.tcl: the LEF read here has none.
set sram_master [[ord::get_db] findMaster $::env(SRAM)]
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
  if {![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
  }
}

# Macro edge bands
# Between the met4 pin stubs on a turned macro's side edge, its view leaves met4 free
# for 0.62 um. The router ran met4 there, along the edge into a stub from a via below
# it, and left 270 to 544 met4 spacing violations to the obstruction behind (run R20).
# A met4 obstruction over that band, 0.3 um clear of every stub, leaves a via3 inside
# the stub or a met4 wire straight out of it. It covers only the inside of the macro,
# where the kit's GDS has no met4 there, and flow/route_import.tcl removes it.
set met4 [[ord::get_db_tech] findLayer met4]
set band_depth [expr {round(0.62 * [$block getDbUnitsPerMicron])}]
set band_keep [expr {round(0.30 * [$block getDbUnitsPerMicron])}]
set bands 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach side {west east} {
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set stubs {}
    foreach iterm [$inst getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer ne $met4 || ([$rect xMin] != $edge && [$rect xMax] != $edge)} continue
        lappend stubs [list [expr {[$rect yMin] - $band_keep}] [expr {[$rect yMax] + $band_keep}]]
      }
    }
    set x0 [expr {$side eq "west" ? $edge : $edge - $band_depth}]
    set x1 [expr {$side eq "west" ? $edge + $band_depth : $edge}]
    set low [$box yMin]
    foreach stub [concat [lsort -integer -index 0 $stubs] [list [list [$box yMax] [$box yMax]]]] {
      lassign $stub from to
      if {$from > $low} {
        odb::dbObstruction_create $block $met4 $x0 $low $x1 $from
        incr bands
      }
      set low [expr {max($low, $to)}]
    }
  }
}
puts "met4 bands between macro pin stubs: $bands"

# ROUTE_END_ITER bounds the router's search rounds (20 unless set); what is left then
# stands in the DRC report.
set end_iter 20
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} { set end_iter $::env(ROUTE_END_ITER) }
set route_args [list -verbose 1 -droute_end_iter $end_iter \
  -output_drc $build/reports/${step}_route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_args

# Routing violations listed in the router's report. The report stops at 10,000 of a
# type (run R07), so the figure is a floor; the router's own count is in the log.
proc route_violations {path} {
  if {![file exists $path]} { error "no DRC report at $path" }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_violations $build/reports/${step}_route_drc.rpt]
puts "routing violations listed after detailed routing: $violations"

# Antennas
# The diodes come from the global routing stage, ahead of this router. A repair here
# reruns the router's early rounds over the whole block: in run R17, 5,796 diodes put
# into a finished route started the next pass at 31,449 violations. So one round of
# repair runs only for a few nets, and only on a clean route; otherwise the routing
# stage's antenna report lists what is open.
# The first ECO round (5_4) starts from a finished route, so it repairs every antenna
# net.
# Rerouted long nets can break the rule again, so an ECO round repairs twice.
set antenna_nets_limit [expr {$step eq "5_4" ? 2000 : 100}]
set antenna_rounds [expr {$step eq "5_2" ? 1 : 2}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas]
  puts "antenna nets after detailed routing (round $round): $antenna_nets"
  if {$antenna_nets == 0} break
  if {$antenna_nets > $antenna_nets_limit || $violations != 0} {
    puts "antenna repair skipped: $antenna_nets nets, $violations routing violations"
    break
  }
  # The repair legalizes its diodes itself and fixes them, and 101 of them landed in a
  # busy cell's padding (run R21). So every other cell is locked and the diodes carry a
  # site of padding of their own during the repair, since a locked cell's padding does
  # not keep the legalizer away (113 diodes beside one in run R22). Any diode left
  # beside a cell is then released and placed again.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
  repair_antennas
  set released 0
  foreach inst [$block getInsts] {
    # A diode on a held trunk (flow/clock_route.tcl) stays where its special wire ends.
    if {[$inst getPlacementStatus] in {FIXED FIRM} && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"
        && ([[$inst findITerm DIODE] getNet] eq "NULL" || ![[[$inst findITerm DIODE] getNet] isSpecial])} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "diodes released for legal placement: $released"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_route {*}$route_args
  set violations [route_violations $build/reports/${step}_route_drc.rpt]
  puts "routing violations listed after antenna repair (round $round): $violations"
}
if {$round > $antenna_rounds} {
  puts "antenna nets after the last repair: [check_antennas]"
}
write_def $build/${step}_routed.def
