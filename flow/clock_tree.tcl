# Mersey-NSD clock tree: root, equal-depth trunk, region drivers, gates and leaves in load classes

source flow/clock_nets.tcl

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

# Macro and notch boxes in um
set clock_tree_obstacles {}
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
}
foreach box $boxes {
  lappend clock_tree_obstacles [list [expr {[$box xMin] / double($clock_tree_dbu)}] [expr {[$box yMin] / double($clock_tree_dbu)}] \
    [expr {[$box xMax] / double($clock_tree_dbu)}] [expr {[$box yMax] / double($clock_tree_dbu)}]]
}

# Wire and pins in fF
# The wire is 0.156 fF per um of rectilinear spanning tree, fitted on R28's 1,676 routed
# gate nets, so the classes are picked on what routing will give rather than on the
# placement estimate (met3 at 0.215 fF/um).
set clock_wire_ff 0.156
set clock_stub_wire_ff 0.156
set clock_stubs {}
set clock_pin_ff {register 1.85 macro 6.89}
foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 sdlclkp_4 sdlclkp_2} {
  set pin [expr {[string match sdl* $cell] ? "CLK" : "A"}]
  dict set clock_pin_ff sky130_fd_sc_hd__$cell \
    [expr {[get_property [lindex [get_lib_pins */sky130_fd_sc_hd__$cell/$pin] 0] capacitance] * 1e3}]
}

# Load classes: cell, least and most net load in fF
# Within a class a level's delay stays within about 25 ps (buffers) and 38 ps (gates)
# at ss. A net between classes is given wire up to the next one. sdlclkp_1 is left
# out: its slow edge moves the leaf below it by 16.5 ps per fF at ss.
set buffer_classes {sky130_fd_sc_hd__clkbuf_4 25 31 sky130_fd_sc_hd__clkbuf_8 48 60 sky130_fd_sc_hd__clkbuf_16 80 100}
set gate_classes {sky130_fd_sc_hd__sdlclkp_2 28 32 sky130_fd_sc_hd__sdlclkp_4 40 45}

proc load_class {classes load} {
  foreach {cell least most} $classes {
    if {$load <= $most} { return [list $cell [expr {max($load, $least)}]] }
  }
  return [list $cell $load]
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

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Halves at the median across the longer side of the items' extent
proc split_items {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Rectilinear spanning tree over points, in um (Prim)
proc spanning_length {points} {
  if {[llength $points] < 2} { return 0.0 }
  set rest [lrange $points 1 end]
  set nearest [lmap point $rest { distance $point [lindex $points 0] }]
  set total 0.0
  while {[llength $rest]} {
    set index 0
    set best 0
    foreach value $nearest {
      if {$value < [lindex $nearest $best]} { set best $index }
      incr index
    }
    set total [expr {$total + [lindex $nearest $best]}]
    set point [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    set nearest [lreplace $nearest $best $best]
    set nearest [lmap other $rest value $nearest { expr {min($value, [distance $other $point])} }]
  }
  return $total
}

# Items are {x y fF ...}; the load of a driver at their mean, pins and wire
proc net_load {items} {
  set pins 0.0
  foreach item $items { set pins [expr {$pins + [lindex $item 2]}] }
  return [expr {$pins + $::clock_wire_ff * [spanning_length [list [mean_point $items] {*}$items]]}]
}

# Items halved until a driver at the middle of each part carries at most limit fF
proc cluster_items {items limit} {
  if {[llength $items] == 1 || [net_load $items] <= $limit} { return [list $items] }
  set parts {}
  foreach half [split_items $items] { lappend parts {*}[cluster_items $half $limit] }
  return $parts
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

# A driver of the given cell at the middle of its loads ({x y fF iterm}), which are
# moved onto its output net; returns the instance.
proc clock_driver {cell name loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  place_instance $inst {*}[legal_point {*}[mean_point $loads]]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Wire up to a class
# A net short of its class gets a diode_2 placed so far from the net's nearest pin that
# the route to it adds the missing load. The diode only gives the router a pin to reach;
# its own 1 fF is part of the load. Of the four directions from the driver, the one whose
# legal point comes closest to the wanted length is taken. The length is counted at
# clock_stub_wire_ff, the capacitance per um of the parasitics that the stage times
# with. The global router joins a stub to the nearest point of its net and does not see
# the macros' met3 and met4 as full, so the box between a candidate point and the net's
# nearest cell pin, widened by clock_stub_clearance, must stay clear of every macro and the
# notch. In run R40 two balance rounds broke that rule (stubs in the first row under a
# macro's edge, and stubs on a macro's far side reached only round its corner), and the
# router took three trunks over the macros (16 and 58 shorts after 20 rounds). Returns
# the length added, um.
set clock_stub_clearance 5.0

proc box_clear {from to margin} {
  set x0 [expr {min([lindex $from 0], [lindex $to 0]) - $margin}]
  set x1 [expr {max([lindex $from 0], [lindex $to 0]) + $margin}]
  set y0 [expr {min([lindex $from 1], [lindex $to 1]) - $margin}]
  set y1 [expr {max([lindex $from 1], [lindex $to 1]) + $margin}]
  foreach box $::clock_tree_obstacles {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} { return 0 }
  }
  return 1
}

proc add_stub {net fF} {
  set length [expr {$fF / $::clock_stub_wire_ff}]
  if {$length < 5} { return 0.0 }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { lappend pins [pin_center $iterm] }
  }
  set start [instance_center [[$net getFirstOutput] getInst]]
  set best {}
  set best_gap 1e12
  foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
    set point [legal_point [expr {[lindex $start 0] + $dx * $length}] [expr {[lindex $start 1] + $dy * $length}]]
    set nearest [lindex [lsort -real -index 0 [lmap pin $pins { list [distance $pin $point] $pin }]] 0]
    lassign $nearest reach pin
    if {![box_clear $pin $point $::clock_stub_clearance]} continue
    if {abs($reach - $length) < $best_gap} {
      set best_gap [expr {abs($reach - $length)}]
      set best [list $point $reach]
    }
  }
  if {![llength $best]} { return 0.0 }
  lassign $best point reach
  set block [ord::get_db_block]
  set stub [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] \
    clock_stub_[incr ::clock_tree_serial]]
  place_instance $stub {*}$point
  [$stub findITerm DIODE] connect $net
  lappend ::clock_stubs $stub
  return $reach
}

# Repeaters on an L from one point to another, count of them evenly along it. Of the
# two L shapes, the one whose repeaters move least to reach a row is taken, which keeps
# the run in a channel rather than across a macro.
proc trunk_run {clock net from to count} {
  if {$count < 1} { return $net }
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best {}
  set best_shift 1e12
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set points {}
    set shift 0.0
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {$length * $step / ($count + 1.0)}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 0}]
        set point [list [expr {$x0 + ($cx - $x0) * $fraction}] [expr {$y0 + ($cy - $y0) * $fraction}]]
      } else {
        set rest [expr {$length - $first}]
        set fraction [expr {$rest > 0 ? ($along - $first) / $rest : 0}]
        set point [list [expr {$cx + ($x1 - $cx) * $fraction}] [expr {$cy + ($y1 - $cy) * $fraction}]]
      }
      set legal [legal_point {*}$point]
      set shift [expr {$shift + [distance $legal $point]}]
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

# Trunk plan
# Drivers are {x y inst}. A node is {x y children} with drivers as leaves. Each branch
# point drives up to four branches, halved twice across the longer side, and stands at
# the middle of its branches' own points, so that the planned branch lengths match.
proc trunk_plan {drivers} {
  if {[llength $drivers] == 1} { return [list {*}[lrange [lindex $drivers 0] 0 1] {} [lindex $drivers 0 2]] }
  set children {}
  foreach half [split_items $drivers] {
    if {[llength $half] > 1} {
      foreach quarter [split_items $half] {
        if {[llength $quarter]} { lappend children [trunk_plan $quarter] }
      }
    } elseif {[llength $half]} {
      lappend children [trunk_plan $half]
    }
  }
  set xs [lmap child $children { lindex $child 0 }]
  set ys [lmap child $children { lindex $child 1 }]
  set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  return [list {*}[legal_point {*}$middle] $children {}]
}

proc run_repeaters {from to} {
  return [expr {max(0, int(ceil([distance $from $to] / $::clock_tree_spacing)) - 1)}]
}

# Trunk buffers from a node's input to its drivers, on its deepest path
proc trunk_depth {node} {
  lassign $node x y children
  if {![llength $children]} { return 0 }
  set depth 0
  foreach child $children {
    set depth [expr {max($depth, [run_repeaters [list $x $y] [lrange $child 0 1]] + [trunk_depth $child])}]
  }
  return [expr {$depth + 1}]
}

# Every path gets exactly depth buffers from net to the drivers: a run shorter than the
# deepest one at its level gets more repeaters, as short stages.
proc trunk_build {clock node net from depth} {
  lassign $node x y children driver
  set net [trunk_run $clock $net $from [list $x $y] [expr {$depth - [trunk_depth $node]}]]
  if {![llength $children]} {
    [$driver findITerm A] connect $net
    return
  }
  set net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${clock}_trunk_[incr ::clock_tree_serial] $x $y $net]
  foreach child $children { trunk_build $clock $child $net [list $x $y] [expr {[trunk_depth $node] - 1}] }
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

# An always-open gate: GATE tied high by a conb_1 beside it, SCE on the scan enable of
# the nearest gate of the RTL.
proc open_gate {name point rtl_gates} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4] $name]
  place_instance $gate {*}$point
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  place_instance $tie {*}$point
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm HI] connect $high
  [$gate findITerm GATE] connect $high
  set nearest {}
  set best 1e12
  foreach rtl $rtl_gates {
    set gap [distance [instance_center $rtl] $point]
    if {$gap < $best} {
      set best $gap
      set nearest $rtl
    }
  }
  [$gate findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$gate findITerm GCLK] connect $output
  return $gate
}

# Net short of a class's least load, fF, and what it was
proc class_stub {net target load} {
  if {$target - $load < 1.0} { return 0.0 }
  add_stub $net [expr {$target - $load}]
  return [expr {$target - $load}]
}

# The tree of one clock
# Sinks are grouped by enable (the RTL gate, or none) and by region_side um square.
# Groups of fewer than 8 sinks join the nearest group of their enable. Each group is
# halved into leaf nets of at most 100 fF, each with a leaf buffer; the leaf buffers of
# a group into gate nets of at most 45 fF, each with its own copy of the gate (the RTL
# gate takes the first, free sinks get an always-open gate); the gates of a region into
# region nets of at most 100 fF, each with a region driver. The trunk runs from the
# root to the region drivers. A clock without gates (pclk) has its leaf buffers on the
# region nets. Returns counts by level.
proc plant_clock {clock region_side} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  $port_net setSigType CLOCK
  set pins $::clock_pin_ff

  # Sinks by enable
  set sinks {}
  set rtl_gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend sinks {} [list {*}[pin_center $iterm] [dict get $pins macro] $iterm]
    } elseif {[clock_gate_master $master]} {
      lappend rtl_gates $inst
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set kind [expr {[[[$load getInst] getMaster] isBlock] ? "macro" : "register"}]
        dict lappend sinks $inst [list {*}[pin_center $load] [dict get $pins $kind] $load]
      }
    } else {
      dict lappend sinks {} [list {*}[pin_center $iterm] [dict get $pins register] $iterm]
    }
  }

  # Groups by enable and region, small ones merged
  set groups {}
  dict for {enable items} $sinks {
    foreach item $items {
      set region [list [expr {int([lindex $item 0] / $region_side)}] [expr {int([lindex $item 1] / $region_side)}]]
      dict lappend groups [list $enable $region] $item
    }
  }
  set merged 0
  foreach key [dict keys $groups] {
    set items [dict get $groups $key]
    if {[llength $items] >= 8} continue
    set centre [mean_point $items]
    set target {}
    set best 1e12
    dict for {other members} $groups {
      if {$other eq $key || [lindex $other 0] ne [lindex $key 0] || [llength $members] < 8} continue
      set gap [distance [mean_point $members] $centre]
      if {$gap < $best} {
        set best $gap
        set target $other
      }
    }
    if {$target eq ""} continue
    dict lappend groups $target {*}$items
    dict unset groups $key
    incr merged
  }

  # Leaves, gates and region drivers
  set serial 0
  set copies 0
  set region_gates {}
  set padded {leaf 0 gate 0 region 0}
  set padding {leaf 0.0 gate 0.0 region 0.0}
  set first_use {}
  dict for {key items} $groups {
    lassign $key enable region
    set leaves {}
    foreach cluster [cluster_items $items 100.0] {
      lassign [load_class $::buffer_classes [net_load $cluster]] cell target
      set leaf [clock_driver $cell ${clock}_leaf_[incr serial] $cluster]
      set load [net_load $cluster]
      if {[class_stub [[$leaf findITerm X] getNet] $target $load] > 0} {
        dict incr padded leaf
        dict set padding leaf [expr {[dict get $padding leaf] + $target - $load}]
      }
      lappend leaves [list {*}[instance_center $leaf] [dict get $pins $cell] [$leaf findITerm A]]
    }
    if {![llength $rtl_gates]} {
      dict lappend region_gates $region {*}$leaves
      continue
    }
    foreach cluster [cluster_items $leaves 45.0] {
      set load [net_load $cluster]
      lassign [load_class $::gate_classes $load] cell target
      set point [legal_point {*}[mean_point $cluster]]
      if {$enable eq ""} {
        set gate [open_gate ${clock}_open_gate_[incr serial] $point $rtl_gates]
      } elseif {![dict exists $first_use $enable]} {
        dict set first_use $enable 1
        set gate $enable
        place_instance $gate {*}$point
      } else {
        set gate [copy_gate $enable [$enable getName]_copy[incr copies]]
        place_instance $gate {*}$point
      }
      $gate swapMaster [[ord::get_db] findMaster $cell]
      set net [[$gate findITerm GCLK] getNet]
      $net setSigType CLOCK
      foreach leaf $cluster {
        set iterm [lindex $leaf 3]
        $iterm disconnect
        $iterm connect $net
      }
      if {[class_stub $net $target $load] > 0} {
        dict incr padded gate
        dict set padding gate [expr {[dict get $padding gate] + $target - $load}]
      }
      dict lappend region_gates $region [list {*}$point [dict get $pins $cell] [$gate findITerm CLK]]
    }
  }
  set drivers {}
  dict for {region gates} $region_gates {
    foreach cluster [cluster_items $gates 100.0] {
      set load [net_load $cluster]
      lassign [load_class $::buffer_classes $load] cell target
      set driver [clock_driver $cell ${clock}_region_[incr serial] $cluster]
      if {[class_stub [[$driver findITerm X] getNet] $target $load] > 0} {
        dict incr padded region
        dict set padding region [expr {[dict get $padding region] + $target - $load}]
      }
      lappend drivers [list {*}[instance_center $driver] $driver]
    }
  }
  dict for {level count} $padded {
    puts [format "%s: %d %s nets given wire to their class, %.2f pF" $clock $count $level [expr {[dict get $padding $level] / 1e3}]]
  }

  # Root and trunk
  set root_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${clock}_root {*}[root_point $clock] $port_net]
  set root [$block findInst ${clock}_root]
  set plan [trunk_plan $drivers]
  set depth [expr {[trunk_depth $plan] + [run_repeaters [instance_center $root] [lrange $plan 0 1]]}]
  set before $::clock_tree_serial
  trunk_build $clock $plan $root_net [instance_center $root] $depth
  puts "$clock: [dict size $groups] groups ($merged small ones merged), [llength $drivers] region drivers, $depth trunk buffers on every path"
  return [list groups [dict size $groups] drivers [llength $drivers] depth $depth]
}

# Clock cells of the tree below a net, as {inst parent} from the top; leaf buffers end it.
proc tree_cells {net parent} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {!([clock_cell_master $master] || ([clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"))} continue
    lappend cells [list $inst $parent]
    if {[regexp {_leaf_[0-9]+$} [$inst getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} { lappend cells {*}[tree_cells $output $inst] }
  }
  return $cells
}

# Late arrival in ns at an instance's clock input
proc input_arrival {inst} {
  set pin [expr {[clock_gate_master [$inst getMaster]] ? "CLK" : "A"}]
  set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { error "[$inst getName] has no clock arrival" }
  return $value
}

# Coupling offsets of the leaves (ns by leaf name), which the trunk stage sets from
# flow/clock_leaf_offsets.tsv: what the signals' coupling adds to each leaf after
# detailed routing, less its mean. Empty elsewhere, and then every arrival is as timed.
set ::clock_leaf_offsets {}
proc leaf_offset {leaf} {
  set name [$leaf getName]
  return [expr {[dict exists $::clock_leaf_offsets $name] ? [dict get $::clock_leaf_offsets $name] : 0.0}]
}

# Arrivals at the leaf buffers' inputs, with their offsets: {leaf arrival ...}
proc leaf_arrivals {clock} {
  set root [[ord::get_db_block] findInst ${clock}_root]
  set arrivals {}
  foreach cell [tree_cells [[$root getFirstOutput] getNet] $root] {
    set inst [lindex $cell 0]
    if {[regexp {_leaf_[0-9]+$} [$inst getName]]} { dict set arrivals $inst [expr {[input_arrival $inst] + [leaf_offset $inst]}] }
  }
  return $arrivals
}

proc leaf_spread {clock label} {
  set arrivals [leaf_arrivals $clock]
  set values [dict values $arrivals]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  puts [format "%s: %s, %d leaf inputs, %.3f to %.3f ns, spread %.3f ns" $clock $label [llength $values] $early $late \
    [expr {$late - $early}]]
  return [expr {$late - $early}]
}

# Latest late arrival at the registers and macro pins of each leaf buffer, as the skew
# check reads them: {leaf arrival ...}
proc leaf_latest {clock} {
  set latest {}
  foreach leaf [dict keys [leaf_arrivals $clock]] {
    set time -1.0
    foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm X] getNet] getName]]] {
      if {[get_property $pin direction] ne "input" || [regexp {__diode} [get_property [$pin instance] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set time [expr {max($time, $arrival)}] }
    }
    if {$time < 0} { error "[$leaf getName] clocks no sink" }
    dict set latest $leaf [expr {$time + [leaf_offset $leaf]}]
  }
  return $latest
}

proc sink_spread {clock label} {
  set values [dict values [leaf_latest $clock]]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  puts [format "%s: %s, latest sink of each of %d leaves, %.3f to %.3f ns, spread %.3f ns" $clock $label [llength $values] \
    $early $late [expr {$late - $early}]]
  return [expr {$late - $early}]
}

# Balance by wire
# Each leaf needs the latest arrival at any sink less that of its own latest sink. Top
# down, every trunk buffer, region driver, gate and leaf buffer gets wire on its output
# net for the part of the need that all leaves below it share, less what its parents
# already give. That net drives only its own branch, so the wire delays nothing else.
# The delay per fF is the cell's at ss with the stage below it. A round gives 70% of
# the need, at most the limit below, which keeps a leaf within about its class, and the
# next round takes the rest. Given in full, the early leaves overshot: the wire's
# resistance and the slower edge into the next stage add to the cell's own delay, and
# the latest arrival rose by 0.1 ns a round while the spread stayed at 0.23 ns. Without leaf_wire the leaf nets get none and their need goes to the gate
# above. Returns the nets given wire.
set clock_delay_per_ff {sky130_fd_sc_hd__clkbuf_16 1.6 sky130_fd_sc_hd__clkbuf_8 2.6 sky130_fd_sc_hd__clkbuf_4 4.8
  sky130_fd_sc_hd__sdlclkp_4 5.0 sky130_fd_sc_hd__sdlclkp_2 8.0}
set clock_stub_limit {sky130_fd_sc_hd__clkbuf_16 120 sky130_fd_sc_hd__clkbuf_8 30 sky130_fd_sc_hd__clkbuf_4 15
  sky130_fd_sc_hd__sdlclkp_4 10 sky130_fd_sc_hd__sdlclkp_2 10}
set clock_leaf_stub_limit {sky130_fd_sc_hd__clkbuf_16 15 sky130_fd_sc_hd__clkbuf_8 8 sky130_fd_sc_hd__clkbuf_4 4}

proc balance_by_wire {clock least leaf_wire} {
  set root [[ord::get_db_block] findInst ${clock}_root]
  set cells [tree_cells [[$root getFirstOutput] getNet] $root]
  set arrivals [leaf_latest $clock]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

  # Least need below each cell, from the leaves up
  set need {}
  foreach cell [lreverse $cells] {
    lassign $cell inst parent
    if {[dict exists $arrivals $inst]} { dict set need $inst [expr {$latest - [dict get $arrivals $inst]}] }
    if {![dict exists $need $inst]} continue
    set value [dict get $need $inst]
    dict set need $parent [expr {[dict exists $need $parent] ? min([dict get $need $parent], $value) : $value}]
  }

  set nets {}
  foreach cell $cells {
    lassign $cell inst parent
    if {![dict exists $need $inst] || (!$leaf_wire && [dict exists $arrivals $inst])} continue
    set above [expr {$parent ne $root && [dict exists $need $parent] ? [dict get $need $parent] : 0.0}]
    set delay [expr {[dict get $need $inst] - $above}]
    if {$delay < $least} continue
    set master [[$inst getMaster] getName]
    set limits [expr {[dict exists $arrivals $inst] ? $::clock_leaf_stub_limit : $::clock_stub_limit}]
    set fF [expr {min(0.7 * $delay * 1e3 / [dict get $::clock_delay_per_ff $master], [dict get $limits $master])}]
    set net [[$inst getFirstOutput] getNet]
    if {[add_stub $net $fF] > 0} { lappend nets $net }
  }
  return $nets
}
