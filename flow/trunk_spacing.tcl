# Mersey-NSD signal keep-outs beside the clock trunks (flow/clock_route.tcl)
#
# The trunk stage balances the tree on the trunks extracted alone. The signals that
# detailed routing later runs on the next tracks add coupling capacitance to them: in
# run R37 the trunks' extracted capacitance rose from 16.0 pF at the trunk stage to
# 24.1 pF in the final layout (median 1.5 times a trunk, 1.0 to 2.4 times), the leaf
# buffers' inputs, 0.169 ns apart at the trunk stage, came 0.57 ns apart at ss (the west
# of the die latest), and the clock skew check failed at 0.731 ns.
#
# So every long trunk wire in its layer's preferred direction (met3 horizontal, met4
# vertical, at least trunk_keepout_min_length) gets an obstruction on its own layer
# over the next track on each side, from the layer's spacing beyond the wire to the
# far edge of a wire on that track. The signals then run two tracks away at the
# nearest. An obstruction stops trunk_keepout_end short of each end of its wire, where
# via stacks and junctions lie, and is cut where it would come within the layer's
# spacing of another trunk shape, a supply shape, a macro or an existing obstruction.
# The obstructions stay through global and detailed routing and every ECO round;
# flow/final.tcl removes them, from the list that this stage writes, before the fill.

set trunk_keepout_min_length 5.0
set trunk_keepout_end 1.0
# layer: width, pitch and spacing (um), preferred direction
set trunk_keepout_layers {
  met3 {0.3 0.68 0.3 H}
  met4 {0.3 0.92 0.3 V}
}

# Buckets of 20 um for the conflict search
proc keepout_bucket_add {bucketsVar rect value} {
  upvar $bucketsVar buckets
  lassign $rect x0 y0 x1 y1
  set size 20000
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      dict lappend buckets "$bx,$by" $value
    }
  }
}

# Shapes within spacing of rect, but the one named skip: {{x0 y0 x1 y1} ...}
proc keepout_conflicts {buckets rect spacing skip} {
  lassign $rect x0 y0 x1 y1
  set size 20000
  set x0s [expr {$x0 - $spacing}]
  set y0s [expr {$y0 - $spacing}]
  set x1s [expr {$x1 + $spacing}]
  set y1s [expr {$y1 + $spacing}]
  set found {}
  for {set bx [expr {$x0s / $size}]} {$bx <= $x1s / $size} {incr bx} {
    for {set by [expr {$y0s / $size}]} {$by <= $y1s / $size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach other [dict get $buckets "$bx,$by"] {
        lassign $other ox0 oy0 ox1 oy1 id
        if {$id eq $skip} continue
        if {$ox0 < $x1s && $ox1 > $x0s && $oy0 < $y1s && $oy1 > $y0s} { lappend found [list $ox0 $oy0 $ox1 $oy1] }
      }
    }
  }
  return $found
}

# The parts of the interval a..b that lie outside every blocked interval, each at
# least least long
proc free_intervals {a b blocked least} {
  set pieces {}
  set start $a
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span c d
    if {$d <= $start} continue
    if {$c > $start} { lappend pieces [list $start [expr {min($c, $b)}]] }
    set start [expr {max($start, $d)}]
    if {$start >= $b} break
  }
  if {$start < $b} { lappend pieces [list $start $b] }
  return [lmap piece $pieces { expr {[lindex $piece 1] - [lindex $piece 0] >= $least ? $piece : [continue]} }]
}

# Makes the obstructions, writes them to list_file (layer x0 y0 x1 y1 in dbu, one a
# line) and returns their count.
proc trunk_keepouts {trunks list_file} {
  global trunk_keepout_min_length trunk_keepout_end trunk_keepout_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set min_length [expr {round($trunk_keepout_min_length * $dbu)}]
  set end_gap [expr {round($trunk_keepout_end * $dbu)}]
  set channel [open $list_file w]
  set made 0
  set left_out 0
  set cut 0
  set wanted 0
  set covered 0
  dict for {layer_name rule} $trunk_keepout_layers {
    lassign $rule width_um pitch_um spacing_um direction
    set width [expr {round($width_um * $dbu)}]
    set pitch [expr {round($pitch_um * $dbu)}]
    set spacing [expr {round($spacing_um * $dbu)}]
    set layer [$tech findLayer $layer_name]
    # Everything already on the layer
    set buckets {}
    set wires {}
    set serial 0
    foreach net $trunks {
      set shapes [wire_rects $net]
      if {![dict exists $shapes $layer_name]} continue
      foreach rect [dict get $shapes $layer_name] {
        set id "s[incr serial]"
        keepout_bucket_add buckets [lrange $rect 0 3] [list {*}[lrange $rect 0 3] $id]
        if {[lindex $rect 4] eq ""} { lappend wires [list {*}[lrange $rect 0 3] $id] }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] || [lsearch -exact $trunks $net] >= 0} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {$via eq "NULL"} { error "supply via of [$net getName] without a via master" }
            if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
          } elseif {[[$box getTechLayer] getName] ne $layer_name} continue
          keepout_bucket_add buckets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] supply]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      keepout_bucket_add buckets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro]
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
      keepout_bucket_add buckets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
    }
    # The next track beside each long wire
    set candidates {}
    foreach wire $wires {
      lassign $wire x0 y0 x1 y1 id
      if {$direction eq "H"} {
        if {$x1 - $x0 < $min_length || $y1 - $y0 != $width} continue
        set a [expr {$x0 + $end_gap}]
        set b [expr {$x1 - $end_gap}]
        set near [expr {$width / 2 + $spacing}]
        set far [expr {$pitch + $width / 2}]
        set center [expr {($y0 + $y1) / 2}]
        lappend candidates [list $a [expr {$center + $near}] $b [expr {$center + $far}] $id] \
          [list $a [expr {$center - $far}] $b [expr {$center - $near}] $id]
      } else {
        if {$y1 - $y0 < $min_length || $x1 - $x0 != $width} continue
        set a [expr {$y0 + $end_gap}]
        set b [expr {$y1 - $end_gap}]
        set near [expr {$width / 2 + $spacing}]
        set far [expr {$pitch + $width / 2}]
        set center [expr {($x0 + $x1) / 2}]
        lappend candidates [list [expr {$center + $near}] $a [expr {$center + $far}] $b $id] \
          [list [expr {$center - $far}] $a [expr {$center - $near}] $b $id]
      }
    }
    foreach candidate $candidates {
      lassign $candidate x0 y0 x1 y1 id
      # Beside its own wire the obstruction stands at the spacing already; every other
      # shape must be a spacing away, so the obstruction is cut where one comes nearer,
      # and pieces under min_length / 4 are left out.
      set blocked {}
      foreach other [keepout_conflicts $buckets [list $x0 $y0 $x1 $y1] $spacing $id] {
        lassign $other ox0 oy0 ox1 oy1
        if {$direction eq "H"} {
          lappend blocked [list [expr {$ox0 - $spacing}] [expr {$ox1 + $spacing}]]
        } else {
          lappend blocked [list [expr {$oy0 - $spacing}] [expr {$oy1 + $spacing}]]
        }
      }
      if {$direction eq "H"} {
        set pieces [free_intervals $x0 $x1 $blocked [expr {$min_length / 4}]]
      } else {
        set pieces [free_intervals $y0 $y1 $blocked [expr {$min_length / 4}]]
      }
      if {[llength $blocked]} { incr cut }
      if {![llength $pieces]} { incr left_out }
      foreach piece $pieces {
        lassign $piece a b
        set box [expr {$direction eq "H" ? [list $a $y0 $b $y1] : [list $x0 $a $x1 $b]}]
        odb::dbObstruction_create $block $layer {*}$box
        keepout_bucket_add buckets $box [list {*}$box keepout]
        puts $channel "$layer_name [join $box { }]"
        incr made
        set covered [expr {$covered + $b - $a}]
      }
      set wanted [expr {$wanted + ($direction eq "H" ? $x1 - $x0 : $y1 - $y0)}]
    }
  }
  close $channel
  puts [format "signal keep-outs beside the trunks: %d on met3 and met4, %.0f of %.0f um (%.0f%%); %d sides cut beside other shapes, %d of them left out" \
    $made [expr {$covered / double($dbu)}] [expr {$wanted / double($dbu)}] [expr {100.0 * $covered / max($wanted, 1)}] $cut $left_out]
  return $made
}

# Removes the keep-outs named in list_file; stops if one of them is missing.
proc remove_trunk_keepouts {list_file} {
  set block [ord::get_db_block]
  set channel [open $list_file]
  set listed {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    dict set listed $line 1
  }
  close $channel
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[dict exists $listed $key]} {
      odb::dbObstruction_destroy $obstruction
      dict unset listed $key
      incr removed
    }
  }
  if {[dict size $listed]} { error "[dict size $listed] trunk keep-outs of $list_file are not in the database" }
  puts "trunk keep-outs removed: $removed"
  return $removed
}
