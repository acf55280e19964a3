# Bad input for the clock skew check: one leaf buffer of the clk tree loses its input,
# so its registers are clocked by nothing. Written from the clock tree database.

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

set cut NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__clkbuf_} [[$inst getMaster] getName]] && [register_loads $inst]} {
    set cut $inst
    break
  }
}
if {$cut eq "NULL"} { error "no leaf clock buffer in $source_db" }
[$cut findITerm A] disconnect

set case_dir build/phys/cases
if {[info exists ::env(CASE_DIR)] && $::env(CASE_DIR) ne ""} { set case_dir $::env(CASE_DIR) }
file mkdir $case_dir
write_db $case_dir/clock_skew.odb
puts "case from $source_db: [$cut getName] has no input"
