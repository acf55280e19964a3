# Mersey-NSD metal fill and final views

source flow/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# Metal fill on met1 to met4
# The fill rules come from a run-time copy of the platform's, without met5, which is the
# chip's. Fill that lands on a reserved met4 track is removed again, since those tracks
# must stay empty outside the macros.
density_fill -rules $build/views/fill.json

set block [ord::get_db_block]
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
