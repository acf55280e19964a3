# Bad input for the floorplan check: the placed database with u_chan1's SRAM moved 6.9 um
# north, written to $FLOW_BUILD/cases/moved_macro.odb. The check must fail it on the
# released floorplan.

read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_chan1?u_mem [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 6900}]
    $inst setPlacementStatus LOCKED
  }
}
file mkdir $::env(FLOW_BUILD)/cases
write_db $::env(FLOW_BUILD)/cases/moved_macro.odb
