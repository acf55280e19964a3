# Mersey-NSD clock trunks on met3 and met4, sourced before global routing
#
# The rule's trunk runs from the root to the last buffer before the leaves, so every
# clock net with a clock buffer below it, through gates too, is a trunk net
# (flow/clock_nets.tcl). Only a leaf buffer's net to its registers and macro pins is a
# leaf net. The global router keeps the trunks within the -clock layer range.

source flow/clock_nets.tcl
set_routing_layers -clock met3-met4
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
}

# Hold trunks as special nets
# The wire path iterator leaves out the router's minimum-area patches (RECT entries),
# so the special copy lacks them. flow/route_def.py adds them from the regular entry
# of the DEF, since a signal routed beside a missing patch broke m3.2 (run R19).
proc hold_trunk_nets {nets} {
  set path_iterator [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set fixed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
          set direction [expr {[$shape getDX] < [$shape getDY] ? $odb::dbSBox_VERTICAL : $odb::dbSBox_HORIZONTAL}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            COREWIRE $direction
        }
      }
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    $net setSpecial
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
    }
  }
  return $fixed
}

# The double-width rule is defined for the tree's own clkbuf_16 levels but not assigned:
# with it on those nets, global routing ran four times slower and dropped the rule on
# congested nets anyway (run R05).
set trunks [clock_trunk_nets]
puts "clock trunk nets on met3 and met4: [llength $trunks]"
