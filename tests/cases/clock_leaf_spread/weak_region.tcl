# Bad input for the leaf spread check: one region driver of the clk tree becomes a
# clkbuf_1, which puts its leaves about half a nanosecond late at ss.

set source_db build/flow/5_cts.odb
if {[info exists ::env(CASE_DB)] && $::env(CASE_DB) ne ""} { set source_db $::env(CASE_DB) }
read_db $source_db

set weak NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_region_[0-9]+$} [$inst getName]]} {
    set weak $inst
    break
  }
}
if {$weak eq "NULL"} { error "no region driver in $source_db" }
$weak swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]

set case_dir build/phys/cases
if {[info exists ::env(CASE_DIR)] && $::env(CASE_DIR) ne ""} { set case_dir $::env(CASE_DIR) }
file mkdir $case_dir
write_db $case_dir/clock_leaf_spread.odb
puts "case from $source_db: [$weak getName] is a clkbuf_1"
