# Mersey-NSD hand-off LEF read back with OpenROAD and compared with the routed database

source flow/rect_region.tcl

set database $::env(FLOW_BUILD)/6_final.odb
set lef_path $::env(HANDOFF_LEF)
set overlap_tech $::env(HANDOFF_TECH)
set plain_tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set table_path [expr {[info exists ::env(HANDOFF_PINS)] ? $::env(HANDOFF_PINS) : ""}]
set block_layers {met1 met2 met3 met4}

set failed 0
proc report {comparison summary problems} {
  global failed
  if {![llength $problems]} {
    puts "pass $comparison: $summary"
    return
  }
  incr failed
  puts "FAIL $comparison: $summary, [llength $problems] wrong"
  foreach problem [lrange $problems 0 19] { puts "  $problem" }
  if {[llength $problems] > 20} { puts "  and [expr {[llength $problems] - 20}] more" }
}

proc stop {comparison reason} {
  puts "FAIL $comparison: $reason"
  puts "HANDOFF LEF FAIL"
  exit 1
}

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc rect_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}
proc shape_text {shape} { return "[lindex $shape 0] [rect_text [lrange $shape 1 end]]" }

puts "checking $lef_path against $database"
foreach path [concat $database $lef_path $overlap_tech $plain_tech $table_path] {
  if {![file readable $path]} { stop read "$path is missing" }
}

# Abstract, read with the technology LEF that defines OVERLAP
# The logger hands captured text over one message late, so a last report flushes it.
utl::teeStringBegin
set status [catch {
  read_lef $overlap_tech
  read_lef $lef_path
} message]
utl::report "abstract read back"
set text [utl::teeStringEnd]
if {$status} { stop read "$lef_path with [file tail $overlap_tech]: $message" }
set warnings [lmap line [split $text \n] {
  if {![regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} continue
  set line
}]
set masters [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]]
if {[llength $masters] != 1} { stop read "[llength $masters] macros in $lef_path, expected one" }
set master [lindex $masters 0]
set lef_tech [ord::get_db_tech]
report read "[$master getName] with [file tail $overlap_tech], [llength $warnings] warnings" $warnings

# Database
set chip_db [odb::dbDatabase_create]
odb::read_db $chip_db $database
set block [[$chip_db getChip] getBlock]
set tech [$chip_db getTech]
set dbu [$block getDbUnitsPerMicron]
if {[$master getName] ne [$block getName]} {
  stop read "the LEF holds [$master getName], the database [$block getName]"
}
if {[$lef_tech getDbUnitsPerMicron] != $dbu} {
  stop read "[$lef_tech getDbUnitsPerMicron] units per micron in the LEF session, $dbu in the database"
}

set outline [die_points $block]
set die_rects [polygon_rects $outline]
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline
report class [$master getType] [expr {[$master getType] eq "BLOCK" ? {} : [list "CLASS [$master getType], expected BLOCK"]}]

set problems {}
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend problems "SIZE [um [$master getWidth]] BY [um [$master getHeight]], die [um $width] by [um $height]"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0 || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "origin ([um $origin_x], [um $origin_y]), die from ([um [$die xMin]], [um [$die yMin]])"
}
report size "[um $width] by [um $height] um" $problems

# The same polygon whichever vertex it starts from and whichever way it runs
proc canonical {points} {
  set forms {}
  foreach form [list $points [lreverse $points]] {
    set first [lsearch -exact $form [lindex [lsort -integer -index 0 [lsort -integer -index 1 $form]] 0]]
    lappend forms [concat [lrange $form $first end] [lrange $form 0 [expr {$first - 1}]]]
  }
  return [lindex [lsort $forms] 0]
}
set problems {}
set overlaps {}
foreach polygon [$master getPolygonObstructions] {
  if {[[$polygon getTechLayer] getName] ne "OVERLAP"} continue
  set points [[$polygon getPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} { lappend corners [list [[$points get $i] x] [[$points get $i] y]] }
  if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
  lappend overlaps $corners
}
if {[llength $overlaps] != 1} {
  lappend problems "[llength $overlaps] OVERLAP polygons, expected one"
} elseif {[canonical [lindex $overlaps 0]] ne [canonical $outline]} {
  lappend problems "OVERLAP [lindex $overlaps 0], die $outline"
}
report outline "OVERLAP polygon of [llength $outline] corners against the die" $problems

# Pins
proc sorted_shapes {shapes} {
  return [lsort -integer -index 2 [lsort -integer -index 1 [lsort -index 0 $shapes]]]
}
set db_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set db_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [sorted_shapes $shapes] [llength [$bterm getBPins]]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [sorted_shapes $shapes] [llength [$mterm getMPins]]]
}
proc supply {pin} { return [expr {[lindex $pin 1] in {POWER GROUND}}] }

set problems {}
set signals {}
dict for {name pin} $db_pins {
  if {[supply $pin]} continue
  if {[dict exists $lef_pins $name]} {
    lappend signals $name
  } else {
    lappend problems "$name missing from the LEF"
  }
}
dict for {name pin} $lef_pins {
  if {![dict exists $db_pins $name]} { lappend problems "$name is not a port of the database" }
}
report "pin names" "[llength $signals] signal pins" $problems

set comparisons {
  "pin directions" 0 direction
  "pin use" 1 use
}
foreach {comparison field what} $comparisons {
  set problems {}
  set counts {}
  foreach name $signals {
    set expected [lindex [dict get $db_pins $name] $field]
    set found [lindex [dict get $lef_pins $name] $field]
    dict incr counts $found
    if {$found ne $expected} { lappend problems "$name: $what $found, $expected in the database" }
  }
  report $comparison [join [lmap {value count} $counts {list $count $value}] {, }] $problems
}

set problems {}
set counts {}
foreach name $signals {
  set expected [lsort -unique [lmap shape [lindex [dict get $db_pins $name] 2] {lindex $shape 0}]]
  set found [lsort -unique [lmap shape [lindex [dict get $lef_pins $name] 2] {lindex $shape 0}]]
  foreach layer $found { dict incr counts $layer }
  if {$found ne $expected} { lappend problems "$name: [join $found] in the LEF, [join $expected] in the database" }
}
report "pin layers" [join [lmap {layer count} $counts {list $count $layer}] {, }] $problems

set problems {}
foreach name $signals {
  set expected [lindex [dict get $db_pins $name] 2]
  set found [lindex [dict get $lef_pins $name] 2]
  if {$found ne $expected} {
    lappend problems "$name: [join [lmap shape $found {shape_text $shape}] {, }] in the LEF,\
      [join [lmap shape $expected {shape_text $shape}] {, }] in the database"
  }
}
report "pin rectangles" "[llength $signals] pins" $problems

# Supply pins: the straps and ring bars of the database, and every ring bar of the macros
set ring_bars {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "met4"} continue
      dict lappend ring_bars [[$iterm getNet] getName] [list met4 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
dict for {name pin} $db_pins {
  if {![supply $pin]} continue
  lassign $pin io use shapes
  set problems {}
  if {![dict exists $lef_pins $name]} {
    report "supply $name" "no such pin in the LEF" [list "$name missing from the LEF"]
    continue
  }
  lassign [dict get $lef_pins $name] lef_io lef_use lef_shapes lef_ports
  if {$lef_use ne $use} { lappend problems "USE $lef_use, $use in the database" }
  if {$lef_io ne $io} { lappend problems "DIRECTION $lef_io, $io in the database" }
  foreach shape $shapes {
    if {$shape ni $lef_shapes} { lappend problems "database shape [shape_text $shape] missing from the LEF" }
  }
  foreach shape $lef_shapes {
    if {$shape ni $shapes} { lappend problems "LEF shape [shape_text $shape] not in the database" }
  }
  set bars [expr {[dict exists $ring_bars $name] ? [dict get $ring_bars $name] : {}}]
  if {![llength $bars]} { lappend problems "no SRAM ring bar on $name in the database" }
  set found 0
  foreach bar $bars {
    if {$bar in $lef_shapes} {
      incr found
    } else {
      lappend problems "SRAM ring bar [shape_text $bar] is not a port"
    }
  }
  report "supply $name" "USE $lef_use, $lef_ports ports, [llength $lef_shapes] rectangles, $found of [llength $bars] SRAM ring bars" $problems
}

# Layers: obstructions on met1 to met4 and OVERLAP, pins on met1 to met4, nothing else
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set problems {}
dict for {layer boxes} $obstructions {
  if {$layer ni $block_layers && $layer ne "OVERLAP"} { lappend problems "obstructions on $layer ([llength $boxes])" }
}
foreach layer $block_layers {
  if {![dict exists $obstructions $layer]} { lappend problems "no obstruction on $layer" }
}
set pin_layers {}
dict for {name pin} $lef_pins {
  foreach shape [lindex $pin 2] { dict lappend pin_layers [lindex $shape 0] $name }
}
dict for {layer names} $pin_layers {
  if {$layer ni $block_layers} { lappend problems "pin shapes on $layer ([llength $names]), first [lindex $names 0]" }
}
set counts [lmap layer [concat $block_layers OVERLAP] {
  list $layer [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
}]
report layers "obstructions [join $counts {, }], pins on [join [lsort [dict keys $pin_layers]] {, }]" $problems

# Reserved met4 tracks
# Every fourth met4 track from the die's west edge. An obstruction blocks a track when it
# comes within half a wire width plus the spacing of the track's centre line, and only
# obstructions wholly inside a macro may.
set met4 [$tech findLayer met4]
set pitch [expr {4 * [$met4 getPitchX]}]
set first [expr {[$die xMin] + [$met4 getOffsetX]}]
set keep_clear [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set tracks {}
for {set x $first} {$x < [$die xMax]} {incr x $pitch} { lappend tracks $x }

proc inside_macro {box} {
  lassign $box x0 y0 x1 y1
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} { return 1 }
  }
  return 0
}
set problems {}
set met4_boxes [expr {[dict exists $obstructions met4] ? [dict get $obstructions met4] : {}}]
foreach box $met4_boxes {
  lassign $box x0 y0 x1 y1
  set track [expr {$first + $pitch * (int(floor(double($x0 - $keep_clear - $first) / $pitch)) + 1)}]
  if {$track >= $x1 + $keep_clear || [inside_macro $box]} continue
  lappend problems "met4 obstruction [rect_text $box] on the track at x = [um $track]"
}
report "reserved tracks" "[llength $tracks] tracks, [llength $met4_boxes] met4 obstructions, [um $keep_clear] um kept clear outside the macros" $problems

# Obstruction coverage
# Each layer's obstructions must cover the L, except within the layer's spacing of a pin
# of the database and, on met4, the reserved tracks outside the macros.
set openings {}
dict for {name pin} $db_pins {
  foreach shape [lindex $pin 2] {
    lassign $shape layer x0 y0 x1 y1
    set spacing [[$tech findLayer $layer] getSpacing]
    dict lappend openings $layer [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
}
set corridors [lmap x $tracks {list [expr {$x - $keep_clear}] [$die yMin] [expr {$x + $keep_clear}] [$die yMax]}]
dict set openings met4 [concat [dict get $openings met4] [region_rects $corridors $macro_boxes]]
set problems {}
foreach layer $block_layers {
  set covers [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  foreach gap [region_rects $die_rects [concat $covers $holes]] {
    lappend problems "$layer [rect_text $gap] uncovered"
  }
}
report "obstruction coverage" "the L on [join $block_layers {, }] less pin spacings and reserved tracks" $problems

# Nothing outside the L
set problems {}
set checked 0
foreach {kind shapes} [list obstruction [concat {*}[lmap {layer boxes} $obstructions {lmap box $boxes {concat $layer $box}}]] \
                            pin [concat {*}[lmap {name pin} $lef_pins {lindex $pin 2}]]] {
  foreach shape $shapes {
    incr checked
    if {[llength [region_rects [list [lrange $shape 1 end]] $die_rects]]} {
      lappend problems "$kind [shape_text $shape] reaches outside the L"
    }
  }
}
report "inside the outline" "$checked obstruction and pin shapes" $problems

# Obstructions clear of the pins by the layer's spacing
set problems {}
set checked 0
dict for {name pin} $lef_pins {
  foreach shape [lindex $pin 2] {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} continue
    incr checked
    set spacing [[$tech findLayer $layer] getSpacing]
    foreach box [dict get $obstructions $layer] {
      lassign $box ox0 oy0 ox1 oy1
      if {$ox0 < $x1 + $spacing && $ox1 > $x0 - $spacing && $oy0 < $y1 + $spacing && $oy1 > $y0 - $spacing} {
        lappend problems "$name [shape_text $shape] within [um $spacing] um of obstruction [rect_text $box]"
      }
    }
  }
}
report "obstruction clearance" "$checked pin shapes" $problems

# Read with the platform's technology LEF, which has no OVERLAP layer
# Every pin and obstruction but the outline must still be there. This reader's messages
# do not go through the session's logger, so only its result is compared.
set plain_db [odb::dbDatabase_create]
if {[catch {
  odb::read_lef $plain_db $plain_tech
  odb::read_lef $plain_db $lef_path
} message]} { stop "plain technology" "$lef_path with [file tail $plain_tech]: $message" }
set problems {}
set plain_master [$plain_db findMaster [$master getName]]
if {$plain_master eq "NULL"} { stop "plain technology" "no macro [$master getName] read" }
set plain_obstructions {}
foreach box [$plain_master getObstructions] {
  dict lappend plain_obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [lsort -unique [concat [dict keys $obstructions] [dict keys $plain_obstructions]]] {
  if {$layer eq "OVERLAP"} continue
  set expected [expr {[dict exists $obstructions $layer] ? [lsort [dict get $obstructions $layer]] : {}}]
  set found [expr {[dict exists $plain_obstructions $layer] ? [lsort [dict get $plain_obstructions $layer]] : {}}]
  if {$found ne $expected} { lappend problems "[llength $found] obstructions on $layer, [llength $expected] with OVERLAP defined" }
}
set plain_shapes 0
foreach mterm [$plain_master getMTerms] {
  foreach mpin [$mterm getMPins] { incr plain_shapes [llength [$mpin getGeometry]] }
}
set shapes [llength [concat {*}[dict values [dict map {name pin} $lef_pins {lindex $pin 2}]]]]
if {[llength [$plain_master getMTerms]] != [dict size $lef_pins] || $plain_shapes != $shapes} {
  lappend problems "[llength [$plain_master getMTerms]] pins with $plain_shapes shapes,\
    [dict size $lef_pins] with $shapes with OVERLAP defined"
}
set kept [llength [concat {*}[dict values $plain_obstructions]]]
report "plain technology" "[file tail $plain_tech], $kept obstructions and $plain_shapes pin shapes" $problems

# Pin table against the abstract
if {$table_path ne ""} {
  set problems {}
  set channel [open $table_path]
  set header [gets $channel]
  set columns {pin direction side layer x_um y_um bus bit order}
  if {$header ne [join $columns \t]} { lappend problems "header '$header'" }
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields - - - - x y - - order
    if {[llength $fields] != [llength $columns] || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is integer -strict $order]} {
      lappend problems "cannot read '$line'"
      continue
    }
    lappend rows $fields
  }
  close $channel
  set listed {}
  set sides {}
  foreach row $rows {
    lassign $row name direction side layer x y bus bit order
    if {[dict exists $listed $name]} { lappend problems "$name listed twice" }
    dict set listed $name 1
    if {$name ni $signals} {
      lappend problems "$name is not a signal pin of the LEF"
      continue
    }
    lassign [dict get $lef_pins $name] io - shapes
    set shape [lindex $shapes 0]
    lassign $shape lef_layer x0 y0 x1 y1
    set expected_side [outline_side [lrange $shape 1 end] $die_rects]
    set expected_bus [expr {[regexp {^(.*)\[([0-9]+)\]$} $name -> pin_bus pin_bit] ? "$pin_bus $pin_bit" : "- -"}]
    if {$direction ne [string tolower $io]} { lappend problems "$name: direction $direction, $io in the LEF" }
    if {$layer ne $lef_layer} { lappend problems "$name: layer $layer, $lef_layer in the LEF" }
    if {$side ne $expected_side} { lappend problems "$name: side $side, $expected_side in the LEF" }
    if {"$bus $bit" ne $expected_bus} { lappend problems "$name: bus and bit $bus $bit" }
    if {abs($x * $dbu - ($x0 + $x1) / 2.0) > 0.5 || abs($y * $dbu - ($y0 + $y1) / 2.0) > 0.5} {
      lappend problems "$name: centre ($x, $y), ([um [expr {($x0 + $x1) / 2.0}]], [um [expr {($y0 + $y1) / 2.0}]]) in the LEF"
    }
    dict lappend sides $side [list $order [expr {$side in {west east} ? $y : $x}] $name]
  }
  foreach name $signals {
    if {![dict exists $listed $name]} { lappend problems "$name missing from the table" }
  }
  dict for {side entries} $sides {
    set entries [lsort -integer -index 0 $entries]
    set expected 1
    set last -1
    foreach entry $entries {
      lassign $entry order position name
      if {$order != $expected} { lappend problems "$name: order $order on the $side side, expected $expected" }
      if {$position <= $last} { lappend problems "$name: order $order on the $side side is not beyond the pin before it" }
      set last $position
      incr expected
    }
  }
  report "pin table" "[llength $rows] rows, [join [lmap {side entries} $sides {list $side [llength $entries]}] {, }]" $problems
}

puts "HANDOFF LEF [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
