# Mersey-NSD floorplan and scan targets on a placed database
#
# Reads $FLOW_BUILD/4_place.odb, or CHECK_DB, and exits non-zero on any failure.

source flow/setup.tcl
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $build/4_place.odb
}
read_db $database
source scripts/utilization.tcl
source flow/supply_check.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name problems {note ""}} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] { puts "     $problem" }
    if {[llength $problems] > 20} { puts "     ... [llength $problems] in all" }
  } else {
    incr passed
    puts "pass $name $note"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

puts "checking $database"

# Utilization
set figures [measure_utilization]
verdict utilization {} [format "(cells %.0f + macros %.0f) / L core %.0f um2 = %.1f%%, taps %.0f um2 besides" \
  [dict get $figures cells] [dict get $figures macros] [dict get $figures core] \
  [dict get $figures utilization] [dict get $figures taps]]

# L outline
# The die is its bounding box less a northeast notch of 40% of the width and 45% of the
# height, with nothing of the block inside the notch.
set problems {}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set corners [lsort -unique $corners]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {[$die xMin] + round(0.6 * $width)}]
set notch_y [expr {[$die yMin] + round(0.55 * $height)}]
set expected [lsort -unique [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
  [list [$die xMax] $notch_y] [list $notch_x $notch_y] [list $notch_x [$die yMax]] [list [$die xMin] [$die yMax]]]]
if {$corners ne $expected} { lappend problems "die corners $corners, expected $expected" }
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} { lappend problems "instance [$inst getName] in the notch" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend problems "pin [$bterm getName] in the notch" }
      if {([$box xMin] >= $notch_x && [$box yMax] >= $notch_y) || ([$box yMin] >= $notch_y && [$box xMax] >= $notch_x)} {
        lappend problems "pin [$bterm getName] on a notch edge"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} { lappend problems "[$net getName] supply shape in the notch" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $box {*}$notch]} { lappend problems "[$net getName] wire in the notch" }
  }
}
verdict "L outline and empty notch" $problems [format "(die %.2f x %.2f um, notch from %.2f, %.2f)" \
  [um $width] [um $height] [um $notch_x] [um $notch_y]]

# Released floorplan
# The outline and the nine macros stay where release 1.0 put them, whatever the
# netlist's area: the die polygon and each macro's origin and orientation must equal
# the released table (scripts/reference/floorplan_1.0.tsv, written by
# scripts/write_floorplan_reference.tcl). RELEASED_FLOORPLAN names another table.
set table scripts/reference/floorplan_1.0.tsv
if {[info exists ::env(RELEASED_FLOORPLAN)] && $::env(RELEASED_FLOORPLAN) ne ""} {
  set table $::env(RELEASED_FLOORPLAN)
}
set problems {}
set released_die ""
set released_macros {}
set fh [open $table]
while {[gets $fh line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    dbu {
      if {[lindex $fields 1] != $dbu} { lappend problems "table in [lindex $fields 1] units a micron, database in $dbu" }
    }
    die { set released_die [lindex $fields 1] }
    macro { dict set released_macros [lindex $fields 1] [lrange $fields 2 4] }
    default { lappend problems "unread line in $table: $line" }
  }
}
close $fh
set die_points {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die_points "[$point getX],[$point getY]"
}
if {$released_die eq ""} {
  lappend problems "no die line in $table"
} elseif {$die_points ne $released_die} {
  lappend problems "die polygon $die_points, released $released_die"
}
if {[dict size $released_macros] != 9} { lappend problems "$table lists [dict size $released_macros] macros, not 9" }
set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend seen $name
  if {![dict exists $released_macros $name]} {
    lappend problems "macro $name is not in the released floorplan"
    continue
  }
  set placed [list {*}[$inst getLocation] [$inst getOrient]]
  if {$placed ne [dict get $released_macros $name]} {
    lappend problems "macro $name at $placed, released [dict get $released_macros $name]"
  }
}
foreach name [dict keys $released_macros] {
  if {$name ni $seen} { lappend problems "released macro $name is missing" }
}
verdict "released floorplan" $problems "(die polygon and [llength $seen] macro origins equal $table)"

# Pin sides
set west_ports {fft_* chan_* clk rst_n}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side south
  foreach pattern $west_ports {
    if {[string match $pattern $name]} { set side west }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {$side eq "west" && [$box xMin] != [$die xMin]} { lappend problems "$name is not on the west edge" }
  if {$side eq "south" && [$box yMin] != [$die yMin]} { lappend problems "$name is not on the south edge" }
}
verdict "pin sides" $problems

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set met4 [$tech findLayer met4]
set track_pitch [$met4 getPitchX]
set reserved_pitch [expr {4 * $track_pitch}]
set reserved_first [expr {[$die xMin] + [$met4 getOffsetX]}]
set keep_clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
proc reserved_distance {x} {
  global reserved_first reserved_pitch
  set offset [expr {($x - $reserved_first) % $reserved_pitch}]
  return [expr {min($offset, $reserved_pitch - $offset)}]
}

set problems {}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { lappend problems "$name in [$inst getOrient]" }
  if {![$inst isFixed]} { lappend problems "$name is not fixed" }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "$name is off the manufacturing grid" }
  foreach {edge inside} [list xMin [expr {[$box xMin] - [$core xMin]}] yMin [expr {[$box yMin] - [$core yMin]}]] {
    if {$inside <= 0} { lappend problems "$name is flush with or outside the core ($edge)" }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $met4} continue
      set room [expr {min([reserved_distance [$rect xMin]], [reserved_distance [$rect xMax]])}]
      set crosses [expr {([$rect xMin] - $reserved_first) / $reserved_pitch != ([$rect xMax] - $reserved_first) / $reserved_pitch}]
      if {$room < $keep_clear || $crosses} {
        lappend problems [format "%s/%s is %.2f um from a reserved met4 track" $name [[$iterm getMTerm] getName] [um $room]]
      }
    }
  }
}
verdict "macro orientation, legality and x residue" $problems "([llength $macros] macros)"

# Channels
# Facing edges of neighbouring macros, and the core's edges, keep at least 60 um.
set problems {}
set channel [expr {60 * $dbu}]
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $channel} {
      lappend problems [format "%s and %s are %.2f um apart" [[lindex $macros $first] getName] \
        [[lindex $macros $second] getName] [um [expr {max($gap_x, $gap_y)}]]]
    }
  }
}
verdict "macro channels of 60 um" $problems

# Working ports
# Port 0 serves the covariance sets and port 1 the symbol buffer and channel memories.
# The capture flops of the working port's read data must lie on that port's side.
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set port [expr {[regexp {^u_(bgcov|imcov)} $name] ? 0 : 1}]
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_box [[$inst findITerm "dout$port\[0\]"] getBBox]
  set pin_side [expr {[$pin_box xMin] < $center ? -1 : 1}]
  set sum 0.0
  set count 0
  set farthest 0
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$inst findITerm "dout$port\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      set load_box [[$load getInst] getBBox]
      set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set sum [expr {$sum + $x}]
      incr count
      set farthest [expr {max($farthest, abs($x - $pin_x))}]
    }
  }
  if {!$count} {
    lappend problems "$name dout$port drives nothing"
    continue
  }
  set load_side [expr {$sum / $count < $center ? -1 : 1}]
  if {$load_side != $pin_side} { lappend problems "$name faces port $port away from its capture flops" }
  puts [format "     %-16s port %d %s, capture flops up to %.0f um across" $name $port \
    [expr {$pin_side < 0 ? "west" : "east"}] [um $farthest]]
}
verdict "working ports face the logic" $problems

# Reserved met4 tracks
# Every fourth met4 track from the die's west edge is kept by an obstruction and holds
# no supply shape outside the macros.
set problems {}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $met4 || [$obstruction isSystemReserved]} continue
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[reserved_distance $center] == 0} { dict incr covered $center }
}
set reserved_count 0
for {set x $reserved_first} {$x < [$die xMax]} {incr x $reserved_pitch} {
  incr reserved_count
  if {![dict exists $covered $x]} { lappend problems [format "track at %.2f um has no obstruction" [um $x]] }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} continue
      set nearest [expr {int(ceil(double([$box xMin] - $keep_clear - $reserved_first) / $reserved_pitch))}]
      if {$reserved_first + $nearest * $reserved_pitch <= [$box xMax] + $keep_clear} {
        lappend problems [format "%s strap at %.2f um is within %.2f um of a reserved track" \
          [$net getName] [um [$box xMin]] [um $keep_clear]]
      }
    }
  }
}
verdict "reserved met4 tracks" $problems "($reserved_count tracks)"

# Routing layers
set problems {}
set top [$block getMaxRoutingLayer]
if {$top != [$met4 getRoutingLevel]} { lappend problems "top routing level $top, expected met4" }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$met4 getRoutingLevel]} {
        lappend problems "[$net getName] supply shape on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$met4 getRoutingLevel]} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers met1 to met4" $problems

# Scan chains
# Each chain runs from scan_in[n] through the scan inputs of its flops to scan_out[n]:
# chains 0 to 6 on clk with lengths within one flop, chain 7 on pclk, every scan flop
# in exactly one chain, and no chain ending on a synchronizer's first stage.
source flow/scan.tcl
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
}
# Loads reached from a net through buffers: scan inputs and ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { lappend found port [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found flop $inst
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set expected_clock [expr {$chain < 7 ? "clk" : "pclk"}]
  set length 0
  set last NULL
  set reached 0
  while {$net ne "NULL"} {
    set next NULL
    foreach {kind item} [scan_loads $net] {
      if {$kind eq "flop"} { set next $item }
      if {$kind eq "port" && $item eq "scan_out\[$chain\]"} { set reached 1 }
    }
    if {$next eq "NULL"} break
    if {[dict get $scan_flops $next]} {
      lappend problems "[$next getName] is in two chains"
      break
    }
    dict set scan_flops $next 1
    if {[clock_source $next] ne $expected_clock} {
      lappend problems "chain $chain mixes in [$next getName] on [clock_source $next]"
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$length} {
    lappend problems "chain $chain is not stitched"
    continue
  }
  if {!$reached} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
  if {[samples_other_domain $last $expected_clock]} { lappend problems "chain $chain ends on a synchronizer's first stage" }
  lappend lengths $length
}
dict for {inst seen} $scan_flops {
  if {!$seen} { lappend problems "[$inst getName] is in no chain" }
}
if {[llength $lengths] == 8} {
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "chains 0 to 6 are unbalanced: $core_lengths"
  }
}
verdict "eight scan chains" $problems "(lengths $lengths)"

# Supplies
set problems {}
if {[catch {check_core_grid} message]} { lappend problems $message }
verdict "supplies connected" $problems

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
