# Bad input for the IR drop check: VDD keeps only every fourth column of met4 straps.
# Written from the routed database, and the via stacks under each removed strap go too,
# so the rails in the channels between the SRAMs lose their only feed.

set source_db build/flow/6_final.odb
if {[info exists ::env(CASE_DB)] && $::env(CASE_DB) ne ""} { set source_db $::env(CASE_DB) }
read_db $source_db

set swire [lindex [[[ord::get_db_block] findNet VDD] getSWires] 0]
set straps {}
foreach box [$swire getWires] {
  if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} { lappend straps $box }
}
set columns [lsort -unique -integer [lmap box $straps {$box xMin}]]
if {[llength $columns] < 8} { error "[llength $columns] VDD strap columns in $source_db" }

# Straps to remove
set removed {}
foreach box $straps {
  if {[lsearch $columns [$box xMin]] % 4 == 0} continue
  lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each strap with every shape inside its outline
set shapes 0
foreach box [$swire getWires] {
  foreach outline $removed {
    lassign $outline x_min y_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      odb::dbSBox_destroy $box
      incr shapes
      break
    }
  }
}

set case_dir build/phys/cases
if {[info exists ::env(CASE_DIR)] && $::env(CASE_DIR) ne ""} { set case_dir $::env(CASE_DIR) }
file mkdir $case_dir
write_db $case_dir/ir_drop_thin.odb
puts "case from $source_db: [llength $removed] of [llength $straps] VDD straps removed\
  ([llength $columns] columns, every fourth kept), $shapes shapes in all"
