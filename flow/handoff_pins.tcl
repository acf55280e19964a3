# Mersey-NSD pin order table of the routed block

source flow/rect_region.tcl

set build $::env(FLOW_BUILD)
set table_path $::env(HANDOFF_PINS)
read_db $build/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_rects [polygon_rects [die_points $block]]

# One row per signal pin, at the centre of its shape
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  set boxes [join [lmap bpin $bpins {$bpin getBoxes}]]
  if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] pin shapes, expected one" }
  set box [lindex $boxes 0]
  set side [outline_side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die_rects]
  if {$side eq "none"} { error "[$bterm getName] is not on one side of the outline" }
  set name [$bterm getName]
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus -
    set bit -
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {$side in {west east} ? $y : $x}]
  lappend rows [list $side $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] $bus $bit]
}

# Sides in the order west, south, east, north, each from its lower coordinate
set table [open $table_path.tmp w]
puts $table [join {pin direction side layer x_um y_um bus bit order} \t]
set counts {}
foreach side {west south east north} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row - - name direction layer x y bus bit
    puts $table [join [list $name $direction $side $layer $x $y $bus $bit [incr order]] \t]
  }
  if {$order} { lappend counts "$side $order" }
}
close $table
file rename -force $table_path.tmp $table_path
puts "wrote $table_path: [llength $rows] pins, [join $counts {, }]"
