# Mersey-NSD minimum-area check and patches on the clock trunks (flow/clock_route.tcl)
#
# In run R37 the trunk clk_region_623_net came down from met4 to clk_open_gate_60/CLK
# through a via stack whose met3 polygon (the via2 and via3 pads and two short wire
# pieces) covered 0.231 um2, against the met3 minimum area of 0.24 um2 (m3.6). The
# detailed router of the trunk stage read it clean, and every later routing held the
# trunk as it was, so sign-off's routing check and its DRC deck found it in the final
# layout. The stage therefore measures every polygon of every trunk on met1 to met4 by
# itself, and lengthens each one under the minimum area by a piece of wire along the
# layer's preferred direction, centred on the via, on the net's own wire, where no
# other trunk, supply shape or obstruction comes within the layer's spacing. The
# trunks hold no router patches (RECT entries) to leave out: run R37's 530 trunks had
# none.

# Minimum area (um2), width and spacing (um) and preferred direction of each layer, from
# the technology LEF; the patch aims at the minimum area plus trunk_area_margin.
set trunk_area_rules {
  met1 {0.083 0.14 0.14 H}
  met2 {0.0676 0.14 0.14 V}
  met3 {0.24 0.3 0.3 H}
  met4 {0.24 0.3 0.3 V}
}
set trunk_area_margin 0.02

# Area (dbu squared) of the union of a list of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
  set xs {}
  foreach rect $rects { lappend xs [lindex $rect 0] [lindex $rect 2] }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} { lappend spans [list $y0 $y1] }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + wide($covered) * ($xb - $xa)}]
  }
  return $area
}

# Two rectangles form one polygon when they overlap or share an edge of some length.
proc rects_join {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
}

# Shapes of one net's wire by layer: {layer {{x0 y0 x1 y1 via_or_empty} ...}}
proc wire_rects {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set path_iterator [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "trunk [$net getName] has a block via at ($x, $y), which the check does not read" }
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          dict lappend shapes $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [list $x $y]]
        }
      } else {
        dict lappend shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
      }
    }
  }
  return $shapes
}

# Polygons of one layer's shapes under the minimum area: {{rects via_points} ...}
proc small_polygons {rects min_area} {
  set count [llength $rects]
  set small {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] x0 y0 x1 y1
    if {wide($x1 - $x0) * ($y1 - $y0) < $min_area} { lappend small $i }
  }
  if {![llength $small]} { return {} }
  # Small shapes joined to a large one lie in a polygon of at least the minimum area.
  set parent {}
  set safe {}
  foreach i $small { dict set parent $i $i }
  foreach i $small {
    set rect [lindex $rects $i]
    for {set j 0} {$j < $count} {incr j} {
      if {$j == $i || ![rects_join $rect [lindex $rects $j]]} continue
      if {[lsearch -exact $small $j] < 0} {
        dict set safe $i 1
      } else {
        # Union of the two small shapes' sets
        set a $i
        while {[dict get $parent $a] != $a} { set a [dict get $parent $a] }
        set b $j
        while {[dict get $parent $b] != $b} { set b [dict get $parent $b] }
        if {$a != $b} { dict set parent $a $b }
      }
    }
  }
  set groups {}
  foreach i $small {
    set a $i
    while {[dict get $parent $a] != $a} { set a [dict get $parent $a] }
    dict lappend groups $a $i
  }
  set polygons {}
  dict for {root members} $groups {
    set joined_large 0
    foreach i $members { if {[dict exists $safe $i]} { set joined_large 1 } }
    if {$joined_large} continue
    set polygon {}
    set vias {}
    foreach i $members {
      set rect [lindex $rects $i]
      lappend polygon [lrange $rect 0 3]
      if {[lindex $rect 4] ne ""} { lappend vias [lindex $rect 4] }
    }
    if {[union_area $polygon] < $min_area} { lappend polygons [list $polygon [lsort -unique $vias]] }
  }
  return $polygons
}

# Shapes of other nets and obstructions on a layer, as {x0 y0 x1 y1 owner}
proc layer_neighbours {trunks layer_name} {
  set block [ord::get_db_block]
  set neighbours {}
  foreach net $trunks {
    set shapes [wire_rects $net]
    if {[dict exists $shapes $layer_name]} {
      foreach rect [dict get $shapes $layer_name] { lappend neighbours [list {*}[lrange $rect 0 3] [$net getName]] }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [lsearch -exact $trunks $net] >= 0} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          # A supply via counts with its whole outline on each layer that it joins.
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {$via eq "NULL"} { error "supply via of [$net getName] without a via master" }
          if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend neighbours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
  # A macro counts with its whole outline on every layer.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend neighbours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
    lappend neighbours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
  }
  return $neighbours
}

# Checks every trunk, patches what it can and returns the count of patches. Stops on a
# polygon that no patch mends, since a held trunk cannot be mended later.
proc patch_trunk_min_area {trunks report_file} {
  global trunk_area_rules trunk_area_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set report [open $report_file w]
  set found 0
  set patches 0
  set unmended {}
  set neighbour_cache {}
  foreach net $trunks {
    set shapes [wire_rects $net]
    dict for {layer_name rule} $trunk_area_rules {
      if {![dict exists $shapes $layer_name]} continue
      lassign $rule min_um2 width_um spacing_um direction
      set min_area [expr {round($min_um2 * $dbu * $dbu)}]
      set goal_area [expr {round(($min_um2 + $trunk_area_margin) * $dbu * $dbu)}]
      set width [expr {round($width_um * $dbu)}]
      set spacing [expr {round($spacing_um * $dbu)}]
      foreach polygon [small_polygons [dict get $shapes $layer_name] $min_area] {
        lassign $polygon rects vias
        incr found
        set area [union_area $rects]
        set where [lindex $rects 0]
        puts $report [format "%s %s: polygon of %.4f um2 at (%.3f, %.3f), minimum %.4f" [$net getName] $layer_name \
          [expr {$area / double($dbu * $dbu)}] [expr {[lindex $where 0] / double($dbu)}] \
          [expr {[lindex $where 1] / double($dbu)}] $min_um2]
        if {![llength $vias]} {
          lappend unmended "[$net getName] $layer_name: no via in the polygon"
          continue
        }
        if {![dict exists $neighbour_cache $layer_name]} {
          dict set neighbour_cache $layer_name [layer_neighbours $trunks $layer_name]
        }
        set neighbours [dict get $neighbour_cache $layer_name]
        # Candidate pieces: centred on a via, then reaching to one side only, longer
        # each step of 0.05 um, each kept on the 5 nm grid.
        set done 0
        foreach via $vias {
          lassign $via vx vy
          for {set reach 50} {$reach <= 1500 && !$done} {incr reach 50} {
            foreach {low high} [list [expr {$reach / 2}] [expr {$reach / 2}] 0 $reach $reach 0] {
              if {$direction eq "H"} {
                set piece [list [expr {$vx - $low - $width / 2}] [expr {$vy - $width / 2}] \
                  [expr {$vx + $high + $width / 2}] [expr {$vy + $width / 2}]]
                set ends [list [expr {$vx - $low}] $vy [expr {$vx + $high}] $vy]
              } else {
                set piece [list [expr {$vx - $width / 2}] [expr {$vy - $low - $width / 2}] \
                  [expr {$vx + $width / 2}] [expr {$vy + $high + $width / 2}]]
                set ends [list $vx [expr {$vy - $low}] $vx [expr {$vy + $high}]]
              }
              if {[union_area [concat $rects [list $piece]]] < $goal_area} continue
              lassign $piece px0 py0 px1 py1
              set clash ""
              foreach neighbour $neighbours {
                lassign $neighbour nx0 ny0 nx1 ny1 owner
                if {$owner eq [$net getName]} continue
                if {$nx0 < $px1 + $spacing && $nx1 > $px0 - $spacing && $ny0 < $py1 + $spacing && $ny1 > $py0 - $spacing} {
                  set clash $owner
                  break
                }
              }
              if {$clash ne ""} continue
              set encoder [odb::dbWireEncoder]
              $encoder append [$net getWire]
              $encoder newPath [$tech findLayer $layer_name] ROUTED
              $encoder addPoint [lindex $ends 0] [lindex $ends 1]
              $encoder addPoint [lindex $ends 2] [lindex $ends 3]
              $encoder end
              set new_area [union_area [concat $rects [list $piece]]]
              puts $report [format "  patched: %s piece from (%.3f, %.3f) to (%.3f, %.3f), polygon now %.4f um2" \
                $layer_name {*}[lmap value $ends { expr {$value / double($dbu)} }] \
                [expr {$new_area / double($dbu * $dbu)}]]
              lappend neighbours [list {*}$piece [$net getName]]
              incr patches
              set done 1
              break
            }
          }
          if {$done} break
        }
        if {!$done} { lappend unmended "[$net getName] $layer_name at ([lindex $where 0], [lindex $where 1]) dbu" }
      }
    }
  }
  puts $report "trunk polygons under the minimum area: $found, patched: $patches, not mended: [llength $unmended]"
  close $report
  puts "trunk minimum-area check: $found polygons under the minimum area, $patches patched"
  if {[llength $unmended]} { error "trunk polygons under the minimum area that no patch mends: [join $unmended {; }]" }
  # Every polygon is measured again with the patches in.
  set left 0
  foreach net $trunks {
    set shapes [wire_rects $net]
    dict for {layer_name rule} $trunk_area_rules {
      if {![dict exists $shapes $layer_name]} continue
      set min_area [expr {round([lindex $rule 0] * $dbu * $dbu)}]
      incr left [llength [small_polygons [dict get $shapes $layer_name] $min_area]]
    }
  }
  if {$left} { error "$left trunk polygons still under the minimum area after the patches" }
  return $patches
}
