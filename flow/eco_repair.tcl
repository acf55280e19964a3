# Mersey-NSD ECO round, repair mode (flow/eco.tcl): antennas on nets with diodes,
# slew, capacitance and timing

# Antennas on nets with diodes
# The antenna repair of the routing stage adds no diode to a net that has one already
# (GRT-0243). In run R23, 38 such nets broke a side-area ratio at one input, 26 of them
# at an SRAM input with 0.06 um2 of gate area, up to 3.5 times the limit that their diodes
# give. A buf_8 (0.74 um2 of gate area) beside each such input takes the long wire off
# it; the wire then ends at the buffer, and the new short net reaches the input.
set antenna_report $build/reports/${step}_eco_antenna.rpt
check_antennas -report_file $antenna_report
set antenna_pins [antenna_pins $antenna_report]
set dbu [$block getDbUnitsPerMicron]
set antenna_buffers 0
set antenna_buffer_insts {}
set antenna_buffer_pins {}
set antenna_skipped 0
# A leaf clock net gets diodes beside the input in place of a buffer. In run R37 three
# of these buffers stood between a leaf buffer and a register clock pin, and the latest
# of them (eco_antenna_buf_5_4_23, before u_whiten_qr.delay_line[3].taps[11]) made the
# latest clock pin at ss, 0.06 ns after the next one and over the skew limit. Three
# diodes beside the input, as the split round gives an input of a short net
# (flow/eco_split.tcl), add diffusion area and no delay of note.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set clock_diodes 0
set clock_diode_insts {}
set clock_diode_pins {}
dict for {pin net_name} $antenna_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "$antenna_report names $pin, which is not a pin of the block" }
  set net [$iterm getNet]
  set diodes 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
  }
  if {!$diodes || [$net getName] in $trunk_names} {
    incr antenna_skipped
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no shape for pin $pin" }
  if {[$net getSigType] eq "CLOCK"} {
    if {[[$inst getMaster] isBlock]} { error "leaf clock net [$net getName] breaks the antenna ratio at macro pin $pin" }
    for {set k 0} {$k < 3} {incr k} {
      set diode [odb::dbInst_create $block $diode_master "eco_clock_diode_${step}_$clock_diodes"]
      $diode setLocation [expr {round($x)}] [expr {round($y)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      dpl::set_padding_inst $diode 1 1
      lappend clock_diode_insts $diode
      lappend clock_diode_pins $iterm
      incr clock_diodes
    }
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    # Three microns out of the macro, across its nearest edge
    set box [$inst getBBox]
    set step_out [expr {3 * $dbu}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set x [expr {[$box xMin] - $step_out}] }
      1 { set x [expr {[$box xMax] + $step_out}] }
      2 { set y [expr {[$box yMin] - $step_out}] }
      3 { set y [expr {[$box yMax] + $step_out}] }
    }
  }
  set name "eco_antenna_buf_${step}_$antenna_buffers"
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL"} { error "timing graph has no pin $pin" }
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $sta_pin] \
    -buffer_name $name -net_name "eco_antenna_net_${step}_$antenna_buffers"]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} { error "insert_buffer made no buffer at $pin" }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend antenna_buffer_insts $buffer
  lappend antenna_buffer_pins $iterm
  incr antenna_buffers
}
# The buffers take legal places now, every other cell locked, so that repair sees the
# short nets as they will be. A buffer far from its input would bring the long wire back.
set locked {}
set new_insts [concat $antenna_buffer_insts $clock_diode_insts]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_insts]} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }
set far 0
foreach buffer $new_insts iterm [concat $antenna_buffer_pins $clock_diode_pins] {
  lassign [$iterm getAvgXY] found x y
  set box [$buffer getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$distance > 30} {
    puts [format "antenna buffer %s lies %.1f um from %s" [$buffer getName] $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr far
  }
}
puts "antenna buffers and leaf clock diodes more than 30 um from their input: $far"
# The short net from each buffer to its input is held from repair. The buffer itself is
# not, since repair stops on a net with a dont_touch load (RSZ-3006).
foreach buffer $antenna_buffer_insts { [[$buffer findITerm X] getNet] setDoNotTouch 1 }
puts "antenna pins over the ratio: [dict size $antenna_pins]; buffers beside inputs on nets with diodes:\
  $antenna_buffers; diodes beside leaf clock inputs: $clock_diodes on [expr {$clock_diodes / 3}] pins;\
  left to the antenna repair (no diode yet, or a held trunk): $antenna_skipped"

# Slew, capacitance and timing
# First on the extracted parasitics, so that repair sees the routed wires.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
design_summary "after repair"

# Long routed nets
# Repair finds a routed net over the slew limit on its extracted wire, but sizes the fix
# on the placement estimate, which says that the driver already suffices. In run R23's
# third-round trial, 51 such nets stayed over the limit (up to 1.24 ns at an SRAM
# input), nearly all of them 550 to 1,300 um long and driven by buf_12 or buf_16 already.
# Each net still over the limit here, which repair left unchanged and so still has its
# extracted wire, gets a buf_8 halfway between its driver and the centre of its loads.
set slew_report $build/reports/${step}_eco_slew.rpt
report_check_types -max_slew -violators -digits 3 > $slew_report
set slew_file [open $slew_report]
set slew_text [read $slew_file]
close $slew_file
set slew_nets {}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getName] in $trunk_names} continue
  dict set slew_nets [$net getName] $net
}
set repeaters 0
dict for {name net} $slew_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign [$driver getAvgXY] found dx dy
  if {!$found} continue
  set lx 0.0
  set ly 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set lx [expr {$lx + $x / double([llength $loads])}]
    set ly [expr {$ly + $y / double([llength $loads])}]
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} { error "timing graph has no net $name" }
  set made [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net \
    -buffer_name "eco_repeater_${step}_$repeaters" -net_name "eco_repeater_net_${step}_$repeaters"]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} { error "insert_buffer made no repeater on $name" }
  $buffer setLocation [expr {round(($dx + $lx) / 2)}] [expr {round(($dy + $ly) / 2)}]
  $buffer setPlacementStatus PLACED
  incr repeaters
}
puts "nets over the slew limit on their extracted wires after repair: [dict size $slew_nets], repeaters: $repeaters"

# Nets that repair creates have no extracted parasitics (EST-0027), so repair took them
# as wires of no length. In run R23 that left buffers of the smallest size at the far
# end of new wires of up to 650 um, and sign-off found 421 pins over the slew limit.
# The placement estimate of every net then gives the new nets a length, and slew and
# capacitance are repaired once more on it. On R23's final database the estimate
# flagged 153 pins, the new nets among them.
estimate_parasitics -placement
design_summary "placement estimate"
repair_design -slew_margin 20 -cap_margin 20
design_summary "after repair on the placement estimate"

# Setup and hold once more on the extracted parasitics: in the third-round trial on
# run R23 the repeaters, placed after the timing repair, left -0.169 ns of setup.
read_spef -corner slow $build/${input}_max.spef
read_spef -corner fast $build/${input}_min.spef
design_summary "extracted again"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
design_summary "after the second timing repair"
