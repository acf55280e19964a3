# Session setup and report tables, shared by the layout checks

proc report_path {name} {
  set folder build/phys
  if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} { set folder $::env(REPORT_DIR) }
  file mkdir $folder
  return [file join $folder $name]
}

# Rows are lists of cells, the first row is the header. With append, the header is
# written only when the file is new, so that one session per corner adds one row.
proc write_table {name rows {append 0}} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} { lappend widths $width }
      lset widths $column [expr {max([lindex $widths $column], $width)}]
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set line {}
    foreach cell $row width $widths { lappend line [format "%-*s" [expr {max($width, 12)}] $cell] }
    lappend lines [string trimright [join $line "  "]]
  }
  set path [report_path $name]
  if {$append && [file exists $path] && [file size $path] > 0} {
    set lines [lrange $lines 1 end]
    set channel [open $path a]
  } else {
    set channel [open $path w]
  }
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $path
}

# CHECK_DB, or the final database
proc read_check_db {} {
  set database build/flow/6_final.odb
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set database $::env(CHECK_DB) }
  if {![file exists $database]} {
    puts "FAIL database $database is missing"
    exit 1
  }
  read_db $database
  puts "checking $database"
  return $database
}

# One corner's cell Liberty and the run-time SRAM view, which is typical only
proc read_corner {corner} {
  set corner_libs {
    slow sky130_fd_sc_hd__ss_100C_1v60
    typical sky130_fd_sc_hd__tt_025C_1v80
    fast sky130_fd_sc_hd__ff_n40C_1v95
  }
  if {![dict exists $corner_libs $corner]} {
    puts "FAIL corner '$corner' is not one of [dict keys $corner_libs]"
    exit 1
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib
  read_liberty $::env(SRAM_LIB)
}

# CHECK_SPEF, or the placement estimate
# Parasitics go in ahead of the SDC, whose port budgets time the tree as soon as it is read.
# With CHECK_SPEF_PARTIAL=1 the SPEF holds only the nets routed so far (the clock trunks
# after the trunk stage), and every other net keeps the placement estimate.
proc read_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {[info exists ::env(CHECK_SPEF_PARTIAL)] && $::env(CHECK_SPEF_PARTIAL) eq "1"} {
      source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
      estimate_parasitics -placement
      read_spef $::env(CHECK_SPEF)
      return "[file tail $::env(CHECK_SPEF)]+estimate"
    }
    read_spef $::env(CHECK_SPEF)
    return [file tail $::env(CHECK_SPEF)]
  }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate"
}
