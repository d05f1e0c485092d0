# ============================================================================
# final.tcl : fill cells, final views and timing on extracted wires
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/eco.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fill cells touch no signal wire, so the router's check should find what it
# found after routing.
detailed_route -check_only -output_drc $result_dir/final_drc.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db  $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $result_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

foreach mode $::env(MODES) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts [format "scene %-18s setup %9.2f  hold %9.2f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
source flow/reports.tcl
report_routed_scenes
