# ============================================================================
# libraries.tcl : one corner's cells, netlist and parasitics
# ============================================================================
# Sourced by the rate-switch timing sessions, which set corner, netlist and
# spef first.

source checks/corner_libraries.tcl

foreach name {PLATFORM_DIR LAYOUT_VT MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} { fail "unknown corner $corner" }
set tag $corner_tag($corner)
read_corner_libraries $tag

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
lassign [read_routed_netlist $netlist $spef] unannotated partial
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers of $netlist have no parasitics in $spef, the first [lindex $unannotated 0]"
}
