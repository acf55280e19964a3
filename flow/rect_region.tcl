# Rectangle sets for the hand-off abstract and its check

# Rectangles are {x0 y0 x1 y1} in database units. The area is cut into slabs between the
# x coordinates of all edges (y coordinates with axis y), each slab keeps the intervals
# of the areas that span it less those of the holes, and an interval that goes on
# unchanged into the next slab stays one rectangle. The result has no overlaps.
proc region_rects {areas holes {axis x}} {
  if {$axis eq "y"} {
    set turned [region_rects [lmap box $areas {swap_axes $box}] [lmap box $holes {swap_axes $box}]]
    return [lmap box $turned {swap_axes $box}]
  }
  set cuts {}
  foreach box [concat $areas $holes] { lappend cuts [lindex $box 0] [lindex $box 2] }
  set cuts [lsort -integer -unique $cuts]
  set areas [lsort -integer -index 0 $areas]
  set holes [lsort -integer -index 0 $holes]
  set next_area 0
  set next_hole 0
  set active_areas {}
  set active_holes {}
  set open {}
  set rects {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    while {$next_area < [llength $areas] && [lindex $areas $next_area 0] <= $low} {
      lappend active_areas [lindex $areas $next_area]
      incr next_area
    }
    while {$next_hole < [llength $holes] && [lindex $holes $next_hole 0] <= $low} {
      lappend active_holes [lindex $holes $next_hole]
      incr next_hole
    }
    set active_areas [lmap box $active_areas { if {[lindex $box 2] <= $low} continue; set box }]
    set active_holes [lmap box $active_holes { if {[lindex $box 2] <= $low} continue; set box }]

    set intervals [interval_union [lmap box $active_areas {list [lindex $box 1] [lindex $box 3]}]]
    foreach box $active_holes {
      set intervals [interval_less $intervals [lindex $box 1] [lindex $box 3]]
    }

    set continued {}
    foreach interval $intervals {
      dict set continued $interval [expr {[dict exists $open $interval] ? [dict get $open $interval] : $low}]
    }
    dict for {interval start} $open {
      if {![dict exists $continued $interval]} { lappend rects [list $start [lindex $interval 0] $low [lindex $interval 1]] }
    }
    set open $continued
  }
  dict for {interval start} $open {
    lappend rects [list $start [lindex $interval 0] [lindex $cuts end] [lindex $interval 1]]
  }
  return $rects
}

proc swap_axes {box} {
  lassign $box x0 y0 x1 y1
  return [list $y0 $x0 $y1 $x1]
}

proc interval_union {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc interval_less {intervals cut_low cut_high} {
  set rest {}
  foreach interval $intervals {
    lassign $interval low high
    if {$high <= $cut_low || $low >= $cut_high} {
      lappend rest $interval
      continue
    }
    if {$low < $cut_low} { lappend rest [list $low $cut_low] }
    if {$high > $cut_high} { lappend rest [list $cut_high $high] }
  }
  return $rest
}

# Rectangles of a rectilinear polygon, from the horizontal edges that cross each slab
proc polygon_rects {points} {
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set edges {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {$y0 == $y1 && $x0 != $x1} { lappend edges [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0] }
  }
  set slabs {}
  foreach low [lrange $xs 0 end-1] high [lrange $xs 1 end] {
    set ys [lsort -integer [lmap edge $edges {
      lassign $edge x0 x1 y
      if {$x0 > $low || $x1 < $high} continue
      set y
    }]]
    foreach {y0 y1} $ys { lappend slabs [list $low $y0 $high $y1] }
  }
  return [region_rects $slabs {}]
}

# Points of the die polygon, without the closing repeat of the first
proc die_points {block} {
  set polygon [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$polygon size]} {incr i} {
    lappend points [list [[$polygon get $i] x] [[$polygon get $i] y]]
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }
  return $points
}

# Side of the outline that a pin shape lies on: the side beyond which the point one
# database unit out from the shape's edge centre is outside the die
proc outline_side {box die_rects} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set sides {}
  foreach {side px py} [list west [expr {$x0 - 1}] $y east [expr {$x1 + 1}] $y \
                             south $x [expr {$y0 - 1}] north $x [expr {$y1 + 1}]] {
    set inside 0
    foreach rect $die_rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$px >= $rx0 && $px <= $rx1 && $py >= $ry0 && $py <= $ry1} { set inside 1 }
    }
    if {!$inside} { lappend sides $side }
  }
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}
