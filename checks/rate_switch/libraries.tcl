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
if {![file exists $netlist]} { fail "netlist $netlist is missing" }
read_verilog $netlist
if {[catch {link_design hbm_dcc} message] || ![llength [get_cells -quiet *]]} { fail "hbm_dcc does not link: $message" }

# Parasitics older than the netlist are taken as those of an earlier layout.
if {![file exists $spef]} { fail "parasitics $spef are missing" }
if {[file mtime $spef] < [file mtime $netlist]} { fail "parasitics $spef are older than $netlist" }
if {[catch {read_spef $spef} message]} { fail "$spef could not be read: $message" }

# Adders leave outputs open, and a driver without a load needs no
# parasitics, so only loaded drivers count as unannotated.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} { fail "report_parasitic_annotation gave no count" }
set unannotated 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { incr unannotated }
}
if {$unannotated} { fail "$unannotated loaded drivers of $netlist have no parasitics in $spef" }
