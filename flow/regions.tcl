# ============================================================================
# regions.tcl : placement density by floorplan region
# ============================================================================

# The netlist is flat and only its registers carry their unit's name, and the
# placer keeps every other cell out of a region's boxes. Unit fences would
# therefore split each unit's logic from its registers, so the regions of the
# floorplan are set up by density instead: the macros and pins fix where each
# unit's data enters and leaves, and these caps keep room where the plan
# needs it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x    [expr {$die_width * 3 / 4}]
set notch_y    [expr {$die_height / 3}]

set row_end    [expr {$notch_x - $::env(CORE_MARGIN)}]

# The caps steer global placement only. The legality check refuses taps and
# end caps under a capped box, so place.tcl removes the caps before detailed
# placement.
set density_caps {}

# ----------------------------------------------------------------------------
# Clock mux corner
# ----------------------------------------------------------------------------
# The clock mux, its two legs and the root of the ctl_clk tree sit at the
# south edge by the notch, beside the hbm_a and hbm_b pins. A density cap
# keeps the DFI command registers from crowding them out of that corner.
set corner_width  $::env(CLOCK_CORNER_WIDTH)
set corner_height $::env(CLOCK_CORNER_HEIGHT)
lappend density_caps [create_blockage -region [list [expr {$row_end - $corner_width}] 0 $row_end $corner_height] \
  -max_density $::env(CLOCK_CORNER_DENSITY)]

# ----------------------------------------------------------------------------
# Victim and writer region
# ----------------------------------------------------------------------------
# East of the victim macros' pins the victim and response writers and the
# write-data read path meet the 512-bit buses from both macro rows. A cap
# there leaves routing room where the buses turn.
set victim_east 0.0
set victim_top  0.0
set victim_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set victim_east   [expr {max($victim_east, [$box xMax] / double($dbu))}]
  set victim_top    [expr {max($victim_top, [$box yMax] / double($dbu))}]
  set victim_bottom [expr {min($victim_bottom, [$box yMin] / double($dbu))}]
}
set writer_west [expr {$victim_east + $::env(MACRO_HALO)}]
lappend density_caps [create_blockage -region [list $writer_west $victim_bottom \
  [expr {$writer_west + $::env(WRITER_REGION_WIDTH)}] $victim_top] \
  -max_density $::env(WRITER_REGION_DENSITY)]
