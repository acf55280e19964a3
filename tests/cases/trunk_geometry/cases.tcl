# Cases of the trunk stage's minimum-area patches (flow/trunk_min_area.tcl) and signal
# keep-outs (flow/trunk_spacing.tcl), on a block of the technology LEF alone
#
# Each case builds its own trunk and says what the procedures must do with it:
#  A: a met4-to-met2 via stack with 0.16 um of met3 wire makes a met3 polygon under
#     0.24 um2; it gets one patch and then measures at least 0.24 um2.
#  B: the same stack with a met3 obstruction all round it: no patch fits, and the
#     procedure stops.
#  C: a 20 um met3 wire gets a keep-out on each side; beside a second trunk one track
#     away, the keep-out on that side is left out.
#  D: removing keep-outs of a list that names one that the block lacks stops.
# Prints "CASE name: ok" for each case that behaved and exits 1 on the first that did not.

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
source flow/trunk_min_area.tcl
source flow/trunk_spacing.tcl
set out $::env(CASE_DIR)

set db [ord::get_db]
set tech [ord::get_db_tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip cases]
$block setDieArea [odb::new_Rect 0 0 200000 200000]
foreach name {met2 met3 met4} { set $name [$tech findLayer $name] }
set via2 [$tech findVia M2M3_PR]
set via3 [$tech findVia M3M4_PR]
if {$via2 eq "NULL" || $via3 eq "NULL"} { puts "CASE setup: the technology LEF lacks M2M3_PR or M3M4_PR"; exit 1 }

# A met4 wire down to a via3 at (x, y), 0.16 um of met3 west to a via2, and met2 below.
proc stack_net {name x y} {
  global block met2 met3 met4 via2 via3
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $met4 ROUTED
  $encoder addPoint $x [expr {$y + 20000}]
  $encoder addPoint $x $y
  $encoder addTechVia $via3
  $encoder addPoint [expr {$x - 160}] $y
  $encoder addTechVia $via2
  $encoder addPoint [expr {$x - 160}] [expr {$y - 5000}]
  $encoder end
  return $net
}

proc fail {case message} {
  puts "CASE $case: FAILED, $message"
  exit 1
}

# A
set net_a [stack_net stack_a 50000 50000]
set small [small_polygons [dict get [wire_rects $net_a] met3] [expr {round(0.24 * 1e6)}]]
if {[llength $small] != 1} { fail A "[llength $small] met3 polygons under the minimum area before the patch, 1 expected" }
if {[catch {patch_trunk_min_area [list $net_a] $out/case_a.rpt} patches]} { fail A "stopped: $patches" }
if {$patches != 1} { fail A "$patches patches, 1 expected" }
set small [small_polygons [dict get [wire_rects $net_a] met3] [expr {round(0.24 * 1e6)}]]
if {[llength $small]} { fail A "still under the minimum area after the patch" }
puts "CASE A: ok"

# B
set net_b [stack_net stack_b 120000 50000]
# Obstructions 0.31 um outside the met3 polygon's outline on every side
set xs {}
set ys {}
foreach rect [dict get [wire_rects $net_b] met3] {
  lappend xs [lindex $rect 0] [lindex $rect 2]
  lappend ys [lindex $rect 1] [lindex $rect 3]
}
lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] bx0 by0 bx1 by1
set gap 310
foreach box [list [list [expr {$bx0 - 3000}] [expr {$by0 - $gap - 1000}] [expr {$bx1 + 3000}] [expr {$by0 - $gap}]] \
    [list [expr {$bx0 - 3000}] [expr {$by1 + $gap}] [expr {$bx1 + 3000}] [expr {$by1 + $gap + 1000}]] \
    [list [expr {$bx0 - $gap - 1000}] [expr {$by0 - $gap}] [expr {$bx0 - $gap}] [expr {$by1 + $gap}]] \
    [list [expr {$bx1 + $gap}] [expr {$by0 - $gap}] [expr {$bx1 + $gap + 1000}] [expr {$by1 + $gap}]]] {
  odb::dbObstruction_create $block $met3 {*}$box
}
if {![catch {patch_trunk_min_area [list $net_b] $out/case_b.rpt} message]} { fail B "patched a polygon with no room round it" }
if {![string match "*no patch mends*" $message]} { fail B "stopped for another reason: $message" }
puts "CASE B: ok ($message)"

# C
proc straight_net {name x0 x1 y} {
  global block met3
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $met3 ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
  return $net
}
set lone [straight_net lone 20000 40000 150000]
set made [trunk_keepouts [list $lone] $out/case_c1.txt]
if {$made != 2} { fail C "$made keep-outs beside a lone 20 um met3 wire, 2 expected" }
remove_trunk_keepouts $out/case_c1.txt
set pair_a [straight_net pair_a 60000 80000 150000]
set pair_b [straight_net pair_b 60000 80000 [expr {150000 + 680}]]
set made [trunk_keepouts [list $pair_a $pair_b] $out/case_c2.txt]
if {$made != 2} { fail C "$made keep-outs beside two wires one track apart, 2 expected (the outer sides)" }
puts "CASE C: ok"

# D
set channel [open $out/case_d.txt w]
puts $channel "met3 1 2 3 4"
close $channel
if {![catch {remove_trunk_keepouts $out/case_d.txt} message]} { fail D "a missing keep-out was not noticed" }
puts "CASE D: ok ($message)"
puts "trunk geometry cases: all behaved"
