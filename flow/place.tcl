# Mersey-NSD placement: global, scan stitching, repair and detailed

source flow/setup.tcl
read_db $build/3_pdn.odb
read_sdc constraints/flow.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_routing_layers -signal met1-met4
source flow/scan.tcl
source flow/padding.tcl

# Padding for busy cells (flow/padding.tcl)
set_busy_cell_padding

# Tie cells spread to their loads
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# Global placement, timed at both corners
# The logic region between the macro columns has about 4 mm2 of rows for 0.8 mm2 of
# cells and padding. At 0.45 the cells take about 1.8 mm2 of it, which leaves each
# bin more than half its area for repair buffers, the tree and routing.
set place_density 0.45
global_placement -timing_driven -density $place_density

# Capture flops beside their read-data pins
# A read-data pin may drive 27.56 fF, about 120 um of met3 with one flop input, and the
# placer weighs the flop's fan-out more than that one short net. Each capture flop goes
# to the row of its pin, just outside the macro's halo, and legalization settles it. A
# buffer that the timing-driven placement put in front of the flop goes along with it.
proc place_beside {inst macro_box pin_y east} {
  set block [ord::get_db_block]
  set halo [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  set width [[$inst getMaster] getWidth]
  set x [expr {$east ? [$macro_box xMax] + $halo : [$macro_box xMin] - $halo - $width}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + $site_width * (($x - [$box xMin]) / $site_width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      return
    }
  }
  error "no row beside the macro for [$inst getName]"
}

proc place_capture_flops {} {
  set block [ord::get_db_block]
  set flops 0
  set buffers 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![string match {dout*} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set east [expr {[$pin_box xMax] >= [$macro_box xMax]}]
      while {$net ne ""} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { lappend loads $load }
        }
        if {![llength $loads]} break
        if {[llength $loads] != 1} {
          error "[$macro getName]/[[$iterm getMTerm] getName] reaches [llength $loads] loads on [$net getName], not one capture flop"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        place_beside $inst $macro_box $pin_y $east
        if {[regexp {__(buf|clkbuf|dlygate)} $master]} {
          incr buffers
          set net [[$inst findITerm X] getNet]
        } elseif {[[$load getMTerm] getName] eq "D"} {
          incr flops
          set net ""
        } else {
          error "[$macro getName]/[[$iterm getMTerm] getName] reaches $master/[[$load getMTerm] getName], not a capture flop"
        }
      }
    }
  }
  puts "capture flops placed beside their pins: $flops, with $buffers buffers"
}
place_capture_flops

# Scan chains by location
stitch_scan_chains $build/scan_chains.tsv

# Port buffers and electrical repair
# The parasitics are estimated only once the chains are in, since the stitching edits
# the netlist behind the estimator's back.
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
estimate_parasitics -placement

# Detailed placement
# improve_placement is left out, because on the L outline it breaks the legal
# placement and then stops with "bad optional access".
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} { error "$violations placement violations" }
global_connect
estimate_parasitics -placement

# Setup repair at ideal clocks
# The area-flow mapping leaves a few paths just short at ss after placement (run R30:
# -0.088 ns on three endpoints), which are repaired here so that the tree stage's repair
# is left what the tree adds.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} { error "$violations placement violations after repair" }
global_connect
estimate_parasitics -placement
report_design_area

write_db $build/4_place.odb

source flow/supply_check.tcl
check_core_grid
