# Mersey-NSD clock trunks routed on met3 and met4 ahead of the signals, then held

source flow/setup.tcl
source flow/padding.tcl
read_db $build/5_cts.odb
source flow/clock_trunk.tcl
source flow/clock_tree.tcl
set block [ord::get_db_block]
set clock_tree_serial 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_stub_([0-9]+)$} [$inst getName] - number]} { set clock_tree_serial [expr {max($clock_tree_serial, $number)}] }
}

# Trunk list
# build/flow/clock_trunk_nets.txt (one net a line) names the nets of a planned tree.
# Without it every trunk net of the built tree is routed here. flow/cts.tcl builds the
# tree so that no trunk net drives registers or macros too (review case C5), since
# holding such a net fixed its registers and repair then failed on them (run R19). The
# list must therefore hold every trunk by the rule.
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

# Coupling offsets
# The signals that detailed routing puts round the trunks add coupling capacitance that
# this stage's extraction cannot see, and it differs across the die: in run R37 routing
# added 0.48 to 0.96 ns to the leaves' inputs at ss (west latest), and the skew check
# failed. flow/clock_leaf_offsets.tsv, when present, gives each leaf what routing added
# to its latest sink in an earlier run of the same tree, less the mean
# (scripts/clock_leaf_offsets.py, make clock-leaf-offsets), and the balance and the
# spread check below count each leaf's arrivals with its offset. It must name exactly
# the leaves of this tree, which is checked before anything is routed.
set offsets_file flow/clock_leaf_offsets.tsv
if {[file exists $offsets_file]} {
  set channel [open $offsets_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "$offsets_file: not 'leaf offset': $line" }
    dict set ::clock_leaf_offsets {*}$line
  }
  close $channel
  set root [$block findInst clk_root]
  set tree_leaves {}
  foreach cell [tree_cells [[$root getFirstOutput] getNet] $root] {
    set name [[lindex $cell 0] getName]
    if {[regexp {_leaf_[0-9]+$} $name]} { lappend tree_leaves $name }
  }
  set missing [lmap name $tree_leaves { expr {[dict exists $::clock_leaf_offsets $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $::clock_leaf_offsets] { expr {$name in $tree_leaves ? [continue] : $name} }]
  if {[llength $missing] || [llength $extra]} {
    error "$offsets_file is not of this tree: [llength $missing] leaves without an offset, [llength $extra] offsets of no leaf; make it again (make clock-leaf-offsets) or remove it"
  }
  set values [dict values $::clock_leaf_offsets]
  puts [format "coupling offsets of %d leaves from %s: %.3f to %.3f ns" [llength $values] $offsets_file \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
} else {
  puts "no coupling offsets ($offsets_file is absent): arrivals as timed"
}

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
# Keep-outs along the macro edges
# A trunk on met3 along a macro's pin edge takes the pins' access. In run R33 a region
# trunk ran 0.34 um above the north edge of u_imcov0, and after detailed routing nine
# signal vias beside SRAM pins on that edge and two others shorted three held trunks,
# which no later round can move. So while the trunks are routed, met3 and met4 are
# obstructed in a band of 1.0 um outside every macro edge, which keeps the trunks off
# the first micron beside a macro, where the met3 pads of R33's shorts lay (0.34 to
# 0.64 um off the edge).
# With a band of 1.5 um the trunks' detours put the leaf-input spread at 0.312 ns
# after the antenna rounds, over the stage's 0.28 ns (run R35); with 1.0 um it ended at
# 0.169 ns nominal and 0.180 ns maximum (run R36, trial D, on R33's tree). The first
# rows beside and above the macros start beyond the 2 um halo, so no trunk pin lies in a
# band (the stage stops if one does). The keep-outs are removed before the database is
# written, and the signals then reach the pins through them.
set macro_keepout 1.0
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($macro_keepout * $dbu)}]
set keepout_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend keepout_boxes [list [expr {$x0 - $keepout}] $y1 [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]] \
    [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] $y0] \
    [list [expr {$x0 - $keepout}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    foreach keepout_box $keepout_boxes {
      lassign $keepout_box x0 y0 x1 y1
      if {[$pin xMin] < $x1 && [$pin xMax] > $x0 && [$pin yMin] < $y1 && [$pin yMax] > $y0} {
        error "trunk pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies in a macro edge keep-out"
      }
    }
  }
}
set keepouts {}
foreach layer {met3 met4} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach keepout_box $keepout_boxes {
    lappend keepouts [odb::dbObstruction_create $block $tech_layer {*}$keepout_box]
  }
}
puts "macro edge keep-outs on met3 and met4 for the trunks: [llength $keepouts], $macro_keepout um"

set_routing_layers -signal met3-met4
foreach net $trunks { grt::add_net_to_route $net }
file mkdir $build/reports
set drc_report $build/reports/5_clock_route_drc.rpt
proc check_trunk_routes {trunks drc_report} {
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
}
file delete $build/reports/5_clock_route_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/reports/5_clock_route_congestion.rpt

# Trunk overflow
# Only the trunks are routed in this session, so its overflow is theirs alone. The
# region and gate nets with their wire to class share met3 and met4 with the straps and
# reserved tracks, worst at the inner corner of the L (the notch's lower left corner),
# so the gcells within 300 um of it are listed.
set notch {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} { error "no hard blockage for the notch" }
set corner_x [expr {[$notch xMin] / double([$block getDbUnitsPerMicron])}]
set corner_y [expr {[$notch yMin] / double([$block getDbUnitsPerMicron])}]
# The global router writes the report only when some gcell overflows, so the stage
# removes any old one first and reads a missing one as no overflow.
set congestion_text ""
if {[file exists $build/reports/5_clock_route_congestion.rpt]} {
  set channel [open $build/reports/5_clock_route_congestion.rpt]
  set congestion_text [read $channel]
  close $channel
}
set overflow 0
set near_corner {}
foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $congestion_text] {
  incr overflow
  if {abs(($x0 + $x1) / 2 - $corner_x) <= 300 && abs(($y0 + $y1) / 2 - $corner_y) <= 300} {
    lappend near_corner [format "(%.1f, %.1f)" $x0 $y0]
  }
}
puts [format "clock trunk overflow: %d gcells, %d within 300 um of the inner corner (%.0f, %.0f)%s" $overflow \
  [llength $near_corner] $corner_x $corner_y [expr {[llength $near_corner] ? ": [join $near_corner {, }]" : ""}]]

detailed_route -droute_end_iter 20 -verbose 1 -output_drc $drc_report
check_trunk_routes $trunks $drc_report

# Changed trunks routed again
# New cells are legalized with every other cell locked, on a site of padding each, and
# only the trunks in nets lose their wires and are routed again, incrementally.
proc route_again {nets cells} {
  global block trunks drc_report
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells { dpl::set_padding_inst $inst 1 1 }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations > 0} { error "$violations placement violations after adding trunk cells" }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  # -congestion_report_file here wrote its report under a garbled name in the working
  # directory (run R24), so the incremental call names none.
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 20 -verbose 1 -output_drc $drc_report
  check_trunk_routes $trunks $drc_report
}

# Routed trunks at ss
# The routed trunks are extracted at the kit's rules of one corner and timed with the
# flow's SDC. The leaf nets have no wires yet and take the placement estimate, which
# does not move the leaf buffers' inputs.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc routed_spread {extraction label} {
  global build rcx_rules platform
  source $platform/setRC.tcl
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $rcx_rules.$extraction.calibre
  write_spef $build/5_clock_route_$extraction.spef
  read_spef $build/5_clock_route_$extraction.spef
  sink_spread clk "routed trunks, $extraction extraction, leaf nets estimated, $label"
  return [leaf_spread clk "routed trunks, $extraction extraction, $label"]
}

# Balance on the routed trunks
# What the routes gave each branch is taken up as at the tree stage, on the latest sink
# of each leaf: wire on the output net of the trunk buffer, region driver or gate above
# the early leaves, now on the nominal extraction. The leaf nets are routed later with
# the signals, so they get none here. Each round routes the changed trunks again.
# With coupling offsets the early leaves need more than two rounds: in trial R38c
# (offsets of R38b, two rounds) the rounds took the spread of the latest sinks from
# 0.550 to 0.457 ns, and it ended at 0.346 ns, with the leaf inputs 0.366 ns apart, over
# the limit below. A gate takes at most its stub limit a round (10 fF on an sdlclkp_2,
# about 0.08 ns), so the rounds go on to six while any trunk gets wire.
set trunk_spread_limit 0.28
set balance_rounds [expr {[dict size $::clock_leaf_offsets] ? 6 : 2}]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  routed_spread nom "balance round $round"
  set ::clock_stubs {}
  set nets [balance_by_wire clk 0.015 0]
  if {![llength $nets]} break
  puts "trunk balance round $round: [llength $nets] trunks given wire"
  route_again $nets $::clock_stubs
}

# Trunk antennas
# A held trunk gets no diode from the later antenna repairs, which see only regular
# nets. In run R23, 46 trunks broke the met3 side-area ratio at a clock buffer's input
# (up to 10.4 times the limit of 400 without a diode), where a met3 piece reaches the
# buffer before met4 joins it to its driver. A diode beside each such input, on its own
# padding and with every other cell locked, lifts the limit to about 2,900. Only the
# trunks that got a diode are routed again, incrementally: with every trunk routed
# again, the new routes broke the rule elsewhere, and 54, 13, 8 and 5 pins were over the
# ratio in four rounds. The stage stops if a trunk still breaks the rule after five.
source flow/antenna_report.tcl
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set trunk_diodes 0
for {set round 1} {1} {incr round} {
  set report $build/reports/5_clock_route_antenna_$round.rpt
  check_antennas -report_file $report
  set pins [antenna_pins $report]
  puts "trunk antenna round $round: [dict size $pins] pins over the ratio"
  if {![dict size $pins]} break
  if {$round > 5} { error "clock trunks still break the antenna rule after five rounds of diodes" }
  set patched {}
  set diodes {}
  dict for {pin name} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "antenna report names $pin, which is not a pin of the block" }
    set net [$iterm getNet]
    if {[lsearch -exact $trunks $net] < 0} { error "antenna report names $pin on [$net getName], which is not a trunk" }
    set diode [odb::dbInst_create $block $diode_master "clk_trunk_diode_$trunk_diodes"]
    incr trunk_diodes
    lassign [[$iterm getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    dict set patched $net 1
  }
  puts "trunk diodes placed: $trunk_diodes; [dict size $patched] trunks routed again"
  route_again [dict keys $patched] $diodes
}
puts "trunk diodes: $trunk_diodes"

# Minimum area
# Polygons under the layer's minimum area get a piece of wire (flow/trunk_min_area.tcl).
# The pieces come after the antenna rounds, whose routing would remove them, so the
# antenna rule is read once more with them in.
source flow/trunk_min_area.tcl
set area_patches [patch_trunk_min_area $trunks $build/reports/5_clock_route_min_area.rpt]
if {$area_patches} {
  set report $build/reports/5_clock_route_antenna_patched.rpt
  check_antennas -report_file $report
  set pins [antenna_pins $report]
  if {[dict size $pins]} { error "[dict size $pins] trunk pins over the antenna ratio after the minimum-area patches" }
}

# Spread at the leaf inputs on both extractions
# The budget's trunk, region driver and gate lines come to 0.28 ns at ss. A miss found
# after the trunks are held would mean routing them again, so the stage stops here.
set failed {}
foreach extraction {nom max} {
  set spread [routed_spread $extraction final]
  if {$spread > $trunk_spread_limit} { lappend failed [format "%s %.3f ns" $extraction $spread] }
}
if {[llength $failed]} {
  write_db $build/5_clock_route_failed.odb
  error "leaf input spread over $trunk_spread_limit ns at ss: [join $failed {, }]; database for diagnosis: 5_clock_route_failed.odb"
}

# Hold the trunks
# The detailed router rips up and reroutes any regular net, even one whose wire is FIXED
# or dont_touch. A special net keeps its special wires as they are, so every trunk
# becomes special with a copy of its wire as special wires. The regular wire stays
# with it for the global router, which counts it as used capacity, and for the release
# after detailed routing (flow/route.tcl). Its guides are removed, since the detailed
# router reports every held net that keeps them (DRT-0218, guide not connected to the
# design). The trunks' cells are fixed.
foreach obstruction $keepouts { odb::dbObstruction_destroy $obstruction }
puts "macro edge keep-outs removed: [llength $keepouts]"
# Signal keep-outs on the next track beside each long trunk wire (flow/trunk_spacing.tcl)
source flow/trunk_spacing.tcl
trunk_keepouts $trunks $build/clock_trunk_keepouts.txt
set fixed_cells [hold_trunk_nets $trunks]
puts "held clock trunk nets: [llength $trunks], $fixed_cells cells fixed"

write_db $build/5_clock_route.odb
