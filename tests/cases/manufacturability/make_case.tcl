# Bad input for the manufacturability report, from a database with a clock tree
#
# One busy cell is moved against its left neighbour, a met4 wire is drawn on a reserved
# track, a region driver's net (clock gates only) gets a met2 wire, and a clock trunk
# net gets a met2 wire beside the via stack at its pin. The report must list all four. The substrings it must contain go to
# manufacturability.expect, the last of them on exactly one line.

set source_db build/flow/5_cts.odb
if {[info exists ::env(CASE_DB)] && $::env(CASE_DB) ne ""} { set source_db $::env(CASE_DB) }
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set expect {}

# Busy cell against its neighbour
# The first cell with five or more signal pins whose left neighbour is a logic cell.
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set moved NULL
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells] && $moved eq "NULL"} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    lassign [lindex $cells [expr {$index - 1}]] - left_x1 left
    if {$signals < 5 || [[$left getMaster] getType] ne "CORE"} continue
    $inst setLocation $left_x1 [lindex [$inst getLocation] 1]
    set moved $inst
    lappend expect "[$inst getName] ([[$inst getMaster] getName]) left side: [$left getName]"
  }
  if {$moved ne "NULL"} break
}
if {$moved eq "NULL"} { error "no busy cell with a logic cell on its left" }

# Wire on a reserved track, next to the moved cell
set pitch [expr {4 * [$met4 getPitchX]}]
set first [expr {[[$block getDieArea] xMin] + [$met4 getOffsetX]}]
lassign [$moved getLocation] x y
set track [expr {$first + $pitch * (($x - $first) / $pitch)}]
set net [[lindex [$moved getITerms] 0] getNet]
foreach iterm [$moved getITerms] {
  if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met4 ROUTED
$encoder addPoint $track $y
$encoder addPoint $track [expr {$y + round(20 * $dbu)}]
$encoder end
lappend expect "[$net getName] met4"

# Region net with a met2 wire
# A region driver's net drives only clock gates, whose own nets drive the leaf buffers,
# so it is a trunk although no clock buffer hangs on it. A met2 wire 20 um from its
# first pin must be listed.
set region NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
  set gates 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {__sdlclkp_} [$master getName]]} {
      incr gates
    } elseif {![regexp {__diode_} [$master getName]]} {
      incr others
    }
  }
  if {$gates && !$others} {
    set region $net
    break
  }
}
if {$region eq "NULL"} { error "no clock net in $source_db drives clock gates alone" }
set box [[lindex [$region getITerms] 0] getBBox]
set region_x [expr {[$box xMax] + round(20 * $dbu)}]
set region_y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder begin [odb::dbWire_create $region]
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $region_x $region_y
$encoder addPoint [expr {$region_x + round(10 * $dbu)}] $region_y
$encoder end
lappend expect "clock trunks on met3 and met4: [$region getName] met2"

# Trunk net with a met2 wire
# The first trunk gets a via stack from li1 to met3 at the middle of a pin, a met3 wire
# up from it, and a met2 wire from 5 to 15 um east of the stack. Only the met2 wire may
# be listed: the stack is allowed.
set trunk NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {__clk(buf|inv)} [$master getName]]} { set leaf 1 }
  }
  if {!$leaf && [llength [$net getITerms]]} {
    set trunk $net
    break
  }
}
if {$trunk eq "NULL"} { error "no clock trunk net in $source_db" }
set li1 [$tech findLayer li1]
set met2 [$tech findLayer met2]
set box [[lindex [$trunk getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath $li1 ROUTED
$encoder addPoint $x $y
foreach via {L1M1_PR M1M2_PR M2M3_PR} { $encoder addTechVia [$tech findVia $via] }
$encoder addPoint $x [expr {$y + round(30 * $dbu)}]
$encoder newPath $met2 ROUTED
$encoder addPoint [expr {$x + round(5 * $dbu)}] $y
$encoder addPoint [expr {$x + round(15 * $dbu)}] $y
$encoder end
lappend expect "clock trunks on met3 and met4: [$trunk getName] met2"

set case_dir build/phys/cases
if {[info exists ::env(CASE_DIR)] && $::env(CASE_DIR) ne ""} { set case_dir $::env(CASE_DIR) }
file mkdir $case_dir
write_db $case_dir/manufacturability.odb
set channel [open $case_dir/manufacturability.expect w]
puts $channel [join $expect \n]
close $channel
puts "case from $source_db:\n[join $expect \n]"
