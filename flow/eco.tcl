# ============================================================================
# eco.tcl : hold repair on the routed database
# ============================================================================

source flow/libraries.tcl

set result_dir $::env(RESULT_DIR)
read_db $result_dir/routed.odb
define_mode_scenes
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(CLOCK_ONLY_CELLS)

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
# Extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "==== routed"
report_scenes
set cells_before [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The earlier stages repair hold with no margin beyond the SDC's uncertainty,
# on estimated wires. What the extraction finds short is buffered here, and
# only new and resized cells move.
set block [ord::get_db_block]
global_route -start_incremental

# Hold repair on estimated wires can buffer a path that the extraction finds
# well above the margin, and take setup slack from it. The hold buffers on
# paths with less setup slack than HOLD_RECOVERY_SLACK are taken out here,
# and the repair below puts back only what the extraction needs.
set recovered {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[get_property $output slack_max] < $::env(HOLD_RECOVERY_SLACK)} {
    lappend recovered [$inst getName]
  }
}
if {[llength $recovered]} {
  remove_buffers [get_cells $recovered]
}
puts [format "eco: %d hold buffers on setup-critical paths taken out" [llength $recovered]]

# Setup repair
# The ends below ECO_SETUP_MARGIN are sized or buffered on the extraction,
# and the changed cells are legalized before the rest is locked.
set cells_before_setup [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
puts [format "eco: setup repair added %d cells" [expr {[llength [$block getInsts]] - $cells_before_setup}]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
puts [format "eco: %d cells added" [expr {[llength [$block getInsts]] - $cells_before}]]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $result_dir/eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
check_antennas -report_file $result_dir/eco_antennas.rpt
detailed_route -check_only -output_drc $result_dir/eco_drc.rpt
check_placement -verbose

write_db  $result_dir/eco.odb
write_def $result_dir/eco.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "==== extracted after the repair"
report_scenes
source flow/reports.tcl
report_routed_scenes
