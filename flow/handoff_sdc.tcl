# Mersey-NSD stand-alone constraints of one mode on the routed block

set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(HANDOFF_THREADS)

# Hand-off corners, each with the wires of its extraction corner
define_corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(HANDOFF_DB)
foreach {corner spef} $::env(HANDOFF_SPEFS) {
  read_spef -corner $corner $spef
}

# The mode on the built tree
# The port budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival of /opt/signoff/sdc.tcl picks over the loaded corners. write_sdc keeps
# that register's clock pin as a -reference_pin, so the written file stands alone.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $output.body

# Header, and the SRAM derates once
# Each corner holds its own copy of the SRAM view under the same name, so write_sdc
# repeats the SRAM's derates once per corner.
set body [open $output.body]
set channel [open $output w]
puts $channel "# Mersey-NSD $mode mode of the routed block, written by OpenSTA from constraints/$mode.sdc"
puts $channel "# Input and output delays are referenced to a register's clock pin, so clocks must be propagated."
set derates {}
while {[gets $body line] >= 0} {
  if {[string match "set_timing_derate *" $line]} {
    if {$line in $derates} continue
    lappend derates $line
  }
  puts $channel $line
}
close $body
close $channel
file delete $output.body
