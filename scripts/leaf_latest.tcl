# Mersey-NSD latest clk arrival at the sinks of each leaf buffer, at ss_100C_1v60, as the
# trunk stage times it (flow SDC, propagated clocks), written to LEAF_LATEST as
# "leaf arrival_ns" lines. CHECK_DB and CHECK_SPEF (with CHECK_SPEF_PARTIAL) as in
# every check session; scripts/clock_leaf_offsets.py compares two such lists.

source scripts/check_session.tcl
read_corner slow
set database [read_check_db]
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/clock_tree.tcl
if {[[ord::get_db_block] findInst clk_root] eq "NULL"} {
  puts "FAIL no clk_root, so no tree of this flow"
  exit 1
}
set latest [leaf_latest clk]
if {![dict size $latest]} {
  puts "FAIL no leaf buffers below clk_root"
  exit 1
}
set channel [open $::env(LEAF_LATEST) w]
puts $channel "# [file tail $database] with $parasitics, flow SDC at ss"
dict for {leaf time} $latest { puts $channel [format "%s %.4f" [$leaf getName] $time] }
close $channel
puts "latest sink of [dict size $latest] leaves written to $::env(LEAF_LATEST)"
