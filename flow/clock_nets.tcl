# Mersey-NSD clock trunk nets, shared by the tree, the trunk routing and the manufacturability report

# A trunk net is a clock net with a clock buffer, inverter or delay cell below it,
# directly or through clock gates, so the trunk runs from the root to the inputs of the
# leaf buffers. Region nets (to gates) and gate nets (to leaf buffers) are trunks. A
# leaf net drives only registers, macros and diodes and stays a regular net.
proc clock_cell_master {master} {
  return [expr {![$master isBlock] && [regexp {__clk(buf|dlybuf4s[0-9]+|inv)_} [$master getName]]}]
}

proc clock_gate_master {master} {
  return [expr {![$master isBlock] && [regexp {__s?dlclkp_} [$master getName]]}]
}

proc clock_net_has_buffer_below {net {seen {}}} {
  if {[dict exists $::clock_net_memo $net]} { return [dict get $::clock_net_memo $net] }
  dict set ::clock_net_memo $net 0
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[clock_cell_master $master]} {
      set found 1
      break
    }
    if {[clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [clock_net_has_buffer_below [$output getNet]]} {
        set found 1
        break
      }
    }
  }
  dict set ::clock_net_memo $net $found
  return $found
}

# Every trunk net of the block: clock nets by signal type, and every net driven by a
# gate's GCLK whatever its type. The RTL gates' output nets keep the signal type of
# synthesis, and R31's tree left all 30 of them out of its trunk list. A net driven by a
# clock buffer is not enough, since repair puts clkbuf cells on signal nets too (scan
# enable, for one).
proc clock_trunk_nets {} {
  set ::clock_net_memo {}
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {![clock_gate_master [[$driver getInst] getMaster]] || [[$driver getMTerm] getName] ne "GCLK"} continue
    }
    if {[clock_net_has_buffer_below $net]} { lappend trunks $net }
  }
  return $trunks
}

# Loads of a trunk net that are not clock cells, gates or diodes (registers, macros)
proc clock_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[clock_cell_master $master] || [regexp {__diode_} [$master getName]]} continue
    if {[clock_gate_master $master] && [[$iterm getMTerm] getName] eq "CLK"} continue
    lappend sinks $iterm
  }
  return $sinks
}
