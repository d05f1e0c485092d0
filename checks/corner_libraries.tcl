# ============================================================================
# corner_libraries.tcl : one corner's libraries and the routed netlist in sta
# ============================================================================

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_cell_library {group vt tag} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
  if {![llength $found]} { fail "no $group ${vt}VT $tag Liberty in $lib_dir" }
  read_liberty [lindex $found 0]
}

# Every threshold's cells, then the macros' single typical views
proc read_corner_libraries {tag} {
  suppress_msg 1212
  foreach vt $::env(LAYOUT_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} { read_cell_library $group $vt $tag }
  }
  foreach macro $::env(MACROS) {
    set library $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
    if {![file exists $library]} { fail "no Liberty for $macro" }
    read_liberty $library
  }
}

# Routed netlist, linked. The platform gives its tap cell (TAP_CELL) a
# layout view only, and a tap has no pin, so the linker takes each tap as a
# black box with no pin and warns once (message 198). That warning is
# taken as read for the tap cell alone; any other cell without a timing
# model, and a tap with a pin, fail the session.
proc read_linked_netlist {netlist} {
  if {![info exists ::env(TAP_CELL)]} { fail "TAP_CELL is not set" }
  if {![file exists $netlist]} { fail "netlist $netlist is missing" }
  sta::redirect_string_begin
  set unlinked [catch {
    read_verilog $netlist
    link_design hbm_dcc
  } message]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^Warning 198: .* module (\S+) not found\.} $line -> module] && $module eq $::env(TAP_CELL)} continue
    if {$line ne ""} { puts $line }
  }
  if {$unlinked || ![llength [get_cells -quiet *]]} { fail "hbm_dcc does not link: $message" }

  set taps 0
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set module [get_property $cell ref_name]
    set pins [llength [get_pins -quiet -of_objects $cell]]
    if {$module ne $::env(TAP_CELL) || $pins} {
      fail "[get_full_name $cell] of $module has no timing model ($pins pins)"
    }
    incr taps
  }
  puts "netlist: $netlist linked, $taps $::env(TAP_CELL) tap cells with no pin and no timing model left untimed"
}

# Netlist and its extracted parasitics. Returns the loaded drivers without
# parasitics and the count of partly annotated ones.
proc read_routed_netlist {netlist spef} {
  read_linked_netlist $netlist
  if {![file exists $spef]} { fail "parasitics $spef are missing" }

  # A reroute can keep every net name, so parasitics older than the netlist
  # are taken as those of an earlier layout.
  if {[file mtime $spef] < [file mtime $netlist]} { fail "parasitics $spef are older than the netlist" }
  if {[catch {read_spef $spef} message]} { fail "$spef could not be read: $message" }

  # Adders leave their CON and SN outputs open, and a driver without a load
  # needs no parasitics, so only loaded drivers are counted.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts"
  }
  set unannotated {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} break
    if {$name eq ""} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
      set others -1
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set others 0
    } else {
      fail "unannotated driver $name is not in the netlist"
    }
    # An open output, as on a spare cell, gives the NULL net.
    if {![llength $net] || $net eq "NULL"} continue
    incr others [llength [get_pins -quiet -of_objects $net]]
    if {$others == 0 && ![llength [get_ports -quiet [get_full_name $net]]]} continue
    lappend unannotated $name
  }
  return [list $unannotated $partial]
}
