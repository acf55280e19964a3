# Mersey-NSD clk arrival spread at the leaf buffers' inputs, at ss_100C_1v60

source scripts/check_session.tcl
set spread_limit 0.28

read_corner slow
set database [read_check_db]
set parasitics [read_parasitics]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/clock_tree.tcl

set problems {}
if {[[ord::get_db_block] findInst clk_root] eq "NULL"} {
  puts "FAIL no clk_root, so no tree of this flow"
  exit 1
}
set arrivals [leaf_arrivals clk]
if {![dict size $arrivals]} {
  puts "FAIL no leaf buffers below clk_root"
  exit 1
}
set spread [leaf_spread clk "leaf inputs"]
set early [tcl::mathfunc::min {*}[dict values $arrivals]]
set late [tcl::mathfunc::max {*}[dict values $arrivals]]
if {$spread > $spread_limit} { lappend problems [format "spread %.3f ns over %.2f ns" $spread $spread_limit] }
foreach {label time} [list earliest $early latest $late] {
  dict for {leaf arrival} $arrivals {
    if {$arrival == $time} { puts [format "%s %s %.3f ns" $label [$leaf getName] $arrival] }
  }
}

set result [expr {[llength $problems] ? "FAIL" : "pass"}]
write_table clock_leaf_spread.rpt [list {database parasitics leaves earliest latest spread limit result} \
  [list [file tail $database] $parasitics [dict size $arrivals] [format %.3f $early] [format %.3f $late] \
    [format %.3f $spread] $spread_limit $result]] 1
foreach problem $problems { puts "FAIL $problem" }
if {[llength $problems]} { exit 1 }
