# Mersey-NSD Liberty model of the routed block at one corner, func mode

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set_thread_count $::env(HANDOFF_THREADS)

# One corner per session
# With several corners loaded, write_timing_model puts the slow corner's clock-to-output
# into every view, and the fast view then hides hold misses at the chip's top.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Func mode without a driving cell
# The model counts a driving cell on clk into every arc, and the chip's own analysis
# adds the real driver, so the constraints are the stand-alone SDC without
# set_driving_cell.
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name mersey_nsd_$corner -cell_name mersey_nsd $output.body

# Ports whose worst path starts or ends at an SRAM
proc on_sram {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[get_name [[$pin instance] cell]] eq $::sram} { return 1 }
  }
  return 0
}
set sram_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength [lmap path_end $ends { if {[on_sram $path_end]} { set path_end } else continue }]]} {
      lappend sram_ports [get_full_name $port]
      break
    }
  }
}

# Header
set text "Mersey-NSD timing model of the routed block at $corner, func mode, written by OpenSTA\
  write_timing_model with the $::env(HANDOFF_RC) extraction of the kit's OpenRCX rules. The arcs\
  carry no on-chip variation derate and no clock uncertainty."
if {$corner eq "tt_025C_1v80"} {
  append text " The SRAMs ($sram) have a typical view only, which matches this corner."
} else {
  append text " The SRAMs ($sram) have a typical view only (TT, 1.8 V, 25 C), so figures\
    that rest on it are estimates at this corner."
  if {[llength $sram_ports]} {
    append text " The worst paths of these ports start or end at an SRAM: [join $sram_ports {, }]."
  } else {
    append text " No port's worst path starts or ends at an SRAM, so the view enters the arcs\
      only through the load of the SRAM clock pins on the clock tree."
  }
}
set header {}
set line ""
foreach word [regexp -all -inline {\S+} $text] {
  if {[string length "$line $word"] > 84} {
    lappend header $line
    set line $word
  } else {
    set line [string trimleft "$line $word"]
  }
}
lappend header $line

# Supply pins and the area's semicolon
# write_timing_model lists the block's supplies as signal inputs. They become pg_pins at
# the corner's voltage, so that the chip's tools do not expect a signal on them.
# It also leaves out the semicolon after the area, which Liberty requires.
set channel [open $output.body]
set model [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} { error "no nom_voltage in the model" }
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin_group [format {pin\("%s"\) \{[^{}]*\}} $name]
  set pg_group [format "pg_pin(\"%s\") \{\n      voltage_name : \"%s\";\n      pg_type : %s;\n    \}" \
    $name $name [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]]
  if {[regsub $pin_group $model $pg_group model] != 1} { error "supply $name is not a single pin group of the model" }
  lappend voltage_maps [format "  voltage_map (\"%s\", %s);" $name [expr {$type eq "POWER" ? $voltage : "0.00"}]]
}
regsub {(\n\s*area\s*:\s*[0-9.]+)[ \t]*\n} $model "\\1;\n" model
if {![regexp {\n\s*area\s*:\s*[0-9.]+;} $model]} { error "no area in the model" }
if {[regsub {(\n\s*nom_voltage[^\n]*\n)} $model "\\1[join $voltage_maps \n]\n" model] != 1} {
  error "no place for the voltage maps"
}

set channel [open $output w]
puts $channel "/* [join $header "\n   "] */"
puts -nonewline $channel $model
close $channel
file delete $output.body
puts "ports on an SRAM path: [llength $sram_ports]"
