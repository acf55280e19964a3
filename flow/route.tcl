# Mersey-NSD detailed routing on met1 to met4, antenna repair and filler cells

source flow/setup.tcl
source flow/padding.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_busy_cell_padding
set_routing_layers -signal met1-met4 -clock met3-met4

if {![grt::have_routes]} { error "5_1_grt.odb has no global routes" }

# The layers come from set_routing_layers above (this router rejects its own layer
# options). ROUTE_END_ITER bounds the router's search rounds (20 unless set); what is
# left then stands in the DRC report. On the R05 global routes each round took about
# ten minutes and removed only 5% of 119,000 violations, so run R07 stopped at 3.
set end_iter 20
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} { set end_iter $::env(ROUTE_END_ITER) }
set route_args [list -verbose 1 -droute_end_iter $end_iter \
  -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $build/5_2_droute.odb

# Routing violations listed in the router's report. In run R07 the router counted 24,974
# after its last round and the report listed 19,031, exactly 10,000 of them shorts, so
# the report seems to stop at 10,000 of a type: the figure is a floor, and the router's
# own count is in the log.
proc route_violations {path} {
  if {![file exists $path]} { error "no DRC report at $path" }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [route_violations $build/reports/5_route_drc.rpt]
puts "routing violations listed after detailed routing: $violations"

# Antennas: one round of repair and a routing pass for the diodes. With many routing
# violations left, the pass would only redo the router's rounds on them, so repair
# waits for a cleaner route; the antenna report then lists what is open.
set antenna_limit 1000
if {$violations > $antenna_limit} {
  puts "antenna repair skipped: $violations routing violations listed (more than $antenna_limit)"
} elseif {[check_antennas]} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}

# Release the clock trunks
# The trunks were routed and held as special nets by flow/clock_route.tcl, which keeps
# them out of every routing pass above, antenna repair included. Their special wires go,
# and the regular wire that they kept makes them ordinary routed nets again for the
# antenna report, extraction and the final views.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} { error "held net [$net getName] has no regular wire to fall back on" }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
  incr released
}
puts "clock trunk nets released: $released"

check_antennas -report_file $build/reports/5_route_antennas.rpt

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
report_design_area
write_db $build/5_route.odb

# Opens and shorts are sign-off's to judge; the stage only says whether any net is open.
puts "every net routed: [design_is_routed]"
