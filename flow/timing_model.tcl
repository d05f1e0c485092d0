# ============================================================================
# timing_model.tcl : Liberty model of the block in one mode and corner
# ============================================================================

source flow/port_order.tcl

set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN)
set view_dir     $::env(VIEW_DIR)
set mode         $::env(VIEW_MODE)
set corner       $::env(VIEW_CORNER)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# Only this corner is loaded. With two, the fast model takes the slow
# clock-to-output times, which would hide hold misses at the top.
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt $::env(LAYOUT_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner \
      [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $::env(RESULT_DIR)/final.odb
set spef $view_dir/${design}_$corner.spef
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------
# The model would count each clock port's driving cell into every arc, so
# the mode's hand-off constraints are read without set_driving_cell.
set commands {}
set command ""
foreach line [read_lines $view_dir/${design}_$mode.sdc] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} { lappend commands [string trimright $command "\n"] }
  set command ""
}
set model_sdc $::env(VIEW_RUN_DIR)/${design}_${mode}_model.sdc
write_lines $model_sdc $commands
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# A load that the constraints set after the parasitics were read is timed
# wrongly until they are read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set lib $view_dir/${design}_${mode}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner -cell_name $design $lib
order_liberty_pins $lib [rtl_ports $::env(VIEW_RTL) $design] $design
