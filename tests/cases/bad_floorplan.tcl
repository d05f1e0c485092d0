# ============================================================================
# bad_floorplan.tcl : floorplan faults that the floorplan check must find
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# One macro turned upside down, which moves its pins off the preferred side.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# One standard cell dropped into the notch.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {2 * $dbu}]
    break
  }
}

# The VDD straps on M9 taken away, which leaves its bump feed points on no wire.
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { odb::dbSBox_destroy $box }
  }
}
