# Bad input for the clock slew check: the clk leaf buffer with the most loads becomes a
# clkbuf_1, whose output slew is then far over the limit. Written from the clock tree
# database, and the pin that must be listed goes to clock_slew.expect.

set source_db build/flow/5_cts.odb
if {[info exists ::env(CASE_DB)] && $::env(CASE_DB) ne ""} { set source_db $::env(CASE_DB) }
read_db $source_db

# A leaf buffer is a clock buffer whose output reaches register clock pins.
proc register_loads {inst} {
  set net [[$inst findITerm X] getNet]
  set count 0
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
  }
  return $count
}

set weak NULL
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
  set loads [register_loads $inst]
  if {$loads > $most} {
    set most $loads
    set weak $inst
  }
}
if {$weak eq "NULL"} { error "no leaf clock buffer in $source_db" }
$weak swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]

set case_dir build/phys/cases
if {[info exists ::env(CASE_DIR)] && $::env(CASE_DIR) ne ""} { set case_dir $::env(CASE_DIR) }
file mkdir $case_dir
write_db $case_dir/clock_slew.odb
set channel [open $case_dir/clock_slew.expect w]
puts $channel "[$weak getName]/X slew"
close $channel
puts "case from $source_db: [$weak getName] is a clkbuf_1 driving $most register clock pins"
