# ============================================================================
# hold_paths.tcl : worst hold path through each hold buffer, one mode
# ============================================================================
# Run in sta from the repository root. hold_table.py reads the table.

source checks/corner_libraries.tcl

foreach name {PLATFORM_DIR LAYOUT_VT MACROS SDC_DIR HOLD_MODE HOLD_NETLIST HOLD_SPEF HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode    $::env(HOLD_MODE)
set macros  $::env(MACROS)
set started [clock seconds]

# ----------------------------------------------------------------------------
# Design at the fast corner
# ----------------------------------------------------------------------------
read_corner_libraries FF
lassign [read_routed_netlist $::env(HOLD_NETLIST) $::env(HOLD_SPEF)] unannotated partial
if {[llength $unannotated]} { fail "[llength $unannotated] loaded drivers have no parasitics, the first [lindex $unannotated 0]" }

# The sign-off reads the mode's SDC with the tree built, so that port budgets
# count from the mean clock arrival at the port registers.
set sdc $::env(SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { fail "constraints $sdc are missing" }
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { fail "$sdc: $message" }

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Hold repair names its cells hold<N>, and nothing else in the flow does.
set buffers {}
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set library_cell [get_lib_cells -of_objects $cell]
  if {![get_property $library_cell is_buffer]} { fail "$name is a [get_name $library_cell], not a buffer" }
  dict set buffers $name [get_name $library_cell]
}
puts "$mode: [dict size $buffers] hold buffers"

proc endpoint_class {start end} {
  if {[get_property $start is_port] && [get_property $start direction] eq "input"} { return input_port }
  if {[get_property $end is_port]} { return output_port }
  set cell [get_cells -of_objects $end]
  if {[get_property $cell ref_name] in $::macros} { return macro_input }
  if {[get_property $end lib_pin_name] eq "SI"} { return scan_input }
  return logic
}

# The worst path of every endpoint is walked first, and each hold buffer on
# it takes that path's slack and class unless a worse one was seen.
proc take_path {path_end} {
  global buffers found
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set class ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $buffers $instance]} continue
    if {[dict exists $found $instance] && [lindex [dict get $found $instance] 0] <= $slack} continue
    if {$class eq ""} { set class [endpoint_class $start $end] }
    dict set found $instance [list $slack $class [get_full_name $start] [get_full_name $end]]
  }
}

set found {}
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
foreach path_end $ends { take_path $path_end }
set by_endpoint [dict size $found]

# A buffer on no endpoint's worst path is asked for its own worst path.
dict for {name master} $buffers {
  if {[dict exists $found $name]} continue
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach path_end [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1] {
    take_path $path_end
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $::env(HOLD_TABLE).new w]
puts $table "mode\t$mode"
puts $table "netlist\t$::env(HOLD_NETLIST)"
puts $table "spef\t$::env(HOLD_SPEF)"
puts $table "buffers\t[dict size $buffers]"
set untimed 0
dict for {name master} $buffers {
  if {[dict exists $found $name]} {
    lassign [dict get $found $name] slack class start end
    puts $table [format "buffer\t%s\t%s\t%.2f\t%s\t%s\t%s" $name $master $slack $class $start $end]
  } else {
    puts $table "buffer\t$name\t$master\t\tuntimed\t\t"
    incr untimed
  }
}
puts $table "end"
close $table
file rename -force $::env(HOLD_TABLE).new $::env(HOLD_TABLE)

puts "$mode: [llength $ends] endpoint paths, $by_endpoint buffers on them,\
  [expr {[dict size $buffers] - $by_endpoint - $untimed}] found one by one, $untimed on no timed path,\
  [expr {[clock seconds] - $started}] s"
