# Mersey-NSD static IR drop of the core grid at the workload's instance power

source scripts/check_session.tcl
source flow/supply_check.tcl
set supply 1.8
set sram sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

# Limit and SRAM power from the locked limits
set limits_file signoff/mersey_nsd.limits.toml
if {![file readable $limits_file]} { fail "$limits_file cannot be read" }
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct *= *([0-9.]+)} $limits -> limit_pct]} { fail "no ir_drop_pct in $limits_file" }
if {![regexp -line "^macro_mw\\.$sram *= *(\[0-9.\]+)" $limits -> sram_mw]} { fail "no macro_mw of $sram in $limits_file" }

# Chip's met5 and instance power
set met5_pitch [setting IR_MET5_PITCH]
set met5_offset [setting IR_MET5_OFFSET]
set met5_width [setting IR_MET5_WIDTH]
set power_file [setting IR_POWER]
if {![file isfile $power_file] || ![file readable $power_file]} { fail "instance power file $power_file cannot be read" }

set database [read_check_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM rings off the grid
# The rings reach VDD and VSS only through the chip's met5, and the chip feeds each
# macro there, so the ring bars are taken off the pins and the macros off both nets in
# this session before the check of both grids (flow/supply_check.tcl).
if {[catch check_core_grid message]} { fail "core grid check: $message" }

# Instance power
set channel [open $power_file]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file does not start with the instance power header"
}
set file_power [dict create]
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $total]} {
    fail "$power_file line $line_number cannot be read: $line"
  }
  dict set file_power [string map {\\ {}} $name] [list $cell $total]
}
close $channel

# Instances on both sides
# Fill, tap and decap cells may be left out of the power file, and must draw nothing.
set problems {}
set cell_power 0.0
set cell_count 0
set sram_file_power 0.0
set sram_count 0
set unpowered 0
set powered [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set filler [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]}]
  incr unpowered $filler
  if {![dict exists $file_power $name]} {
    if {!$filler} { lappend problems "instance $name ([$master getName]) is not in the power file" }
    continue
  }
  lassign [dict get $file_power $name] cell total
  dict unset file_power $name
  if {$cell ne [$master getName]} {
    lappend problems "instance $name is $cell in the power file and [$master getName] in the database"
    continue
  }
  if {$filler && $total != 0} {
    lappend problems "fill or tap cell $name draws $total W"
    continue
  }
  if {$cell eq $sram} {
    set sram_file_power [expr {$sram_file_power + $total}]
    incr sram_count
    continue
  }

  # Liberty's internal power can be negative, and a few cells end below zero (a few nW
  # in all on the workload). They are taken as drawing nothing.
  if {$total <= 0} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $total
  dict set powered [$inst getName] 1
  set cell_power [expr {$cell_power + $total}]
  incr cell_count
}
foreach name [dict keys $file_power] {
  lappend problems "instance $name of the power file is not in the database"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { puts "FAIL $problem" }
  fail "[llength $problems] instances differ between $power_file and $database"
}
if {$sram_count != 9} { fail "$sram_count SRAM macros, expected 9" }
if {$cell_power <= 0} { fail "no standard cell power in $power_file" }

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed points
# A feed is the crossing of a met5 strap with a met4 strap of the same net, where the
# met5 strap lies wholly on the met4 one. VDD straps start at the offset above the
# die's bottom edge, and VSS straps lie half a pitch above VDD. PSM moves a feed that
# meets no node to the nearest met4 node anywhere, so each feed sits on a strap's axis.
set report_dir [file dirname [report_path ir_drop.rpt]]
set rows [list {net feeds grid_power_mw worst_drop_mv drop_pct limit_pct worst_at result}]
set failed 0
set offsets [list VDD $met5_offset VSS [expr {$met5_offset + $met5_pitch / 2.0}]]
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0}]
  set vsrc [file join $report_dir ir_feeds_$net_name.csv]
  set channel [open $vsrc w]
  set feeds 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu) + $met5_width / 2}]
      set high [expr {[$box yMax] / double($dbu) - $met5_width / 2}]
      set first [expr {int(ceil(($low - [dict get $offsets $net_name]) / $met5_pitch))}]
      for {set y [expr {[dict get $offsets $net_name] + $first * $met5_pitch}]} {$y <= $high} \
        {set y [expr {$y + $met5_pitch}]} {
        puts $channel [format "%.3f,%.3f,%.3f,%s" $x $y $met5_width $voltage]
        incr feeds
      }
    }
  }
  close $channel
  if {!$feeds} { fail "no met5 crossing on a met4 strap of $net_name" }

  # Analysis
  set voltage_file [file join $report_dir ir_voltage_$net_name.csv]
  if {[catch {tee -quiet -variable psm_report \
    "analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file"} message]} {
    fail "analyze_power_grid on $net_name: $message"
  }
  puts $psm_report
  if {![regexp {Total power *: *([-+.0-9eE]+) W} $psm_report -> psm_power] ||
      ![regexp {Worstcase IR drop *: *([-+.0-9eE]+) V} $psm_report -> worst_drop]} {
    fail "no IR report for $net_name"
  }

  # PSM reports a drop of zero when it has no solution, and prints three digits.
  if {abs($psm_power - $cell_power) > 0.01 * $cell_power} {
    fail [format "%s carries %.3g W of the %.4g W set" $net_name $psm_power $cell_power]
  }

  # Worst pin of a powered cell, and every powered cell on the net
  # PSM drops the power of an instance that has no node on the net without a word, so
  # each one must show in the pin voltages.
  set unseen $powered
  set channel [open $voltage_file]
  gets $channel
  set worst_pin {}
  set worst_pin_drop -1
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y pin_voltage
    if {![dict exists $powered $instance]} continue
    dict unset unseen $instance
    set drop [expr {abs($voltage - $pin_voltage)}]
    if {$drop > $worst_pin_drop} {
      set worst_pin_drop $drop
      set worst_pin [format "%s/%s (%.1f, %.1f)" $instance $terminal $x $y]
    }
  }
  close $channel
  if {[dict size $unseen]} {
    fail "[dict size $unseen] powered cells have no pin on $net_name, first [lindex [dict keys $unseen] 0]"
  }

  set drop_pct [expr {100.0 * $worst_drop / $supply}]
  set result [expr {$drop_pct > $limit_pct ? "FAIL" : "pass"}]
  if {$result ne "pass"} { incr failed }
  lappend rows [list $net_name $feeds [format %.2f [expr {$cell_power * 1e3}]] [format %.2f [expr {$worst_drop * 1e3}]] \
    [format %.3f $drop_pct] $limit_pct $worst_pin $result]
}

# Report
set resistances {}
foreach layer_name {met1 via via2 via3 met4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set unit [expr {[$layer getType] eq "CUT" ? "ohm a cut" : "ohm/sq"}]
  lappend resistances [format "%s %.3g %s" $layer_name [$layer getResistance] $unit]
}
set resistances [join $resistances ", "]
write_table ir_drop.rpt $rows
set channel [open [report_path ir_drop.rpt] a]
set notes [list \
  "database $database, instance power $power_file" \
  [format "grid current: %.2f mW of %d standard cells at %.2f V, none from the %d fill and tap cells" \
    [expr {$cell_power * 1e3}] $cell_count $supply $unpowered] \
  [format "SRAM macros: %d at %.1f mW each (%.2f mW in the power file), fed by the chip over their ring bars, not by this grid" \
    $sram_count $sram_mw [expr {$sram_file_power * 1e3}]] \
  [format "feed: met5 straps %.2f um wide every %.2f um per net, VDD from y = %.2f um, VSS half a pitch above, ideal at each met4 crossing" \
    $met5_width $met5_pitch $met5_offset] \
  "resistances: the technology LEF's as the database holds them, $resistances"]
foreach note $notes {
  puts $channel $note
  puts $note
}
close $channel
if {$failed} { exit 1 }
