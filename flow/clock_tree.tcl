# Mersey-NSD planned clock tree: gate copies, taps, trunk and trunk balancing

set clock_tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Row boxes in um, less those under a hard blockage (the notch)
set clock_tree_rows {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set blocked 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
        [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} { set blocked 1 }
  }
  if {$blocked} continue
  lappend clock_tree_rows [list [expr {[$box xMin] / double($clock_tree_dbu)}] [expr {[$box yMin] / double($clock_tree_dbu)}] \
    [expr {[$box xMax] / double($clock_tree_dbu)}] [expr {[$box yMax] / double($clock_tree_dbu)}]]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_tree_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::clock_tree_dbu}]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_tree_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::clock_tree_dbu}]]
}

# Nearest point on a row, 10 um clear of its ends, so that a buffer lands in a channel
# or beside a macro rather than on it.
proc legal_point {x y} {
  set best {}
  set distance 1e12
  foreach row $::clock_tree_rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 30} continue
    set px [expr {min(max($x, $x0 + 10), $x1 - 10)}]
    set py [expr {($y0 + $y1) / 2.0}]
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [list $px $py]
    }
  }
  return $best
}

proc mean_point {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Items are {x y ...}. Halves across the longer side of their extent: at the median
# while there are more than limit items, else at the middle while the extent is over
# span um.
proc split_items {items {limit 0} {span 0}} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $items]
  if {$limit && [llength $items] <= $limit} {
    set low [lindex $sorted 0 $index]
    set middle [expr {($low + [lindex $sorted end $index]) / 2.0}]
    set half 1
    while {[lindex $sorted $half $index] < $middle} { incr half }
  } else {
    set half [expr {[llength $sorted] / 2}]
  }
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc bisect_items {items limit span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $items] <= $limit && ($extent <= $span || [llength $items] == 1)} { return [list $items] }
  set groups {}
  foreach half [split_items $items $limit $span] { lappend groups {*}[bisect_items $half $limit $span] }
  return $groups
}

proc place_instance {inst x y} {
  set master [$inst getMaster]
  set dbu $::clock_tree_dbu
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# A clock buffer at a legal point near (x, y), driven by input, driving a new net;
# returns that net. A net never takes an instance's name, since Verilog readers refuse
# a wire and a cell of one name.
proc clock_buffer {cell name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_instance $inst {*}[legal_point $x $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters every clock_tree_spacing um on an L from one point to another. Of the two
# L shapes, the one whose repeaters move least to reach a row is taken, which keeps
# the run in a channel rather than across a macro.
proc trunk_run {clock net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::clock_tree_spacing)) - 1}]
  if {$count < 1} { return $net }
  set best {}
  set best_shift 1e12
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set points {}
    set shift 0.0
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1.0)}]
      lassign $corner cx cy
      set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 0}]
        set point [list [expr {$x0 + ($cx - $x0) * $fraction}] [expr {$y0 + ($cy - $y0) * $fraction}]]
      } else {
        set rest [expr {$length - $first}]
        set fraction [expr {$rest > 0 ? ($along - $first) / $rest : 0}]
        set point [list [expr {$cx + ($x1 - $cx) * $fraction}] [expr {$cy + ($y1 - $cy) * $fraction}]]
      }
      set legal [legal_point {*}$point]
      set shift [expr {$shift + abs([lindex $legal 0] - [lindex $point 0]) + abs([lindex $legal 1] - [lindex $point 1])}]
      lappend points $legal
    }
    if {$shift < $best_shift} {
      set best_shift $shift
      set best $points
    }
  }
  foreach point $best {
    set net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${clock}_trunk_[incr ::clock_tree_serial] {*}$point $net]
  }
  return $net
}

# Leaves are {x y tap}. Every branch point gets a clkbuf_16 at the mean of its leaves,
# and drives up to four branches, each a run of repeaters to the next branch point or
# to a tap.
proc trunk_branch {clock leaves net from} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] x y tap
    set net [trunk_run $clock $net $from [list $x $y]]
    [$tap findITerm A] connect $net
    return
  }
  set point [legal_point {*}[mean_point $leaves]]
  set net [trunk_run $clock $net $from $point]
  set net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${clock}_trunk_[incr ::clock_tree_serial] {*}$point $net]
  set groups {}
  foreach half [split_items $leaves] {
    if {[llength $half] > 1} {
      lappend groups {*}[split_items $half]
    } elseif {[llength $half]} {
      lappend groups $half
    }
  }
  foreach group $groups { trunk_branch $clock $group $net $point }
}

# The root beside the port: 12 um inside the edge, and across the port at the middle of
# the channel between the macros on either side, if there is one.
proc root_point {port} {
  set block [ord::get_db_block]
  set dbu $::clock_tree_dbu
  set pin [[$block findBTerm $port] getBBox]
  set die [$block getDieArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set across_x [expr {[$pin xMin] <= [$die xMin] || [$pin xMax] >= [$die xMax]}]
  if {[$pin xMin] <= [$die xMin]} { set x [expr {$x + 12}] }
  if {[$pin xMax] >= [$die xMax]} { set x [expr {$x - 12}] }
  if {[$pin yMin] <= [$die yMin]} { set y [expr {$y + 12}] }
  if {[$pin yMax] >= [$die yMax]} { set y [expr {$y - 12}] }
  set low -1e12
  set high 1e12
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$across_x} {
      if {$x1 / $dbu < $x - 12 || $x0 / $dbu > $x + 1000} continue
      lassign [list [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]] lower upper
      set along $y
    } else {
      if {$y1 / $dbu < $y - 12 || $y0 / $dbu > $y + 1000} continue
      lassign [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]] lower upper
      set along $x
    }
    if {$upper <= $along} { set low [expr {max($low, $upper)}] }
    if {$lower >= $along} { set high [expr {min($high, $lower)}] }
    if {$lower < $along && $upper > $along} { set inside 1 }
  }
  if {!$inside && $low > -1e12 && $high < 1e12} {
    if {$across_x} { set y [expr {($low + $high) / 2.0}] } else { set x [expr {($low + $high) / 2.0}] }
  }
  return [list $x $y]
}

# Clock cells below a net, down to the register and macro clock pins: {sinks cells}.
# The tree builder's dummy loads, whose outputs are open, are neither.
proc clock_fanout {net} {
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {__clk(buf|dlybuf4s[0-9]+|inv)_|__s?dlclkp_} [$master getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend cells $inst
    lassign [clock_fanout [$output getNet]] below_sinks below_cells
    lappend sinks {*}$below_sinks
    lappend cells {*}$below_cells
  }
  return [list $sinks $cells]
}

# Latest late arrival at the slow corner among the sinks of every tap, by tap name, as
# the skew check reads it. The late derate on an SRAM clock pin is larger than on a
# register's, so a midway arrival would put the macros 0.3 ns early here.
proc tap_latest {clock} {
  set latest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${clock}_(gate_|macro_)?tap_" [$inst getName]]} continue
    set time -1.0
    foreach sink [lindex [clock_fanout [[$inst getFirstOutput] getNet]] 0] {
      set arrival [pin_arrival $sink]
      if {[string is double -strict $arrival] && $arrival < 1e6} { set time [expr {max($time, $arrival * 1e-9)}] }
    }
    if {$time > 0} { dict set latest [$inst getName] $time }
  }
  return $latest
}

# Least delay that every tap below a trunk load still lacks
proc trunk_need {clock inst needs} {
  set name [$inst getName]
  if {[dict exists $needs $name]} { return [dict get $needs $name] }
  set need 1.0
  if {[regexp "^${clock}_(trunk|pad)_" $name]} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set need [expr {min($need, [trunk_need $clock [$iterm getInst] $needs])}] }
    }
  }
  return $need
}

# Top down from the root, each load of a trunk net gets a chain of delay cells ahead of
# it for the part of the need that all taps below it share, less what the chains above
# already give. Counts are rounded down, so that no tap is passed. Steps are
# {cell delay} at the slow corner, largest first.
proc pad_trunk_net {clock net needs given steps round} {
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set need [expr {[trunk_need $clock $inst $needs] - $given}]
    set below $given
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set location [instance_center $inst]
    foreach {cell delay} $steps {
      set count [expr {max(0, int($need / $delay))}]
      for {set link 0} {$link < $count} {incr link} {
        set name ${clock}_pad_${round}_[incr ::clock_tree_serial]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location -buffer_name $name -net_name ${name}_net]
        set load [get_pins -of_objects $buffer -filter "direction == input"]
        incr added
      }
      set need [expr {$need - $count * $delay}]
      set below [expr {$below + $count * $delay}]
    }
    if {[regexp "^${clock}_(trunk|pad)_" [$inst getName]]} {
      incr added [pad_trunk_net $clock [[$inst getFirstOutput] getNet] $needs $below $steps $round]
    }
  }
  return $added
}

proc balance_trunk {clock steps round} {
  set latest [tap_latest $clock]
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set needs [dict map {name time} $latest { expr {$target - $time} }]
  set root [[ord::get_db_block] findInst ${clock}_root]
  return [pad_trunk_net $clock [[$root getFirstOutput] getNet] $needs 0.0 $steps $round]
}

# Late arrival at a clock pin, in ns
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Tries each master on an instance and keeps the one whose probe pin comes closest to
# need ns later than now without passing it by more than 0.02 ns; returns what is left
# of the need. A resize drops the estimated parasitics of the instance's nets until
# they are estimated again (12 s here), which reads about 0.1 ns early, so the start
# is read after a resize and back, the same way as every trial.
proc closest_master {inst masters probe need} {
  set original [[$inst getMaster] getName]
  replace_cell [$inst getName] [lindex [lsearch -all -inline -not -exact $masters $original] 0]
  replace_cell [$inst getName] $original
  set start [pin_arrival $probe]
  set best $original
  set best_gap $need
  foreach master $masters {
    if {$master eq [[$inst getMaster] getName]} continue
    replace_cell [$inst getName] $master
    set gap [expr {$need - ([pin_arrival $probe] - $start)}]
    if {$gap > -0.02 && abs($gap) < abs($best_gap)} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell [$inst getName] $best
  return $best_gap
}

# Gate copies below a gate tap, each with the late arrival at one of its registers:
# {latest {copy probe time} ...}
proc tap_copies {tap} {
  set copies {}
  set latest -1e9
  foreach cell [lindex [clock_fanout [[$tap getFirstOutput] getNet]] 1] {
    if {![regexp {__s?dlclkp_} [[$cell getMaster] getName]]} continue
    set probe {}
    foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set probe $iterm }
    }
    if {$probe eq ""} continue
    set time [pin_arrival $probe]
    lappend copies [list $cell $probe $time]
    set latest [expr {max($latest, $time)}]
  }
  return [list $latest {*}$copies]
}

# A gate copy with a few registers is faster than one with a full group. Within each
# gate tap, a copy 0.1 ns or more ahead of the latest gets a delay cell ahead of its
# clock pin, chosen from the ladder. A weaker gate would do the same but breaks the
# clock-pin slew at tt. The cells are all inserted before any is resized, since
# insertion needs the parasitics estimated afresh after a resize (EST-0104).
#
# A delay cell must not share a net with gate copies, since a net that drives a delay
# cell is a trunk and is held, which fixes its loads. So the delay cell takes the copy
# off its leaf net and is driven from the net ahead of the leaf buffer, in place of
# that buffer. When every load of a leaf net needs a delay, or the leaf net is the
# tap's own, the cells go on the leaf net itself.
proc delay_gate_copies {clock ladder} {
  set block [ord::get_db_block]

  # Early copies by leaf net
  set early {}
  foreach tap [$block getInsts] {
    if {![regexp "^${clock}_gate_tap_" [$tap getName]]} continue
    set copies [lassign [tap_copies $tap] latest]
    foreach copy $copies {
      lassign $copy cell probe time
      if {$latest - $time < 0.1} continue
      set clock_pin {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_pin $iterm }
      }
      dict lappend early [$clock_pin getNet] [list $clock_pin $probe $time [expr {$latest - $time}]]
    }
  }

  # Delay cells on leaf nets, then on branches of their own
  set inline {}
  set branches {}
  dict for {leaf copies} $early {
    set loads 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {$loads > [llength $copies] && ![regexp "^${clock}_" [$leaf_buffer getName]]} {
      set parent [[$leaf_buffer findITerm A] getNet]
      foreach copy $copies { lappend branches [list $parent {*}$copy] }
    } else {
      lappend inline {*}$copies
    }
  }
  set delays {}
  foreach copy $inline {
    lassign $copy clock_pin probe time need
    set cell [$clock_pin getInst]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -location [instance_center $cell] \
      -load_pins [get_pins [$cell getName]/[[$clock_pin getMTerm] getName]] \
      -buffer_name ${clock}_gate_delay_[incr ::clock_tree_serial] -net_name ${clock}_gate_delay_${::clock_tree_serial}_net]
    lappend delays [list [get_full_name $buffer] $probe $time $need]
  }
  foreach branch $branches {
    lassign $branch parent clock_pin probe time need
    set name ${clock}_gate_delay_[incr ::clock_tree_serial]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] $name]
    place_instance $buffer {*}[instance_center [$clock_pin getInst]]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    lappend delays [list $name $probe $time $need]
  }
  estimate_parasitics -placement

  foreach delay $delays {
    lassign $delay name probe time need
    closest_master [$block findInst $name] $ladder $probe [expr {$need - ([pin_arrival $probe] - $time)}]
  }
  puts "gate copies, $clock: [llength $delays] delayed, [llength $branches] of them from the net ahead of the leaf buffer"
}

# What the chains leave, below the smallest step, is taken up by the tap itself: of
# the ladder, each tap keeps the cell that brings its latest register closest to the
# target, tried on the timer.
proc trim_taps {clock ladder} {
  set latest [tap_latest $clock]
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set block [ord::get_db_block]
  set trimmed 0
  dict for {name time} $latest {
    set need [expr {($target - $time) * 1e9}]
    if {$need < 0.02} continue
    set tap [$block findInst $name]
    set probe {}
    set probe_time -1e9
    foreach sink [lindex [clock_fanout [[$tap getFirstOutput] getNet]] 0] {
      set arrival [pin_arrival $sink]
      if {$arrival > $probe_time} {
        set probe $sink
        set probe_time $arrival
      }
    }
    set master [[$tap getMaster] getName]
    closest_master $tap $ladder $probe $need
    if {[[$tap getMaster] getName] ne $master} { incr trimmed }
  }
  return $trimmed
}

# A copy of a clock gate with the same input nets and a new output net; returns it.
proc copy_gate {gate name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$copy getFirstOutput] connect $output
  return $copy
}

# A tap at the mean of its sinks ({x y iterm}), driving them; returns {x y tap}.
proc clock_tap {cell name sinks} {
  set block [ord::get_db_block]
  lassign [legal_point {*}[mean_point $sinks]] x y
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_instance $tap $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $x $y $tap]
}

# Gate copies, taps, root and trunk of one clock. The registers behind the port, gated
# or not, are split into regions of at most region_limit registers and region_span um.
# Each gate's registers are split into groups of at most gate_limit registers and
# gate_span um, and each group gets its own copy of the gate at its middle (the gate
# itself takes the first group). A copy belongs to the region of most of its
# registers. Each region gets a tap for its free registers and one for its gates, and
# every macro clock pin a tap of its own. Returns the tap output nets.
proc plant_clock {clock region_limit region_span gate_limit gate_span} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  $port_net setSigType CLOCK

  # Registers behind the port
  set registers {}
  set macro_pins {}
  set gated {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
    } elseif {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      dict set gate_clock_pin $inst [[$iterm getMTerm] getName]
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lappend registers [list {*}[instance_center [$load getInst]] $load $inst]
        dict lappend gated $inst [lindex $registers end]
      }
    } else {
      lappend registers [list {*}[instance_center $inst] $iterm {}]
    }
  }
  set regions [bisect_items $registers $region_limit $region_span]
  set region_index 0
  foreach region $regions {
    incr region_index
    foreach item $region { dict set region_of [lindex $item 2] $region_index }
  }

  # Gate copies
  set copies 0
  set gate_pins {}
  dict for {gate items} $gated {
    set first 1
    foreach group [bisect_items $items $gate_limit $gate_span] {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set copy [copy_gate $gate [$gate getName]_copy[incr copies]]
        set output [[$copy getFirstOutput] getNet]
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $output
        }
      }
      place_instance $copy {*}[legal_point {*}[mean_point $group]]
      set votes {}
      foreach item $group { dict incr votes [dict get $region_of [lindex $item 2]] }
      set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      dict lappend gate_pins $region [list {*}[instance_center $copy] [$copy findITerm [dict get $gate_clock_pin $gate]]]
    }
  }
  puts "$clock: [llength $registers] registers in [llength $regions] regions, [dict size $gated] gates and $copies copies"

  # Register taps
  set leaves {}
  set region_index 0
  foreach region $regions {
    incr region_index
    set free {}
    foreach item $region {
      if {[lindex $item 3] eq ""} { lappend free $item }
    }
    if {[llength $free]} {
      lappend leaves [clock_tap sky130_fd_sc_hd__clkbuf_16 ${clock}_tap_$region_index $free]
    }
    if {[dict exists $gate_pins $region_index]} {
      lappend leaves [clock_tap sky130_fd_sc_hd__clkbuf_16 ${clock}_gate_tap_$region_index [dict get $gate_pins $region_index]]
    }
  }

  # Macro taps, 10 um out from the pin's edge of the macro
  set macro_index 0
  foreach iterm $macro_pins {
    lassign [pin_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set edges [list \
      [expr {abs($x - [$box xMin] / $::clock_tree_dbu)}] -10 0 \
      [expr {abs($x - [$box xMax] / $::clock_tree_dbu)}] 10 0 \
      [expr {abs($y - [$box yMin] / $::clock_tree_dbu)}] 0 -10 \
      [expr {abs($y - [$box yMax] / $::clock_tree_dbu)}] 0 10]
    set nearest 1e12
    foreach {distance dx dy} $edges {
      if {$distance < $nearest} {
        set nearest $distance
        set offset [list $dx $dy]
      }
    }
    set point [list [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}] $iterm]
    lappend leaves [clock_tap sky130_fd_sc_hd__clkbuf_8 ${clock}_macro_tap_[incr macro_index] [list $point]]
  }

  # Root and trunk
  set root_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${clock}_root {*}[root_point $clock] $port_net]
  set root [$block findInst ${clock}_root]
  trunk_branch $clock $leaves $root_net [instance_center $root]
  puts "$clock: [llength $leaves] taps, $::clock_tree_serial trunk buffers so far"

  set tap_nets {}
  foreach leaf $leaves {
    set tap [lindex $leaf 2]
    if {![regexp {_macro_tap_} [$tap getName]]} { lappend tap_nets [[[$tap getFirstOutput] getNet] getName] }
  }
  return $tap_nets
}
