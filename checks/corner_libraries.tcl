# ============================================================================
# corner_libraries.tcl : one corner's cell and macro Liberty in sta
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
