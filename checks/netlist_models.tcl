# ============================================================================
# netlist_models.tcl : every cell of a routed netlist has a timing model
# ============================================================================
# Run in sta from the repository root. Reads the slow corner's libraries
# and MODELS_NETLIST, and fails where a cell other than the platform's tap
# cell has no timing model (corner_libraries.tcl, read_linked_netlist).

source checks/corner_libraries.tcl

foreach name {PLATFORM_DIR LAYOUT_VT MACROS TAP_CELL MODELS_NETLIST} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
read_corner_libraries SS
read_linked_netlist $::env(MODELS_NETLIST)
puts "netlist models: PASS"
