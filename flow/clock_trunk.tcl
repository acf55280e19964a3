# Mersey-NSD clock trunks on met3 and met4, sourced before global routing
#
# The rule's trunk runs from the root to the last buffer before the leaves, so every
# clock net that drives a clock buffer, inverter or delay cell is a trunk net. A net
# that drives only registers, macros and clock gates is a leaf net, and flow/cts.tcl
# leaves no net that drives both (review case C5). The global router keeps non-leaf
# clock nets within the -clock layer range.

set_routing_layers -clock met3-met4
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
}

proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {__clk(buf|dlybuf4s[0-9]+|inv)_} [$master getName]]} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

# The double-width rule is defined for the tree's own clkbuf_16 levels but not assigned:
# with it on those nets, global routing ran four times slower and dropped the rule on
# congested nets anyway (run R05).
set trunks [clock_trunk_nets]
puts "clock trunk nets on met3 and met4: [llength $trunks]"
