# ============================================================================
# bad_routed_wire.tcl : routed wire faults for the floorplan check
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

# One signal net given an extra M8 segment inside the notch, which breaks
# both the notch keep-out and the top signal layer.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {10 * $dbu}]
  $encoder addPoint [expr {[$die xMax] - 10 * $dbu}] [expr {10 * $dbu}]
  $encoder end
  puts "bad case: M8 wire in the notch on [$net getName]"
  break
}
