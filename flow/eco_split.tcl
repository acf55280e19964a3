# Mersey-NSD ECO round, split mode (flow/eco.tcl): repeaters along long routed nets,
# diodes on nets over the antenna ratio
#
# After three repair rounds of run R25, sign-off found 38 pins over the slew limit at ss
# on 14 nets, and 3 nets over the antenna ratio. The slew nets were not short of drive:
# each ended on a buf_8 or larger, but its routed wire ran 1,000 to 1,600 um on met1 and
# met2 round the macros for loads 430 to 450 um away (net40843: 1,029 um to
# u_chan2.u_mem/din0[25], 0.927 ns). Each repair round had put its repeater halfway
# between the driver and the loads' centre, which lay off the route, so the repeaters
# of three rounds stood side by side at the driver. Here the repeaters go along the
# routed path itself (flow/route_split.py): every SPLIT_SEGMENT um of path from the
# driver or the last repeater, each driving all loads beyond it. Each new net can
# follow its piece of the old route, so its length is bounded by the old route's.
#
# The three antenna nets had diodes already, so the routing stage's repair adds none
# (GRT-0243), and a buffer beside the input over the ratio (the repair mode) moved the
# violation to another input of the same net in each round. Here each load input of
# such a net gets diodes beside it, so that the rule holds at whichever input the new
# route leaves the long wire. In the trial on run R25's third round (run R27), one diode
# beside fanout10/A raised the limit of its met4 side area from 8,538 to 10,798, but the
# net's new route brought the ratio from 10,661 to 11,174, still over. So each input
# of a net with at most eight gets three diodes, about 6,800 more of the limit; a net
# with more inputs gets one at each.
#
# Nothing else changes: no sizing and no timing repair, so that the round's routing
# touches as few nets as it can.

set split_segment 300
set split_threshold 0.675
set dbu [$block getDbUnitsPerMicron]
set split_report $build/reports/${step}_split.rpt
set report [open $split_report w]
puts $report "Split ECO round $step on $input: repeaters every $split_segment um along the\
  routed path of each net with a pin over $split_threshold ns of slew at the slow corner"

# The input's routed wires, read by flow/route_split.py
set input_def $build/${step}_split_input.def
write_def $input_def

# Nets with a pin over the threshold
# The SDC's limit is 0.75 ns; the threshold leaves 10% for the new routes.
set_max_transition $split_threshold [current_design]
set slew_report $build/reports/${step}_split_slew.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set slew_file [open $slew_report]
set slew_text [read $slew_file]
close $slew_file
set split_nets {}
set skipped {}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} continue
  # The timing report writes names without the database's escapes.
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL"} { error "$slew_report names $pin, which the timing graph lacks" }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "$slew_report names $pin, which is not a pin of an instance" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "$pin over the slew limit is not connected" }
  set name [$net getName]
  if {[dict exists $split_nets $name] || [dict exists $skipped $name]} continue
  set why ""
  if {[$net getSigType] ne "SIGNAL"} {
    set why "not a signal net"
  } elseif {$name in $trunk_names} {
    set why "a held clock trunk"
  } elseif {[$net isDoNotTouch]} {
    set why "dont_touch"
  } elseif {[llength [$net getBTerms]]} {
    set why "joined to a port"
  } elseif {[$net getWire] eq "NULL"} {
    set why "no routed wire"
  }
  if {$why ne ""} {
    dict set skipped $name $why
    puts $report "skipped $name ($pin, $slew ns): $why"
    continue
  }
  dict set split_nets $name $net
}
puts $report "nets with a pin over $split_threshold ns: [expr {[dict size $split_nets] + [dict size $skipped]}],\
  to split: [dict size $split_nets], skipped: [dict size $skipped]"

# The pins of each net, with their positions
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}
set request_file $build/${step}_split_request.tsv
set request [open $request_file w]
dict for {name net} $split_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    if {$role eq "driver"} { incr drivers }
    puts $request [join [list $name [pin_name $iterm] $role {*}[pin_position $iterm]] \t]
  }
  if {$drivers != 1} { error "net $name has $drivers drivers" }
}
close $request
set plan_file $build/${step}_split_plan.tsv
if {[dict size $split_nets]} {
  puts $report [exec python3 flow/route_split.py $input_def $request_file $plan_file $split_segment]
} else {
  close [open $plan_file w]
}

# Repeaters, the deepest of each net first, so that each one's loads include the inputs
# of the repeaters behind it
set channel [open $plan_file]
set plan [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set repeater_insts {}
set repeater_targets {}
foreach line $plan {
  lassign [split $line \t] id name x y loads children
  set pins {}
  foreach pin [expr {$loads eq "-" ? {} : [split $loads ,]}] {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL"} { error "timing graph has no pin $pin" }
    lappend pins $sta_pin
  }
  foreach child [expr {$children eq "-" ? {} : [split $children ,]}] {
    set sta_pin [sta::find_pin "[[dict get $repeater_insts $child] getName]/A"]
    if {$sta_pin eq "NULL"} { error "timing graph has no input of repeater $child" }
    lappend pins $sta_pin
  }
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
    -buffer_name "eco_split_${step}_$id" -net_name "eco_split_net_${step}_$id"]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} { error "insert_buffer made no repeater $id on $name" }
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set repeater_insts $id $buffer
  dict set repeater_targets $id [list $x $y]
}
puts $report "repeaters: [dict size $repeater_insts] on [dict size $split_nets] nets"

# Diodes beside every load input of each net over the antenna ratio that has diodes
set antenna_report $build/reports/${step}_split_antenna.rpt
check_antennas -report_file $antenna_report
set antenna_nets {}
dict for {pin name} [antenna_pins $antenna_report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$antenna_report names net $name, which the block lacks" }
  dict set antenna_nets $name $net
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes_placed 0
set diode_insts {}
dict for {name net} $antenna_nets {
  set loads {}
  set has_diode 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      set has_diode 1
    } elseif {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {$name in $trunk_names || !$has_diode} {
    # A net without a diode is left to the routing stage's antenna repair.
    puts $report "antenna net $name: [expr {$has_diode ? {a held trunk} : {no diode yet}}], left alone"
    continue
  }
  set per_input [expr {[llength $loads] <= 8 ? 3 : 1}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [pin_position $iterm] x y
    if {[[$inst getMaster] isBlock]} {
      # Three microns out of the macro, across its nearest edge
      set box [$inst getBBox]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - 3 * $dbu}] }
        1 { set x [expr {[$box xMax] + 3 * $dbu}] }
        2 { set y [expr {[$box yMin] - 3 * $dbu}] }
        3 { set y [expr {[$box yMax] + 3 * $dbu}] }
      }
    }
    for {set k 0} {$k < $per_input} {incr k} {
      set diode [odb::dbInst_create $block $diode_master "eco_split_diode_${step}_$diodes_placed"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      dpl::set_padding_inst $diode 1 1
      lappend diode_insts $diode $iterm
      incr diodes_placed
    }
  }
  puts $report "antenna net $name: $per_input diodes beside each of its [llength $loads] load inputs"
}
puts $report "antenna nets: [dict size $antenna_nets], diodes placed: $diodes_placed"

# The repeaters and diodes take legal places now, every other cell locked, so that their
# distance from the planned point can be reported. flow/eco.tcl legalizes again with the
# same cells free, which moves none of them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells_before [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set farthest 0
dict for {id buffer} $repeater_insts {
  lassign [dict get $repeater_targets $id] x y
  set box [$buffer getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 30} { puts $report [format "repeater %s lies %.1f um from its point on the route" [$buffer getName] $distance] }
}
puts $report [format "farthest repeater from its point on the route: %.1f um" $farthest]
set farthest 0
foreach {diode iterm} $diode_insts {
  lassign [pin_position $iterm] x y
  set box [$diode getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts $report [format "farthest diode from its input: %.1f um" $farthest]
close $report
set channel [open $split_report]
puts [read $channel]
close $channel
design_summary "after the split (new nets without parasitics)"
