# ============================================================================
# libraries.tcl : technology, cell and macro views for the layout steps
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views at the slow and fast corners
# ----------------------------------------------------------------------------
# The macros ship one typical view, which serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set corner_libraries($corner) {}
  foreach vt $::env(LAYOUT_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend corner_libraries($corner) \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    lappend corner_libraries($corner) $lib_dir/$macro.lib
  }
  foreach library $corner_libraries($corner) {
    read_liberty -corner $corner $library
  }
}

# Each mode is timed at both corners, one scene for each pair; the first
# mode is the main one.
proc define_mode_scenes {} {
  global corner_libraries
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  foreach mode $::env(MODES) {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
}
