# Mersey-NSD metal fill and final views

source flow/setup.tcl
read_db $build/5_9_eco.odb
# The signal keep-outs beside the trunks (flow/trunk_spacing.tcl) go before the fill.
source flow/trunk_spacing.tcl
remove_trunk_keepouts $build/clock_trunk_keepouts.txt
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# Metal fill on met1 to met4
# The fill rules come from a run-time copy of the platform's, without met5, which is the
# chip's. Fill that lands on a reserved met4 track is removed again, since those tracks
# must stay empty outside the macros.
density_fill -rules $build/views/fill.json

set block [ord::get_db_block]

# The fill covers the die's bounding box, so the notch of the L, which belongs to the
# analog front end, got fill on every layer (run R07's first final database). Fill that
# reaches into the notch is removed. The notch is the corner that the die polygon
# cuts from its bounding box: its one vertex inside the box.
set die_points [[$block getDieAreaPolygon] getPoints]
set die_x {}
set die_y {}
for {set i 0} {$i < [$die_points size]} {incr i} {
  lappend die_x [[$die_points get $i] x]
  lappend die_y [[$die_points get $i] y]
}
set die_x1 [tcl::mathfunc::max {*}$die_x]
set die_y1 [tcl::mathfunc::max {*}$die_y]
set notch {}
foreach x $die_x y $die_y {
  if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} { set notch [list $x $y] }
}
if {$notch eq ""} { error "the die polygon has no inner vertex: no notch found" }
lassign $notch notch_x notch_y
set notch_fills 0
foreach fill [$block getFills] {
  set shape [$fill getRect]
  if {[$shape xMax] > $notch_x && [$shape yMax] > $notch_y} {
    odb::dbFill_destroy $fill
    incr notch_fills
  }
}
puts [format "fill shapes removed from the notch above (%.2f, %.2f) um: %d" \
  [expr {$notch_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$notch_y / double([$block getDbUnitsPerMicron])}] $notch_fills]

set met4 [[ord::get_db_tech] findLayer met4]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4} { lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set spacing [$met4 getSpacing]
# The obstructions are thin vertical strips; sorted by their west edge, each fill shape
# is compared only with those whose west edge lies west of its own east edge.
set reserved [lsort -integer -index 0 $reserved]
set west_edges [lmap box $reserved {lindex $box 0}]
set widest 0
foreach box $reserved { set widest [expr {max($widest, [lindex $box 2] - [lindex $box 0])}] }
set removed 0
set met4_fills 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $met4} continue
  incr met4_fills
  set shape [$fill getRect]
  set last [lsearch -integer -bisect $west_edges [expr {[$shape xMax] + $spacing - 1}]]
  for {set i $last} {$i >= 0} {incr i -1} {
    lassign [lindex $reserved $i] x0 y0 x1 y1
    if {$x0 + $widest < [$shape xMin] - $spacing} break
    if {[$shape xMax] + $spacing > $x0 && [$shape xMin] - $spacing < $x1 &&
        [$shape yMax] + $spacing > $y0 && [$shape yMin] - $spacing < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "met4 fill shapes: $met4_fills, removed from reserved tracks: $removed"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
