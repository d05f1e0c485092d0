# ============================================================================
# place.tcl : scan stitching, timing-driven placement and repair
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/floorplan.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Density by floorplan region
# ----------------------------------------------------------------------------
source flow/regions.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A quick wire-length placement gives the flop positions that the chains are
# stitched by.
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source flow/scan.tcl
scan_stitch_chains

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

foreach cap $density_caps {
  odb::dbBlockage_destroy $cap
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach mode $::env(MODES) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts "==== scene $scene"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format end
  }
}
foreach group {ctl_clk noc_clk} {
  report_checks -scenes [lindex $::env(MODES) 0]_slow -path_delay max -path_group $group -fields {slew cap fanout}
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $result_dir/placed.odb
write_def $result_dir/placed.def
write_verilog $result_dir/placed.v
