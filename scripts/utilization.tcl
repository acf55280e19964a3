# Mersey-NSD utilization: (standard cells + macros) over the L-shaped core
#
# openroad -exit scripts/utilization.tcl reports the starting and the final figure, or
# one database named by UTILIZATION_DB. The floorplan check sources this file with a
# design loaded.

proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set twice 0.0
  for {set index 0} {$index < [$points size] - 1} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {$index + 1}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2}]
}

# Cell, tap and macro areas and the core area in um2, and the utilization in percent.
# Tap cells and filler are counted apart, so that the figure compares with the
# synthesized area.
proc measure_utilization {{block ""}} {
  if {$block eq ""} { set block [ord::get_db_block] }
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [polygon_area [$block getCoreAreaPolygon]]
  set scale [expr {double($dbu) * $dbu}]
  return [dict create cells [expr {$cells / $scale}] taps [expr {$taps / $scale}] \
    macros [expr {$macros / $scale}] core [expr {$core / $scale}] \
    utilization [expr {100 * ($cells + $macros) / $core}] fill [expr {$fill / $scale}]]
}

if {[ord::get_db_block] eq "NULL" && [info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(UTILIZATION_DB)
  set figures [measure_utilization]
  puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
    {*}[lrange [dict values $figures] 0 4]]
} elseif {[ord::get_db_block] eq "NULL"} {
  source scripts/check_session.tcl
  set build $::env(FLOW_BUILD)
  set rows [list {stage source cells_um2 macros_um2 l_core_um2 utilization taps_um2 fill_um2}]
  set failed 0
  set stages {}

  # Stage databases, read side by side
  set final $build/6_final.odb
  if {[info exists ::env(UTILIZATION_FINAL_DB)] && $::env(UTILIZATION_FINAL_DB) ne ""} {
    set final $::env(UTILIZATION_FINAL_DB)
  }
  foreach {stage path} [list floorplan $build/2_floorplan.odb final $final] {
    set name [file tail $path]
    if {![file exists $path]} {
      lappend rows [list $stage $name - - - "FAIL missing" - -]
      incr failed
      continue
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set figures [measure_utilization [[$database getChip] getBlock]]
    # The routed database is read from a DEF, which carries no core area, and its core
    # polygon read 4.74 mm2 (run R19). The core does not change after the floorplan.
    if {$stage eq "final" && [dict exists $stages floorplan]} {
      set core [dict get $stages floorplan core]
      dict set figures core $core
      dict set figures utilization [expr {100 * ([dict get $figures cells] + [dict get $figures macros]) / $core}]
    }
    dict set stages $stage $figures
    lappend rows [list $stage $name {*}[lmap key {cells macros core} { format %.0f [dict get $figures $key] }] \
      [format %.1f%% [dict get $figures utilization]] [format %.0f [dict get $figures taps]] \
      [format %.0f [dict get $figures fill]]]
  }

  # Starting figure
  # The outline is sized from the synthesized area (cells and macros, before scan flops
  # and taps), so the starting figure takes that area over the floorplan's L core.
  set stat $build/logs/1_synth_stat.txt
  set synthesized ""
  if {[file exists $stat]} {
    set channel [open $stat]
    regexp {Chip area for module '\\?mersey_nsd': ([0-9.]+)} [read $channel] -> synthesized
    close $channel
  }
  if {$synthesized eq "" || ![dict exists $stages floorplan]} {
    set rows [linsert $rows 1 [list starting 1_synth_stat.txt - - - "FAIL no synthesized area" - -]]
    incr failed
  } else {
    set core [dict get $stages floorplan core]
    set macros [dict get $stages floorplan macros]
    set rows [linsert $rows 1 [list starting 1_synth_stat.txt [format %.0f [expr {$synthesized - $macros}]] \
      [format %.0f $macros] [format %.0f $core] [format %.1f%% [expr {100 * $synthesized / $core}]] - -]]
  }

  write_table utilization.rpt $rows
  if {$failed} { exit 1 }
}
