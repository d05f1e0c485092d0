# ============================================================================
# libraries.tcl : one corner's cells, netlist and parasitics
# ============================================================================
# Sourced by the rate-switch timing sessions, which set corner, netlist and
# spef first.

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {PLATFORM_DIR LAYOUT_VT MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
array set corner_tag {slow SS fast FF}
if {![info exists corner_tag($corner)]} { fail "unknown corner $corner" }
set tag     $corner_tag($corner)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

suppress_msg 1212
foreach vt $::env(LAYOUT_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
    if {![llength $found]} { fail "no $group ${vt}VT $tag Liberty in $lib_dir" }
    read_liberty [lindex $found 0]
  }
}
foreach macro $::env(MACROS) {
  if {![file exists $lib_dir/$macro.lib]} { fail "no Liberty for $macro" }
  read_liberty $lib_dir/$macro.lib
}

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
