# ============================================================================
# floorplan.tcl : L-shaped outline, macros, pins, taps and grid
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_verilog $result_dir/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized so that the synthesized cells and the macros fill the
# starting utilization of the L-shaped core. The bounding box keeps the aspect
# of the first outline, and the south-east notch is a quarter of the width by a
# third of the height. The width is a multiple of 4 x 0.432 um and the height
# of 3 x 0.54 um, so that the notch edges fall on the site, track and row grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization  $::env(CORE_UTILIZATION)
set aspect       $::env(CORE_ASPECT)
set core_margin  $::env(CORE_MARGIN)
set target_area  [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]

set width 245.0
for {set step 0} {$step < 30} {incr step} {
  set height [expr {$width * $aspect}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $width * $height / 12.0}]
  set width [expr {$width * sqrt($target_area / $core)}]
}
# A frozen outline overrides the estimate.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set width $::env(DIE_WIDTH)
}
set width  [expr {round($width / 1.728) * 1.728}]
set height [expr {round($width * $aspect / 1.62) * 1.62}]
set notch_x [expr {$width * 3 / 4}]
set notch_y [expr {$height / 3}]

set die_outline [list \
  0 0  $notch_x 0  $notch_x $notch_y  $width $notch_y  $width $height  0 $height]
set m $core_margin
set core_outline [list \
  $m $m  [expr {$notch_x - $m}] $m  [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
  [expr {$width - $m}] [expr {$notch_y + $m}]  [expr {$width - $m}] [expr {$height - $m}] \
  $m [expr {$height - $m}]]

# Die and core are six-sided polygons, so rows, straps and pins all stop at
# the notch edges.
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height [expr {$width - $notch_x}] $notch_y]
puts [format "cells %.1f um2, macros %.1f um2, core target %.1f um2" $cell_area $macro_area $target_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is found by its master and ordered by the index of the generate
# loop that made it, which is its slice of the data word.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set write_macros    [macros_of $block fakeregfile_128x64]
set response_macros [macros_of $block fakeregfile_64x64]
set victim_macros   [macros_of $block fakeram7_64x256]

set top_edge      [expr {$height - $core_margin}]
set port_band     $::env(NOC_PORT_BAND)
set pin_channel   $::env(MACRO_PIN_CHANNEL)
set macro_top     [expr {$top_edge - $port_band}]

# Macro pins are 24 nm stubs on M4 at the macro's edge, centred 12 nm above
# a multiple of 48 nm from the macro's origin. A macro therefore sits on a
# multiple of the M4 pitch in y, so that every pin lies on an M4 track. In x
# the pin edge is put 10 nm inside the nearest M5 track, on both sides alike:
# a via dropped onto a pin from a track over the pin itself left M4 patches
# against the ends of the macro's own supply stripes, 48 nm behind the edge.
set m4_pitch   0.048
set m5_pitch   0.048
set m5_offset  0.012
set pin_inset  0.010

proc place_at {inst x y orient} {
  global m4_pitch m5_pitch m5_offset pin_inset
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$orient eq "MY"} {
    set edge [expr {$x + $width}]
    set track [expr {$m5_offset + ceil(($edge + $pin_inset - $m5_offset) / $m5_pitch) * $m5_pitch}]
    set x [expr {$track - $pin_inset - $width}]
  } else {
    set track [expr {$m5_offset + floor(($x - $pin_inset - $m5_offset) / $m5_pitch) * $m5_pitch}]
    set x [expr {$track + $pin_inset}]
  }
  set y [expr {round($y / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# North row. Slices j and j+4 of the line data share the NoC data pins of
# flit slice j, so they face each other across one pin channel: the west macro
# is mirrored (pins east) and the east one is upright (pins west). The upright
# one sits one M4 track higher, so that facing pins never share a track. The
# write data row ends with the byte-enable macro, the response row with nothing.
proc place_north_row {macros x_begin x_end top channel} {
  set units {}
  set half [expr {[llength $macros] / 2}]
  for {set j 0} {$j < $half} {incr j} {
    lappend units [list [lindex $macros $j] [lindex $macros [expr {$j + $half}]]]
  }
  if {[llength $macros] % 2} {
    lappend units [list [lindex $macros end]]
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[lindex $macros 0] getMaster]
  set macro_width  [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set used 0.0
  foreach unit $units {
    set used [expr {$used + [llength $unit] * $macro_width + ([llength $unit] - 1) * $channel}]
  }
  set gap [expr {($x_end - $x_begin - $used) / [llength $units]}]
  set y [expr {(floor(($top - $macro_height) / $::m4_pitch) - 1) * $::m4_pitch}]
  set x [expr {$x_begin + $gap / 2}]
  foreach unit $units {
    if {[llength $unit] == 2} {
      place_at [lindex $unit 0] $x $y MY
      set x [expr {$x + $macro_width + $channel}]
      place_at [lindex $unit 1] $x [expr {$y + $::m4_pitch}] R0
      set x [expr {$x + $macro_width + $gap}]
    } else {
      place_at [lindex $unit 0] $x $y R0
      set x [expr {$x + $macro_width + $gap}]
    }
  }
}

set mid_x [expr {$width / 2}]
place_north_row $write_macros    $core_margin $mid_x $macro_top $pin_channel
place_north_row $response_macros $mid_x [expr {$width - $core_margin}] $macro_top $pin_channel

# Victim macros against the west edge, between the datapath band and the
# north band, both mirrored so that their pins face the logic to the east.
set victim_master [[lindex $victim_macros 0] getMaster]
set victim_width  [expr {[$victim_master getWidth] / double($dbu)}]
set victim_height [expr {[$victim_master getHeight] / double($dbu)}]
set north_row_bottom $height
foreach inst [concat $write_macros $response_macros] {
  set north_row_bottom [expr {min($north_row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
set victim_top [expr {min($height - $::env(NORTH_BAND), $north_row_bottom - 2 * $::env(MACRO_HALO))}]
set victim_y [expr {floor(($victim_top - $victim_height) / $m4_pitch) * $m4_pitch}]
set x $core_margin
foreach inst $victim_macros {
  place_at $inst $x $victim_y MY
  set x [expr {$x + $victim_width + $pin_channel}]
}

# The router also dropped vias from M5 tracks over a macro onto the pins at
# its edge, and their M4 landing then met the macro's supply stripes. An M5
# obstruction along the inside of each pin edge, clear of the track just
# outside it, makes every pin be entered along its own M4 track.
set m5_layer   [[ord::get_db_tech] findLayer M5]
set edge_clear [expr {round(0.030 * $dbu)}]
set edge_depth [expr {round(0.230 * $dbu)}]
foreach inst [concat $write_macros $response_macros $victim_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - $edge_depth}]
    set x2 [expr {[$box xMax] - $edge_clear}]
  } else {
    set x1 [expr {[$box xMin] + $edge_clear}]
    set x2 [expr {[$box xMin] + $edge_depth}]
  }
  odb::dbObstruction_create $block $m5_layer $x1 [$box yMin] $x2 [$box yMax]
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Pin channels between facing macros carry the macro pins' wires. A soft
# blockage keeps global placement's logic out of them, while the buffers of
# later repairs may still go there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set x2 [expr {$x1 + $pin_channel}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# ----------------------------------------------------------------------------
# Pins and power grid
# ----------------------------------------------------------------------------
source flow/pins.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan.tcl
scan_replace_flops

write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
