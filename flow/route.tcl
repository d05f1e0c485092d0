# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/cts.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CLOCK_ONLY_CELLS)

# Port budgets count from the mean arrival of the built tree.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

proc report_scenes {} {
  foreach mode $::env(MODES) {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "scene %-18s setup %9.2f  hold %9.2f" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Routing stops here if any global cell stays over capacity.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $result_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "==== global route"
report_scenes

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design

# Setup repair is taken back where it costs hold slack (RSZ-9930), and with
# no hold margin from the tree stage it was in run 13. Hold is repaired
# first, so that setup repair starts from ends that meet it.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Hold buffers are the last cells added, and one of them was left driving the
# write address of seven response macros at 0.40 ns of slew (run 11), so
# the design rules are repaired once more behind them.
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "==== repaired on global routes"
report_scenes
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed routing starts only where setup is nearly met, because the late
# steps close a few percent of the period at most.
set slack_floor [expr {-$::env(ROUTE_SLACK_FLOOR)}]
if {[worst_slack -max] < $slack_floor} {
  error "route.tcl: setup slack [worst_slack -max] on global routes is below $slack_floor, so detailed routing is not started"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $result_dir/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

check_antennas -report_file $result_dir/antennas.rpt
detailed_route -check_only -output_drc $result_dir/route_drc.rpt
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $result_dir/routed.odb
write_def $result_dir/routed.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "==== extracted"
report_scenes
source flow/reports.tcl
report_routed_scenes
