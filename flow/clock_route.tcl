# Mersey-NSD clock trunks routed on met3 and met4 ahead of the signals, then held

source flow/setup.tcl
source flow/padding.tcl
read_db $build/5_cts.odb
source flow/clock_trunk.tcl
set block [ord::get_db_block]

# Trunk list
# build/flow/clock_trunk_nets.txt (one net a line) names the nets of a planned tree.
# Without it every trunk net of the built tree is routed here. flow/cts.tcl builds the
# tree so that no clock net drives clock cells together with registers, gates or macros
# (review case C5), since holding such a net fixed its registers and gates and repair
# then failed on them (run R19). The list must therefore hold every trunk by the rule.
set list_file $build/clock_trunk_nets.txt
if {[file exists $list_file]} {
  set channel [open $list_file]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set listed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$list_file names $name, which is not a net of 5_cts.odb" }
    lappend listed $net
  }
  puts "clock trunk nets: [llength $listed] from $list_file, [llength $trunks] by the rule"
  if {[llength $listed] != [llength $trunks]} { error "the trunk list and the rule disagree" }
  set trunks $listed
}
if {![llength $trunks]} { error "no clock trunk nets to route" }

# Trunk cells apart
# Every trunk pin needs its own via stack up to met3. Two clkbuf_1 abutting under a VSS
# strap (x = 1544 um, where met4 is taken) put their X pins 0.17 um apart, and the
# router left three met3 spacing violations there after 20 rounds, six after routing
# the pair again. So every cell on a trunk gets a site of padding on each side and is
# legalized before routing. Busy-cell padding stays as in every other stage.
set_busy_cell_padding
set trunk_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] { dict set trunk_cells [$iterm getInst] 1 }
}
foreach inst [dict keys $trunk_cells] { dpl::set_padding_inst $inst 1 1 }
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} { error "$violations placement violations" }
puts "trunk cells padded: [dict size $trunk_cells]"

# Trunks alone on met3 and met4
# Only the listed nets get guides, so the detailed router routes them and nothing else.
# The global router finds no clock nets without timing, so the trunks' range is given as
# the signal range of this session. Their pins on li1 are then reached by a via stack.
# The nets are added one by one, since set_nets_to_route takes names as patterns and
# misses those with escaped brackets (20 of the u_regbank gate outputs).
set_routing_layers -signal met3-met4
foreach net $trunks { grt::add_net_to_route $net }
file mkdir $build/reports
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_clock_route_congestion.rpt
set drc_report $build/reports/5_clock_route_drc.rpt
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $drc_report

# A held wire cannot be repaired later, so the stage stops on any open or violation.
set drc_file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set open_nets {}
foreach net $trunks {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "clock trunk routing: $violations violations, [llength $open_nets] nets without wires"
if {$violations || [llength $open_nets]} { error "clock trunks not routed clean" }

# Hold the trunks
# The detailed router rips up and reroutes any regular net, even one whose wire is FIXED
# or dont_touch. A special net keeps its special wires as they are, so every trunk
# becomes special with a copy of its wire as special wires. The regular wire stays
# with it for the global router, which counts it as used capacity, and for the release
# after detailed routing (flow/route.tcl). Its guides are removed, since the detailed
# router reports every held net that keeps them (DRT-0218, guide not connected to the
# design). The trunks' cells are fixed.
set fixed_cells [hold_trunk_nets $trunks]
puts "held clock trunk nets: [llength $trunks], $fixed_cells cells fixed"

write_db $build/5_clock_route.odb
