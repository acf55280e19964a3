# Mersey-NSD hand-off LEF abstract of the routed block

source flow/rect_region.tcl

set build $::env(FLOW_BUILD)
set lef_path $::env(HANDOFF_LEF)
read_db $build/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .]
}

proc lef_rect {box} {
  return "RECT [join [lmap value $box {um $value}]] ;"
}

proc pin_sort_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [format "%s %05d" $bus $bit] }
  return "$name 00000"
}

# Outline
set outline [die_points $block]
set die_rects [polygon_rects $outline]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }

# Pins
# Every pin shape gets a clearance of its layer's spacing in the obstructions, so that
# the chip's router sees the whole pin and a via on it does not touch an obstruction.
set signal_pins {}
set supply_pins {}
set clearances {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend clearances [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}
set signal_pins [lsort -command {apply {{a b} {
  string compare [pin_sort_key [$a getName]] [pin_sort_key [$b getName]]
}}} $signal_pins]
set supply_pins [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $supply_pins]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Obstructions on met1 to met3
# The whole L less the pin clearances, cut in whichever direction gives fewer rectangles.
set obstructions {}
foreach name {met1 met2 met3} {
  set holes [expr {[dict exists $clearances $name] ? [dict get $clearances $name] : {}}]
  set across [region_rects $die_rects $holes x]
  set along [region_rects $die_rects $holes y]
  dict set obstructions $name [expr {[llength $across] <= [llength $along] ? $across : $along}]
}

# Obstructions on met4
# The database's met4 obstructions one wire wide are the reserved tracks outside the
# macros (one more covers the notch). Each is widened by the met4 spacing on both sides,
# so that the chip's minimum wire on the track keeps its spacing to the abstract's
# obstructions. The macros are covered whole, in horizontal bands between their ring
# bars, and the rest in vertical strips between the reserved tracks.
set met4 [$tech findLayer met4]
set met4_spacing [$met4 getSpacing]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $met4 || [$box getDX] != [$met4 getWidth]} continue
  lappend reserved [list [expr {[$box xMin] - $met4_spacing}] [$box yMin] [expr {[$box xMax] + $met4_spacing}] [$box yMax]]
}
if {![llength $reserved]} { error "no met4 obstructions mark the reserved tracks" }
set met4_clearances [dict get $clearances met4]
set over_macros [region_rects $macro_boxes $met4_clearances y]
set between_tracks [region_rects $die_rects [concat $macro_boxes $reserved $met4_clearances] x]
dict set obstructions met4 [concat $over_macros $between_tracks]

# LEF
set lef [open $lef_path.tmp w]
puts $lef "# $design abstract from $build/6_final.odb
VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;

UNITS
  DATABASE MICRONS $dbu ;
END UNITS

MACRO $design
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN $design 0 0 ;
  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

foreach bterm $signal_pins {
  set name [$bterm getName]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Supply ports as in the database: the straps, which pdngen made one pin of, then each
# ring bar on its own
proc inside_macro {box} {
  lassign $box - x0 y0 x1 y1
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 >= $mx0 && $y0 >= $my0 && $x1 <= $mx1 && $y1 <= $my1} { return 1 }
  }
  return 0
}

set port_counts {}
foreach bterm $supply_pins {
  set name [$bterm getName]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;"
  set straps {}
  set bars {}
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set boxes [lsort -integer -index 1 [lsort -integer -index 2 $boxes]]
    if {[llength $boxes] == 1 && [inside_macro [lindex $boxes 0]]} {
      lappend bars $boxes
    } else {
      lappend straps $boxes
    }
  }
  set bars [lsort -integer -index {0 2} [lsort -integer -index {0 1} $bars]]
  foreach port [concat $straps $bars] {
    if {$port eq [lindex $bars 0]} { puts $lef "    # SRAM ring bars, each to be met by a met5 strap of $name" }
    puts $lef "    PORT"
    set last_layer ""
    foreach box $port {
      set layer [lindex $box 0]
      if {$layer ne $last_layer} { puts $lef "      LAYER $layer ;" }
      set last_layer $layer
      puts $lef "        [lef_rect [lrange $box 1 end]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
  dict set port_counts $name [list [expr {[llength $straps] + [llength $bars]}] [llength [join $straps]] [llength $bars]]
}

puts $lef "  OBS"
foreach name {met1 met2 met3 met4} {
  if {$name eq "met4"} {
    puts $lef "    # met4 leaves every reserved track open outside the SRAMs"
  }
  puts $lef "    LAYER $name ;"
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 [dict get $obstructions $name]]] {
    puts $lef "      [lef_rect $box]"
  }
}
# OpenROAD drops the rest of an OBS after a layer that its technology lacks, and the
# sky130hd technology LEF has no OVERLAP layer, so the outline comes last.
puts $lef "    # L outline, last because a reader without an OVERLAP layer stops here
    LAYER OVERLAP ;
      POLYGON [join [lmap point $outline {join [lmap value $point {um $value}]}]] ;
  END
END $design

END LIBRARY"
close $lef
file rename -force $lef_path.tmp $lef_path

# Summary
puts "wrote $lef_path"
set pin_shapes {}
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict incr pin_shapes [[$box getTechLayer] getName] }
  }
}
puts "signal pins: [llength $signal_pins], shapes by layer: $pin_shapes"
dict for {name counts} $port_counts {
  lassign $counts ports straps bars
  puts "$name: $ports ports, $straps strap rectangles in one, $bars SRAM ring bars"
}
foreach name {met1 met2 met3 met4} {
  puts "$name obstruction rectangles: [llength [dict get $obstructions $name]]"
}
puts "met4 reserved tracks kept open: [llength $reserved] database obstructions"
