# Mersey-NSD manufacturability exceptions: clock trunk layers, padding, reserved met4 tracks

source scripts/check_session.tcl
set database [read_check_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]

proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# Routed shapes of a net as {layer xMin yMin xMax yMax}, vias as their metal enclosures
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
  global path_iterator wire_path path_shape
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

set rows [list {rule checked exceptions result}]
set listing {}
set failed 0
proc rule_result {rule checked problems {reason ""}} {
  global rows listing failed
  set result [expr {$reason ne "" ? "FAIL $reason" : ([llength $problems] ? "FAIL" : "pass")}]
  if {$result ne "pass"} { incr failed }
  lappend rows [list $rule $checked [llength $problems] $result]
  foreach problem $problems { lappend listing "$rule: $problem" }
}

# Clock trunks on met3 and met4
# A trunk net has a clock buffer, inverter or delay cell below it, through gates too,
# as in flow/clock_nets.tcl: the rule's trunk runs from the root to the last buffer
# before the leaves, so region and gate nets are trunks. It reaches each li1 pin
# through a via stack, so a li1, met1 or met2 shape of a trunk net that lies wholly
# within stack_reach of the bounding box of one of its own pins counts as via stack.
# Every other shape off met3 and met4 is an exception. The via enclosures of a stack
# reach 0.2 um past its access point, and the router's minimum-area patch on met2 a
# little further.
source flow/clock_nets.tcl
set stack_reach [expr {round(0.5 * $dbu)}]
set trunks [clock_trunk_nets]

set problems {}
set unrouted 0
set trunk_pins 0
set stack_shapes 0
set layer_shapes {}
set stack_layer_shapes {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    lappend problems "[$net getName] not routed"
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
  incr trunk_pins [llength $pins]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1
    dict incr layer_shapes [$layer getName]
    set level [$layer getRoutingLevel]
    if {$level >= [$met3 getRoutingLevel] && $level <= [$met4 getRoutingLevel]} continue
    set in_stack 0
    if {$level < [$met3 getRoutingLevel]} {
      foreach box $pins {
        if {$x0 >= [$box xMin] - $stack_reach && $x1 <= [$box xMax] + $stack_reach &&
            $y0 >= [$box yMin] - $stack_reach && $y1 <= [$box yMax] + $stack_reach} { set in_stack 1 }
      }
    }
    if {$in_stack} {
      incr stack_shapes
      dict incr stack_layer_shapes [$layer getName]
    } else {
      lappend problems [format "%s %s (%s, %s) to (%s, %s), outside the via stacks of its pins" [$net getName] \
        [$layer getName] [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
}
set reason ""
if {![llength $trunks]} {
  set reason "no clock trunk nets"
} elseif {$unrouted == [llength $trunks]} {
  set reason "not routed"
}
rule_result "clock trunks on met3 and met4" "[llength $trunks] nets" $problems $reason
lappend rows [list "clock trunk via stacks at pins" "$trunk_pins pins" - "$stack_shapes shapes allowed"]
set trunk_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || ![dict exists $layer_shapes [$layer getName]]} continue
  set name [$layer getName]
  set in_stack [expr {[dict exists $stack_layer_shapes $name] ? [dict get $stack_layer_shapes $name] : 0}]
  lappend trunk_layers "$name [dict get $layer_shapes $name] ($in_stack in via stacks)"
}

# Padding of busy cells
# Every cell with five or more signal pins keeps the one-site box on each side of it, in
# its row, free of any instance but filler. Filler only goes where placement left sites
# empty. Past a row's end there is no site, so the halo or core margin counts as free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set busy {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= 5} { dict set busy $master 1 }
  }
}

set row_cells {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes $box
  } else {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

set problems {}
set padded 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {![dict exists $busy [$inst getMaster]]} continue
    incr padded
    set sides {}
    if {$index > 0} { lappend sides left [lindex $cells [expr {$index - 1}]] }
    if {$index < $last} { lappend sides right [lindex $cells [expr {$index + 1}]] }
    foreach {side neighbour} $sides {
      lassign $neighbour n0 n1 other
      set gap [expr {$side eq "left" ? $x0 - $n1 : $n0 - $x1}]
      if {$gap >= $site_width || [[$other getMaster] getType] eq "CORE_SPACER"} continue
      lappend problems [format "%s (%s) %s side: %s (%s) at %s um" [$inst getName] \
        [[$inst getMaster] getName] $side [$other getName] [[$other getMaster] getName] [um $gap]]
    }
    set height [expr {[[$inst getBBox] yMax] - $y}]
    foreach box $macro_boxes {
      if {[$box xMin] < $x1 + $site_width && [$box xMax] > $x0 - $site_width &&
          [$box yMin] < $y + $height && [$box yMax] > $y} {
        lappend problems "[$inst getName] is within a site of a macro"
      }
    }
  }
}
set reason [expr {$padded ? "" : "no cells with five or more signal pins"}]
rule_result "one site of padding" "$padded cells" $problems $reason

# Reserved met4 tracks
# Every fourth met4 track from the die's west edge. A shape blocks a track when it comes
# within half a wire width plus the spacing of the track's centre line, since a
# minimum-width wire could then not be routed there. Shapes inside a macro are skipped.
set die [$block getDieArea]
set pitch [expr {4 * [$met4 getPitchX]}]
set first [expr {[$die xMin] + [$met4 getOffsetX]}]
set keep_clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set track_count [expr {([$die xMax] - $first) / $pitch + 1}]

proc blocked_track {x0 y0 x1 y1} {
  global first pitch keep_clear macro_boxes
  set track [expr {$first + $pitch * (int(floor(double($x0 - $keep_clear - $first) / $pitch)) + 1)}]
  if {$track >= $x1 + $keep_clear} { return "" }
  foreach box $macro_boxes {
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} { return "" }
  }
  return $track
}

set problems {}
set supply_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] ne $met4 && [$via getBottomLayer] ne $met4} continue
      } elseif {[$box getTechLayer] ne $met4} continue
      incr supply_shapes
      set track [blocked_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$track ne ""} {
        lappend problems [format "%s supply shape (%s, %s) to (%s, %s) on the track at x = %s" [$net getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $track]]
      }
    }
  }
}
set reason [expr {$supply_shapes ? "" : "no met4 supply shapes"}]
rule_result "reserved met4 tracks, supplies" "$track_count tracks" $problems $reason

set problems {}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  incr routed
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $met4} continue
    set track [blocked_track $x0 $y0 $x1 $y1]
    if {$track ne ""} {
      lappend problems [format "%s met4 (%s, %s) to (%s, %s) on the track at x = %s" [$net getName] \
        [um $x0] [um $y0] [um $x1] [um $y1] [um $track]]
    }
  }
}
set reason [expr {$routed ? "" : "not routed"}]
rule_result "reserved met4 tracks, signals" "$routed nets" $problems $reason

# Report
set path [write_table manufacturability.rpt $rows]
set channel [open $path a]
puts $channel "
Clock trunk shapes by layer: [join $trunk_layers {, }].
Allowed: a li1, met1 or met2 shape of a clock trunk net only as part of the via stack at one of its pins, which means wholly within [um $stack_reach] um of the bounding box of a pin of the same net, and any other trunk shape off met3 and met4 is an exception.
Free: a padding site holding nothing or filler, or lying past the end of its row.
Blocked: a met4 shape outside the macros within [um $keep_clear] um of a reserved track's centre line."
puts $channel "\nExceptions"
foreach line $listing { puts $channel $line }
close $channel
puts "\nExceptions ([llength $listing], all in $path)"
foreach line [lrange $listing 0 39] { puts $line }

if {$failed} { exit 1 }
