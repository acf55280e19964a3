# Mersey-NSD floorplan

source flow/setup.tcl

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_FLOW_LEF)
read_verilog $build/1_synth.v
link_design mersey_nsd
read_sdc constraints/flow.sdc
set_flow_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(SRAM) && [regexp {^(u_[a-z]+[0-9])[./]u_mem$} [$inst getName] -> unit]} {
      dict set macros $unit $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set expected {u_sym0 u_sym1 u_chan0 u_chan1 u_chan2 u_bgcov0 u_bgcov1 u_imcov0 u_imcov1}
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
  error "SRAM instances found: [dict keys $macros], expected: $expected"
}
puts [format "synthesized area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Outline
# The die is a square with its northeast notch cut out (40% of the width, 45% of the
# height). The core is the L inset by the margins. Release 1.0 sized the side so that
# its (cells + macros) filled 45% of the L core; the side is now fixed, so that the
# notch, the macros and the pins stay where 1.0 put them whatever the netlist's area.
# FLOORPLAN_SIDE (um) must be set (flow/flow.mk).
set notch_width 0.40
set notch_height 0.45
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
if {![info exists ::env(FLOORPLAN_SIDE)] || ![string is double -strict $::env(FLOORPLAN_SIDE)]} {
  error "FLOORPLAN_SIDE is not set: the outline is fixed at release 1.0's side (flow/flow.mk)"
}
set side $::env(FLOORPLAN_SIDE)
set notch_x [expr {(1.0 - $notch_width) * $side}]
set notch_y [expr {(1.0 - $notch_height) * $side}]

# Core corners on the site and row grid
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $site_width * floor(($side - 2 * $margin_x) / $site_width)}]
set core_y1 [expr {$core_y0 + $row_height * floor(($side - 2 * $margin_y) / $row_height)}]
set inner_x [expr {$core_x0 + $site_width * floor(($notch_x - $margin_x - $core_x0) / $site_width)}]
set inner_y [expr {$core_y0 + $row_height * floor(($notch_y - $margin_y - $core_y0) / $row_height)}]

set die_outline [list 0 0  $side 0  $side $notch_y  $notch_x $notch_y  $notch_x $side  0 $side]
set core_outline [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $inner_y \
                       $inner_x $inner_y  $inner_x $core_y1  $core_x0 $core_y1]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site unithd
source $platform/make_tracks.tcl

set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $inner_x) * ($core_y1 - $inner_y)}]
puts [format "die %.2f um square, notch from (%.2f, %.2f), L core %.0f um2, utilization %.1f%%" \
  $side $notch_x $notch_y $core_l_area [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# Routing layers
# Signals stay on met1 to met4, since met5 belongs to the chip.
set_routing_layers -signal met1-met4
$block setMaxRoutingLayer [[$tech findLayer met4] getRoutingLevel]

# Reserved met4 tracks
# Every fourth met4 track from the die's west edge carries the chip's ADC bus. The
# pitch, offset and width come from the technology LEF.
set met4 [$tech findLayer met4]
set track_pitch [expr {[$met4 getPitchX] / double($dbu)}]
set track_offset [expr {[$met4 getOffsetX] / double($dbu)}]
set track_width [expr {[$met4 getWidth] / double($dbu)}]
set track_spacing [expr {[$met4 getSpacing] / double($dbu)}]
set reserved_pitch [expr {4 * $track_pitch}]
set reserved_first $track_offset

# Macro x residue
# Each macro's pins reach into it 1.06 um from both vertical edges (the long edges of
# the unturned view), as met4 stubs across the edge, and they keep clear of the
# reserved tracks. The router reaches such a stub by a via3 on the nearest met4 track
# inside it. In a trial with one turned macro (run R18), that track 0.46 or 0.02 um
# inside an edge made the router run met4 along the edge instead, with a violation at
# almost every stub on that edge, while at 0.12 to 0.40 and at 0.58 um inside it left
# at most two on the whole macro. So the west edge sits where the nearest track is the
# same depth inside both edges (0.35 um for this macro's width, the one solution under
# half a pitch), on the manufacturing grid; of those offsets the one that keeps the
# pins furthest from the reserved tracks is taken.
set sram_master [[dict get $macros u_sym0] getMaster]
set macro_width [expr {[$sram_master getHeight] / double($dbu)}]
set macro_height [expr {[$sram_master getWidth] / double($dbu)}]
set pin_depth 0.0
foreach mterm [$sram_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      if {[$box yMin] == 0 || [$box yMax] == [$sram_master getHeight]} {
        set pin_depth [expr {max($pin_depth, ([$box yMax] - [$box yMin]) / double($dbu))}]
      }
    }
  }
}
set macro_rest [expr {fmod($macro_width, $reserved_pitch)}]
set keep_clear [expr {$track_width / 2 + $track_spacing}]
set grid [expr {[$tech getManufacturingGrid] / double($dbu)}]
proc track_depth {edge direction} {
  # Depth of the nearest met4 track inside an edge; direction 1 looks east, -1 west.
  global track_offset track_pitch
  set phase [expr {fmod($direction * ($track_offset - $edge), $track_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $track_pitch}] }
  return $phase
}
set best_room -1
for {set step 0} {$step * $grid < $reserved_pitch} {incr step} {
  set offset [expr {$step * $grid}]
  set west [expr {$reserved_first + $offset}]
  set west_depth [track_depth $west 1]
  set east_depth [track_depth [expr {$west + $macro_width}] -1]
  if {abs($west_depth - $east_depth) > $grid / 2 || $west_depth > $track_pitch / 2} continue
  set room $reserved_pitch
  foreach {low high} [list $offset [expr {$offset + $pin_depth}] \
                           [expr {$offset + $macro_rest - $pin_depth}] [expr {$offset + $macro_rest}]] {
    set track [expr {floor($low / $reserved_pitch) * $reserved_pitch}]
    set room [expr {min($room, $low - $track, $track + $reserved_pitch - $high)}]
  }
  if {$room > $best_room} {
    set best_room $room
    set macro_offset $offset
    set macro_track_depth $west_depth
  }
}
if {$best_room < $keep_clear} {
  error "no macro x offset keeps its pins $keep_clear um from the reserved tracks"
}
puts [format "macro x offset %.3f um past a reserved track, pins %.2f um clear, nearest met4 track %.3f um inside both edges" \
  $macro_offset $best_room $macro_track_depth]

proc macro_x {x} {
  global reserved_first reserved_pitch macro_offset
  set turns [expr {round(($x - $reserved_first - $macro_offset) / $reserved_pitch)}]
  return [expr {$reserved_first + $macro_offset + $turns * $reserved_pitch}]
}

proc macro_y {y direction} {
  global core_y0 row_height
  set rows [expr {($y - $core_y0) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$core_y0 + $row_height * $rows}]
}

# Macro placement
# The macros stand at the die's edges in three columns, each with its working read port
# toward one logic region in the middle. The west column holds the symbol buffer and two
# channel macros, written from the input strip along the west edge and read from the
# east. The column against the notch holds the third channel macro and the background
# set, the east column the impulse set, all read from the west. R270 and MXR90 face
# port 1 east and port 0 west; R90 and MYR90 the reverse. Stacked pairs are mirrored so
# that their control pins meet in the channel between them.
set edge_gap 40.0
set stack_gap 60.0
set input_strip 120.0

set west_x [expr {$core_x0 + $input_strip}]
set notch_column_x [expr {$inner_x - $edge_gap - $macro_width}]
set east_x [expr {$core_x1 - $edge_gap - $macro_width}]
# Each macro's top edge sits 0.8 to 1.6 um above a line of the global router's grid
# (15 met2 pitches, 6.9 um, from the die's origin). With the edge 3.4 um above one, the
# tile it cuts had no vertical capacity and the pins on that edge overflowed (run R11).
# The macro is exactly 99 tiles tall, so its bottom edge lies the same way.
set met2 [$tech findLayer met2]
set tile [expr {15 * [$met2 getPitchX] / double($dbu)}]

# Each macro's met4 pins on the edges of the unturned view (dout, din, addr, wmask and
# controls) become 0.38 um stubs across the turned macro's side edge. They sit at
# 0.19 um modulo the met3 pitch from the view's origin, so a macro on the row grid put
# every pin centre 0.15 um off a met3 track. The detailed router then reached each pin
# by a via beside it and a sliver of met4, and after five rounds 770 violations stayed,
# all on those stubs: non-sufficient metal overlaps and met4 spacing to the next pin,
# 0.3 um away (run R17). So each macro stands off the row grid by the amount that puts
# the pin centres on met3 tracks, where a via3 inside the stub leads straight out on
# met3. Both turn directions give the same phase; the script stops if they do not.
set met3 [$tech findLayer met3]
set met3_pitch [expr {[$met3 getPitchY] / double($dbu)}]
set met3_offset [expr {[$met3 getOffsetY] / double($dbu)}]
set pin_phases {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      if {[$box yMin] != 0 && [$box yMax] != [$sram_master getHeight]} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      # R90 and MXR90 put the view's x at y0 + x, R270 and MYR90 at y0 + width - x.
      foreach position [list $centre [expr {$macro_height - $centre}]] {
        dict set pin_phases [format %.3f [expr {fmod($position, $met3_pitch)}]] 1
      }
    }
  }
}
if {[dict size $pin_phases] != 1} { error "the macro's edge pins lie at phases [dict keys $pin_phases] of the met3 pitch" }
set pin_phase [lindex [dict keys $pin_phases] 0]
set pin_shift [expr {fmod($met3_offset - $pin_phase + 2 * $met3_pitch, $met3_pitch)}]
puts [format "macro pins at %.3f um modulo the met3 pitch: macros %.3f um above the row grid" $pin_phase $pin_shift]

proc macro_level {y} {
  global macro_height tile pin_shift
  set y [macro_y $y up]
  while {1} {
    set above [expr {fmod($y + $pin_shift + $macro_height, $tile)}]
    if {$above >= 0.8 && $above <= 1.6} { return [expr {$y + $pin_shift}] }
    set y [macro_y [expr {$y + 0.1}] up]
  }
}
set level_y [list [macro_level [expr {$core_y0 + $edge_gap / 2}]]]
for {set level 1} {$level < 4} {incr level} {
  lappend level_y [macro_level [expr {[lindex $level_y end] + $macro_height + $stack_gap}]]
}
if {[lindex $level_y 3] + $macro_height > $core_y1 - $edge_gap / 2} {
  error "four macros do not fit the west column"
}
if {[lindex $level_y 1] + $macro_height > $inner_y - $edge_gap} {
  error "the east column reaches the notch"
}

set macro_plan [list \
  u_sym0   $west_x         [lindex $level_y 0] MXR90 \
  u_sym1   $west_x         [lindex $level_y 1] R270 \
  u_chan0  $west_x         [lindex $level_y 2] MXR90 \
  u_chan1  $west_x         [lindex $level_y 3] R270 \
  u_bgcov0 $notch_column_x [lindex $level_y 1] MXR90 \
  u_bgcov1 $notch_column_x [lindex $level_y 2] R270 \
  u_chan2  $notch_column_x [lindex $level_y 3] MYR90 \
  u_imcov0 $east_x         [lindex $level_y 0] MXR90 \
  u_imcov1 $east_x         [lindex $level_y 1] R270]

foreach {unit x y orientation} $macro_plan {
  set inst [dict get $macros $unit]
  set x [macro_x $x]
  # place_macro checks the unturned outline against the core, so the east column would
  # fail it; the location is set directly, as the lower left of the turned macro.
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "%-9s %-14s (%8.2f, %8.2f) %s" $unit [$inst getName] $x $y $orientation]
}

proc macro_box {unit} {
  global macros dbu
  set box [[dict get $macros $unit] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Routing channels
# The gaps between stacked macros, the margins between a column and the core edge and
# the strip beside the notch carry the wires of the macros beside them. Soft blockages
# keep the placer's logic out of them, while repair can still put the drivers of the
# macros' address and control pins there. Their rows stay whole: the met1 rails are
# what joins the grid of the input strip, the logic region and the east edge into one
# piece, since the met4 straps run north to south only, and whole rows get their taps.
set halo 2.0
set channels {}
foreach {column units} {west {u_sym0 u_sym1 u_chan0 u_chan1} notch {u_bgcov0 u_bgcov1 u_chan2} east {u_imcov0 u_imcov1}} {
  set boxes [lmap unit $units {macro_box $unit}]
  lassign [lindex $boxes 0] x0 bottom x1
  set x0 [expr {$x0 - $halo}]
  set x1 [expr {$x1 + $halo}]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    lappend channels [list $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
  }
  set top [lindex $boxes end 3]
  if {$column ne "notch"} { lappend channels [list $x0 $core_y0 $x1 $bottom] }
  if {$column ne "east"} { lappend channels [list $x0 $top $x1 $core_y1] }
}
lassign [macro_box u_bgcov1] - - x1
lappend channels [list $x1 $inner_y $inner_x $core_y1]
lassign [macro_box u_imcov1] - - x1 y1
lappend channels [list $x1 $core_y0 $core_x1 $y1]
foreach channel $channels {
  create_blockage -region $channel -soft
  puts [format "routing channel (%.2f, %.2f) to (%.2f, %.2f)" {*}$channel]
}

# Pins
# West edge: FFT opposite the symbol buffer and channel opposite the channel macros, with
# clk and rst_n in the channel between them. South edge, between the west column and
# the impulse set: LLR and the impulse flag under the max-log detector, then APB, then
# scan under the impulse set. The max-log registers settled around x = 1797 um, 700 um
# east of the LLR pins that were then centred in the west part of the region (run R14):
# the span between the notch column and the impulse set is where the detector sits, so
# the LLR group takes 20% to 55% of it and APB the rest. No pin sits on the notch
# edges. The pin placer fails on the L outline, so pins go on the tracks by place_pin.
proc port_sort_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} { return [format "%s %05d" $base $index] }
  return "$name 00000"
}

proc place_pin_group {edge low high patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -command {apply {{a b} {string compare [port_sort_key $a] [port_sort_key $b]}}} $matched]
  }
  if {$edge eq "west"} {
    set layer met3
    set size {1.0 0.3}
  } else {
    set layer met2
    set size {0.14 1.0}
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {($edge eq "west" ? [$tech_layer getPitchY] : [$tech_layer getPitchX]) / double($dbu)}]
  set offset [expr {($edge eq "west" ? [$tech_layer getOffsetY] : [$tech_layer getOffsetX]) / double($dbu)}]
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
    set location [expr {$edge eq "west" ? [list 0 $track] : [list $track 0]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

lassign [macro_box u_sym0] - fft_low
lassign [macro_box u_sym1] - - - fft_high
lassign [macro_box u_chan0] - chan_low
lassign [macro_box u_chan1] - - - chan_high
lassign [macro_box u_bgcov0] logic_high
lassign [macro_box u_imcov0] impulse_low
set south_span [expr {$impulse_low - $logic_high}]
set llr_low [expr {$logic_high + 0.20 * $south_span}]
set llr_high [expr {$logic_high + 0.55 * $south_span}]
set apb_low [expr {$logic_high + 0.58 * $south_span}]

place_pin_group west $fft_low $fft_high {fft_valid fft_index* fft_data*}
place_pin_group west $fft_high $chan_low {rst_n clk}
place_pin_group west $chan_low $chan_high {chan_valid chan_index* chan_data* chan_ready}
place_pin_group south $llr_low $llr_high {llr_ready llr_valid llr_last llr_index* llr_data* impulse_flag}
place_pin_group south $apb_low $impulse_low {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
lassign [macro_box u_imcov0] - - impulse_high
place_pin_group south $impulse_low $impulse_high {test_mode scan_en scan_in* scan_out*}

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Reserved track obstructions, outside the macros
set reserved_tracks {}
for {set x $reserved_first} {$x < $side} {set x [expr {$x + $reserved_pitch}]} {
  lappend reserved_tracks $x
}
proc column_spans {x} {
  # Vertical spans of the L die at x, less the macros that cover x.
  global side notch_x notch_y macros dbu
  set top [expr {$x < $notch_x ? $side : $notch_y}]
  set covers {}
  dict for {unit inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]} {
      lappend covers [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set spans {}
  set low 0.0
  foreach cover [lsort -real -index 0 $covers] {
    lassign $cover bottom ceiling
    if {$bottom > $low} { lappend spans [list $low $bottom] }
    set low [expr {max($low, $ceiling)}]
  }
  if {$top > $low} { lappend spans [list $low $top] }
  return $spans
}
set half [expr {round($track_width * $dbu / 2)}]
set obstruction_count 0
foreach x $reserved_tracks {
  set center [expr {round($x * $dbu)}]
  foreach span [column_spans $x] {
    lassign $span low high
    odb::dbObstruction_create $block $met4 [expr {$center - $half}] [expr {round($low * $dbu)}] \
      [expr {$center + $half}] [expr {round($high * $dbu)}]
    incr obstruction_count
  }
}
puts "reserved met4 tracks: [llength $reserved_tracks] from x = $reserved_first um every $reserved_pitch um, $obstruction_count obstructions"

# Scan flops replace plain ones; chains are stitched after global placement.
source flow/scan.tcl
replace_scan_flops

write_db $build/2_floorplan.odb
