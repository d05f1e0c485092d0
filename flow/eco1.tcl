# ============================================================================
# eco1.tcl : ECO 1 on release 1.1's routed database
# ============================================================================

source flow/libraries.tcl
source flow/scan.tcl

set base_dir   $::env(BASE_DIR)
set result_dir $::env(RESULT_DIR)
read_db $base_dir/final.odb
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

# Setup of the merge stage's unit register, the layout's worst endpoints
proc report_unit_setup {} {
  set pins [get_pins -of_objects [get_cells u_merge_path.s5_unit*] -filter "direction == input"]
  report_checks -scenes func_6400_slow -path_delay max -to $pins -group_path_count 3 -format end
  report_checks -scenes func_6400_slow -path_delay max -to $pins
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Every cell of release 1.1 is locked, so that only new cells move.
set block [ord::get_db_block]
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells [$inst getName]
  }
}
set cells_before [llength [$block getInsts]]

estimate_parasitics -placement
puts "==== release 1.1 at placement estimates"
report_unit_setup

# ----------------------------------------------------------------------------
# Gate change and spare cells
# ----------------------------------------------------------------------------
global_route -start_incremental
source flow/eco1_gates.tcl
if {$::env(SPARE_CELLS)} {
  source flow/eco1_spares.tcl
}
global_connect
detailed_placement

# Form a's flag drives a select in every payload bit, so its nets are
# buffered before they are routed. The repair on estimated wires also
# buffers about 45 unchanged nets that meet their limits once routed.
set cells_changed [llength [$block getInsts]]
if {$::env(ECO_FORM) eq "a"} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
check_placement -verbose
puts [format "eco1: %d cells added by the placement repair" [expr {[llength [$block getInsts]] - $cells_changed}]]

write_db  $result_dir/placed.odb
write_def $result_dir/placed.def

estimate_parasitics -placement
puts "==== form $::env(ECO_FORM) at placement estimates"
report_unit_setup
report_scenes
if {$::env(ECO_STOP) eq "placement"} {
  puts "eco1: stopped after placement"
  exit
}

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $result_dir/eco1_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# ----------------------------------------------------------------------------
# Timing repair at locked placement
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "==== routed"
report_scenes
report_unit_setup

set cells_routed [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Only ends under the routed repair's margin get hold cells. Release 1.1's
# ends that meet it narrowly are not padded again.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $result_dir/eco1_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
puts [format "eco1: %d repair cells added" [expr {[llength [$block getInsts]] - $cells_routed}]]

check_antennas -report_file $result_dir/eco1_antennas.rpt
detailed_route -check_only -output_drc $result_dir/eco1_drc.rpt
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $result_dir/final_drc.rpt

write_db  $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $result_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "==== extracted after the ECO"
report_scenes
report_unit_setup
set cells_after 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} { incr cells_after }
}
puts [format "eco1: %d cells before, %d after, fill cells aside" $cells_before $cells_after]
source flow/reports.tcl
report_routed_scenes
