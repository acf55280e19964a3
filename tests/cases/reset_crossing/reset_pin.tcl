# Bad input for the reset crossing check: the pclk-side pready flop takes its reset from
# u_core_reset's second stage, as u_core_alive's flops did when it was a reset
# synchronizer. Written from CASE_DB into CASE_DIR/reset_crossing.odb.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set source NULL
set target NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_core_reset.second_stage*} $name]} { set source $inst }
  if {[string match {u_apb_bridge.pready*} $name]} { set target $inst }
}
if {$source eq "NULL" || $target eq "NULL"} { error "u_core_reset.second_stage or u_apb_bridge.pready not found" }

set reset_net [[$source findITerm Q] getNet]
set reset_pin [$target findITerm RESET_B]
if {$reset_pin eq "NULL"} { error "[$target getName] has no RESET_B pin" }
$reset_pin disconnect
$reset_pin connect $reset_net
puts "[$target getName]/RESET_B now on [$reset_net getName]"
write_db $::env(CASE_DIR)/reset_crossing.odb
